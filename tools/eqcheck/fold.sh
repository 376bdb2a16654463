#!/bin/bash
# Proofs of the fold engine and the Stokes unit against release 1.0

set -u
cd "$(dirname "$0")/../.."
root=$PWD
threads=${FOLD_THREADS:-3}
release=2fc2cda
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(stokes stokes_control fold_engine fold_engine_control)
fi

# Stop at once without the release, since every reference comes from it
if ! git cat-file -e "$release^{commit}" 2> /dev/null; then
  echo "fold: commit $release is not in this repository, so no reference can be written" >&2
  echo "fold: 0 passed, ${#names[@]} failed"
  exit 1
fi

# Read the slow-corner libraries of the level
libraries=$(tclsh <<< 'source tools/libraries.tcl; puts [concat $cell_libs $macro_libs]')
lib_options=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)

# Write a file of the release into a proof folder
release_file() {
  local path=$1 target=$2
  if ! git show "$release:$path" > "$target" 2> /dev/null; then
    echo "fold: $path is missing at $release" >&2
    return 1
  fi
}

# Copy a file into the proof folder and change it with a perl substitution
mutate() {
  local source=$1 target=$2 expression=$3
  perl -0pe "$expression" "$root/$source" > "$target" || return 1
  if cmp -s "$root/$source" "$target"; then
    echo "fold: the change to $source no longer applies" >&2
    return 1
  fi
}

# Write the relation between the release Stokes unit and the new one
# The new unit holds the delayed sample where the release unit holds the halves of the products, so
# the checker finds no partner for most registers of the release unit. Each map line gives one of
# them as a function of the new registers, and the checker proves the lines along with the rest.
stokes_relation() {
  python3 - "$1" "$2" << 'EOF'
import re, sys

netlist, ladder = sys.argv[1:3]

# Find the net and polarity of each register bit of the netlist
pins = {}
for match in re.finditer(r'^\s*\w+\s+\\?(\S+)\s*\((.*?)\);', open(netlist).read(), re.S | re.M):
    pins[match.group(1)] = dict(re.findall(r'\.(\w+)\((\w+)\)', match.group(2)))
bits = {}
for line in open(ladder):
    fields = line.rstrip('\n').split('\t')
    if line.startswith(('#', 'stage')) or len(fields) < 5:
        continue
    source, fate, instance, pin, polarity = fields[:5]
    if fate not in ('kept', 'merged'):
        sys.exit(f'fold: register bit {source} of the Stokes unit is {fate}')
    bits[source] = (pins[instance][pin], polarity == 'inverted')

lines = []
words = set()

def bit(register, index):
    net, inverted = bits[f'{register}[{index}]']
    if net not in words:
        lines.append(f'word {net} = B:{net}')
        words.add(net)
    return f'~{net}' if inverted else net

def field(register, low, width):
    return [bit(register, low + index) for index in reversed(range(width))]

def extend(value, width, signed=True):
    fill = value[0] if signed else "1'b0"
    return '{' + ', '.join([fill] * (width - len(value)) + value) + '}'

def relate(golden, width, expression):
    lines.append(f'word A_{golden} = A:{golden}[{width - 1}:0]')
    lines.append(f'map A_{golden} = {expression}')

# Halves of the products of the sample delayed by one cycle
offsets = {'x_re': 0, 'x_im': 8, 'y_re': 16, 'y_im': 24}
halves = [('x_re_square_part', 'x_re', 'x_re'), ('x_im_square_part', 'x_im', 'x_im'),
          ('y_re_square_part', 'y_re', 'y_re'), ('y_im_square_part', 'y_im', 'y_im'),
          ('re_re_part', 'x_re', 'y_re'), ('im_im_part', 'x_im', 'y_im'),
          ('re_im_part', 'x_re', 'y_im'), ('im_re_part', 'x_im', 'y_re')]
for golden, first, second in halves:
    a = extend(field('sample_delayed', offsets[first], 8), 12)
    b = field('sample_delayed', offsets[second], 8)
    relate(golden, 24, f'{{{a} * {extend(b[:4], 12)}, {a} * {extend(b[4:], 12, signed=False)}}}')

# Powers, which the new unit holds too, and the cross products of the sample delayed by two cycles
def product(first, second):
    a = extend(field('sample_late', offsets[first], 8), 18)
    b = extend(field('sample_late', offsets[second], 8), 18)
    return f'{a} * {b}'

relate('x_power', 18, extend(field('x_power', 0, 16), 18, signed=False))
relate('y_power', 18, extend(field('y_power', 0, 16), 18, signed=False))
relate('cross_real', 18, f"{product('x_re', 'y_re')} + {product('x_im', 'y_im')}")
relate('cross_imag', 18, f"{product('x_re', 'y_im')} - {product('x_im', 'y_re')}")

# Parameters, which the new unit holds without their constant bits
relate('stokes_i', 18, "{1'b0, " + ', '.join(field('total', 0, 17)) + '}')
relate('stokes_q', 18, extend(field('difference', 0, 17), 18))
relate('stokes_u', 18, '{' + ', '.join(field('cross_real', 0, 17)) + ", 1'b0}")
relate('stokes_v', 18, '{' + ', '.join(field('cross_imag', 0, 17)) + ", 1'b0}")
print('\n'.join(lines))
EOF
}

# Prove a candidate equal to the release module with the equivalence checker
# Options before the files: box=MODULE keeps a module as a black box in both designs, relation=stokes
# adds the Stokes relation to the hints, and reset=1 starts from two cycles of rst_n low with
# scan_en held low. Clock gates pass every edge while scan_en is high, where a gate and the enable
# it replaced disagree, so the engines are compared in functional mode.
prove() {
  local name=$1 top=$2
  shift 2
  local box="" relation="" reset=""
  while [ $# -gt 0 ] && [[ "$1" == *=* ]]; do
    case $1 in
      box=*) box=${1#box=} ;;
      relation=*) relation=${1#relation=} ;;
      reset=*) reset=${1#reset=} ;;
    esac
    shift
  done
  local golden=() candidate=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do golden+=("$1"); shift; done
  shift
  candidate=("$@")
  local dir=$root/build/fold-proofs/$name
  local in=$dir/in
  local box_options=()
  [ -n "$box" ] && box_options=(--blackbox "$box")

  echo "fold: $name, reference of release $release"
  gatesyn ref --top "$top" $lib_options "${box_options[@]}" -o "$in/golden.v" --findings "$in/golden.findings" \
    --ignore-assertions "${golden[@]}" > "$dir/reference.log" 2>&1 || { tail -n 5 "$dir/reference.log"; return 2; }

  echo "fold: $name, synthesis of the candidate"
  gatesyn --top "$top" $lib_options "${box_options[@]}" --threads "$threads" --same-polarity --stages "$in/stages" \
    -o "$in/candidate.v" "${candidate[@]}" > "$dir/synthesis.log" 2>&1 || { tail -n 5 "$dir/synthesis.log"; return 2; }

  local hints="'in/stages'"
  if [ "$relation" = stokes ]; then
    stokes_relation "$in/candidate.v" "$in/stages/ladder.txt" > "$in/stokes.lec" || return 2
    hints="$hints, 'in/stokes.lec'"
  fi

  # Let an x of the reference take any value only where the reference holds one
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$in/golden.findings"; then
    golden_x=dont_care
  fi

  # Write the job, with the inputs one folder below the checker's own
  {
    echo "input_paths:"
    if [ -n "$box" ]; then
      echo "  - ['in/golden.v', 'in/golden.v.boxes']"
      echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
    else
      echo "  - ['in/golden.v']"
      echo "  - ['in/candidate.v']"
    fi
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')"
    echo "mode: replace"
    if [ -n "$reset" ]; then
      echo "reset: {rst_n: 0}"
      echo "reset_cycles: 2"
      echo "constants: {scan_en: 0}"
    fi
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: [$hints]"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'in/eqcheck.json'"
    echo "log_file: 'in/eqcheck.log'"
  } > "$dir/eqcheck.job"

  echo "fold: $name, equivalence check"
  local start=$SECONDS
  (cd "$dir" && eqcheck --config eqcheck.job > eqcheck.out 2>&1)
  local status=$?
  grep -h "Verdict" "$dir/eqcheck.out" | sed 's/^.*Verdict: /fold: '"$name"': /' | cut -c1-160
  echo "fold: $name took $((SECONDS - start)) s"
  return $status
}

run() {
  local name=$1
  local dir=$root/build/fold-proofs/$name
  rm -rf "$dir"
  mkdir -p "$dir/in/release"
  dir=$(realpath "$dir")
  local in=$dir/in
  local old=$in/release
  case $name in

    # The Stokes unit, and a control whose Q loses its sign above bit 16
    stokes|stokes_control)
      release_file rtl/top/stokes.sv "$old/stokes.sv" || return 2
      local unit=$root/rtl/top/stokes.sv
      if [ "$name" = stokes_control ]; then
        mutate rtl/top/stokes.sv "$in/stokes.sv" "s/assign stokes_q = 18'\\(difference\\);/assign stokes_q = {1'b0, difference};/" || return 2
        unit=$in/stokes.sv
      fi
      prove "$name" stokes relation=stokes "$old/stokes.sv" -- "$unit"
      ;;

    # The fold engine with the Stokes unit as a black box, and a control whose phase only
    # advances at the start of a span
    # The unit's input never depends on its outputs, so this proof and the unit's own cover the
    # whole engine.
    fold_engine|fold_engine_control)
      local path
      for path in rtl/common/cdd_clock_gate.sv rtl/common/sram_256x128.sv rtl/top/stokes.sv \
        rtl/top/fold_saturate_add.sv rtl/top/fold_engine.sv; do
        release_file "$path" "$old/$(basename "$path")" || return 2
      done
      local engine=$root/rtl/top/fold_engine.sv
      if [ "$name" = fold_engine_control ]; then
        mutate rtl/top/fold_engine.sv "$in/fold_engine.sv" 's/(u_phase_gate \(\n    \.clk         \(clk\),\n    \.enable      )\(s1_valid\)/$1(s1_base_write)/' || return 2
        engine=$in/fold_engine.sv
      fi
      prove "$name" fold_engine box=stokes reset=1 \
        "$old/cdd_clock_gate.sv" "$old/sram_256x128.sv" "$old/stokes.sv" "$old/fold_saturate_add.sv" "$old/fold_engine.sv" -- \
        "$root/rtl/common/cdd_clock_gate.sv" "$root/rtl/common/sram_256x128.sv" "$root/rtl/top/stokes.sv" \
        "$root/rtl/top/fold_saturate_add.sv" "$engine"
      ;;

    *)
      echo "fold: unknown name $name" >&2
      return 2
      ;;
  esac
}

# Run each proof and compare its verdict with the expected one
# The controls change an output, so their proofs must end with a difference (exit 1). Only exit 0
# passes a proof, and an undecided one (exit 2) fails.
failures=0
for name in "${names[@]}"; do
  run "$name"
  status=$?
  case $name in
    *_control) expected=1 ;;
    *) expected=0 ;;
  esac
  if [ $status -eq $expected ]; then
    echo "fold: $name as expected (exit $status)"
  else
    echo "fold: $name exited $status, expected $expected"
    failures=$((failures + 1))
  fi
done
echo "fold: $((${#names[@]} - failures)) passed, $failures failed"
[ $failures -eq 0 ]
