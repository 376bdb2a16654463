#!/bin/bash
# Proofs of surviving mutants

set -u
cd "$(dirname "$0")/../.."
root=$PWD
threads=${MUTANT_THREADS:-3}
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(stage1_sum stage1_difference stage1_running stage1_stopped control_config control_unmasked
         rotator_row output_offset)
fi

# Read the slow-corner libraries of the level
libraries=$(tclsh <<< 'source tools/libraries.tcl; puts [concat $cell_libs $macro_libs]')
lib_options=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)

# Copy a file into the mutant folder and change it with a perl substitution
mutate() {
  local source=$1 target=$2 expression=$3
  perl -0pe "$expression" "$root/$source" > "$target" || return 1
  if cmp -s "$root/$source" "$target"; then
    echo "mutants: the change to $source no longer applies" >&2
    return 1
  fi
}

# Prove a mutant equal to the original with the equivalence checker
prove_equal() {
  local name=$1 top=$2 reset=$3
  shift 3
  local golden=() candidate=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do golden+=("$1"); shift; done
  shift
  candidate=("$@")
  local dir=$root/build/mutants/$name
  local in=$dir/in

  echo "mutants: $name, reference of the original"
  gatesyn ref --top "$top" $lib_options -o "$in/golden.v" --findings "$in/golden.findings" --ignore-assertions \
    "${golden[@]}" > "$dir/reference.log" 2>&1 || { tail -n 5 "$dir/reference.log"; return 2; }

  echo "mutants: $name, synthesis of the mutant"
  gatesyn --top "$top" $lib_options --threads "$threads" --same-polarity --stages "$in/stages" \
    -o "$in/mutant.v" "${candidate[@]}" > "$dir/synthesis.log" 2>&1 || { tail -n 5 "$dir/synthesis.log"; return 2; }

  # Let an x of the reference take any value only where the reference holds one
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$in/golden.findings"; then
    golden_x=dont_care
  fi

  # Write the job, with the inputs one folder below the checker's own
  {
    echo "input_paths:"
    echo "  - ['in/golden.v']"
    echo "  - ['in/mutant.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')"
    echo "mode: replace"
    if [ -n "$reset" ]; then
      echo "reset: {$reset: 0}"
      echo "reset_cycles: 2"
    fi
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 900"
    echo "report_json: 'in/eqcheck.json'"
    echo "log_file: 'in/eqcheck.log'"
  } > "$dir/eqcheck.job"

  echo "mutants: $name, equivalence check"
  (cd "$dir" && eqcheck --config eqcheck.job > eqcheck.out 2>&1)
  local status=$?
  grep -h "Verdict" "$dir/eqcheck.out" | sed 's/^.*Verdict: /mutants: '"$name"': /' | cut -c1-160
  return $status
}

# Prove a miter's assertions with the open model checker
prove_miter() {
  local name=$1 top=$2
  shift 2
  local dir=$root/build/mutants/$name
  {
    echo "[options]"
    echo "mode prove"
    echo ""
    echo "[engines]"
    echo "abc pdr"
    echo ""
    echo "[script]"
    echo "read_slang --top $top --ignore-timing $(for file in "$@"; do basename "$file"; done | tr '\n' ' ')"
    echo "prep -top $top"
    echo "setundef -undriven -init -zero"
    echo ""
    echo "[files]"
    for file in "$@"; do echo "$file"; done
  } > "$dir/$name.sby"

  echo "mutants: $name, model check of the miter"
  (cd "$dir" && timeout 900 sby -f "$name.sby" > sby.log 2>&1)
  local status=$?
  grep -h "DONE" "$dir/sby.log" | sed 's/^.*DONE/mutants: '"$name"':/'
  return $status
}

run() {
  local name=$1
  local dir=$root/build/mutants/$name
  rm -rf "$dir"
  mkdir -p "$dir/in"
  dir=$(realpath "$dir")
  local in=$dir/in
  case $name in

    # Bit 17 of the rounding add of stage 1's real sum stuck at 1 where the
    # overflow test reads it
    stage1_sum|stage1_difference)
      local subtract=0
      [ "$name" = stage1_difference ] && subtract=1
      mutate rtl/lane/fft_pkg.sv "$in/fft_pkg.sv" \
        's/(  \/\/ Add or subtract two parts.*?endfunction\n)/my $original = $1; my $copy = $original; $copy =~ s{butterfly\(}{butterfly_stuck(}; $copy =~ s{!total\[17\]}{!1'"'"'b1}; "$original\n$copy"/se' || return 2
      mutate rtl/lane/fft_stage.sv "$in/fft_stage.sv" \
        "s/butterfly\\(u_re, v_re, 1'b$subtract, halve\\)/((STAGE == 1) ? butterfly_stuck(u_re, v_re, 1'b$subtract, halve) : butterfly(u_re, v_re, 1'b$subtract, halve))/" || return 2
      prove_equal "$name" fft_stage "" "$root/rtl/lane/fft_pkg.sv" "$root/rtl/lane/fft_stage.sv" -- \
        "$in/fft_pkg.sv" "$in/fft_stage.sv"
      ;;

    # Stage 1's running flag stuck at 1, and at 0 as a control
    stage1_running|stage1_stopped)
      local level=1
      [ "$name" = stage1_stopped ] && level=0
      mutate rtl/lane/fft_stage.sv "$in/fft_stage.sv" \
        "s/(  logic       running;\\n)/\$1  logic       running_used;\\n\\n  assign running_used = (STAGE == 1) ? 1'b$level : running;\\n/; s/running && position/running_used && position/g" || return 2
      local common=("$root/rtl/lane/fft_pkg.sv" "$root/rtl/common/cdd_clock_gate.sv" "$root/rtl/lane/lane_control.sv")
      prove_equal "$name" stage1_context rst_n "${common[@]}" "$root/rtl/lane/fft_stage.sv" \
        "$root/tb/mutants/stage1_context.sv" -- "${common[@]}" "$in/fft_stage.sv" "$root/tb/mutants/stage1_context.sv"
      ;;

    # The sequencer's current set loaded at every period start, not only when a block starts
    control_config|control_unmasked)
      mutate rtl/lane/lane_control.sv "$in/lane_control_mutant.sv" \
        's/module lane_control \(/module lane_control_mutant (/; s/(      if \(block_start\) begin\n        current_buffer <= read_buffer;\n)        current_config <= buffer_config\[read_buffer\];\n(.*?      end\n)/$1$2      current_config <= buffer_config[read_buffer];\n/s' || return 2
      cp "$root/tb/mutants/control_miter.sv" "$in/control_miter.sv"
      if [ "$name" = control_unmasked ]; then
        mutate tb/mutants/control_miter.sv "$in/control_miter.sv" 's/if \(original_frame_valid\)/if (1'"'"'b1)/' || return 2
      fi
      prove_miter "$name" control_miter "$root/tb/mutants/clock_gate_open.sv" "$root/rtl/lane/lane_control.sv" \
        "$in/lane_control_mutant.sv" "$in/control_miter.sv"
      ;;

    # Top survivor 5: an unused row 10 of the rotator's real part reads 16 instead of 0. The
    # rotator's outputs show it, so the check must find a difference, and a unit bench catches it.
    rotator_row)
      mutate rtl/lane/fft_rotator_w16.sv "$in/fft_rotator_w16.sv" \
        's/(  function automatic logic \[1:0\]\[31:0\] multiply\(.*?endfunction\n)/my $original = $1; my $copy = $original; $copy =~ s{multiply\(}{multiply_mutant(} or die; $copy =~ s{row\(minor_down, 0, sixteenth\)}{(sixteenth ? 32'"'"'(minor_down) : 32'"'"'d16)} or die "row 10 not found\n"; "$original\n$copy"/se or die "multiply not found\n"; s/assign reduced_re = multiply\(/assign reduced_re = multiply_mutant(/ or die "reduced_re not found\n"' || return 2
      prove_equal "$name" fft_rotator_w16 "" "$root/rtl/lane/fft_pkg.sv" "$root/rtl/lane/fft_rotator_w16.sv" -- \
        "$root/rtl/lane/fft_pkg.sv" "$in/fft_rotator_w16.sv"
      ;;

    # Top control mutant 92: the offset gate of ring slot 2 opened while no offset is written.
    # The buffer's outputs show it, so the check must find a difference, and a unit bench catches it.
    output_offset)
      mutate rtl/lane/output_buffer.sv "$in/output_buffer.sv" \
        "s/\\.enable      \\(offset_write && offset_slot == 2'\\(s\\)\\)/.enable      (((s == 2) ? !offset_write : offset_write) && offset_slot == 2'(s))/" || return 2
      local buffer=("$root/rtl/common/cdd_clock_gate.sv" "$root/rtl/common/sram_256x64.sv")
      prove_equal "$name" output_buffer rst_n "${buffer[@]}" "$root/rtl/lane/output_buffer.sv" -- \
        "${buffer[@]}" "$in/output_buffer.sv"
      ;;

    *)
      echo "mutants: unknown name $name" >&2
      return 2
      ;;
  esac
}

# Run each proof and compare its verdict with the expected one
# The controls carry a change that the ports do show, so their proofs must fail.
failures=0
for name in "${names[@]}"; do
  run "$name"
  status=$?
  case $name in
    stage1_difference|stage1_stopped|rotator_row|output_offset) expected=1 ;;
    control_unmasked) expected=2 ;;
    *) expected=0 ;;
  esac
  if [ $status -eq $expected ]; then
    echo "mutants: $name as expected (exit $status)"
  else
    echo "mutants: $name exited $status, expected $expected"
    failures=$((failures + 1))
  fi
done
echo "mutants: $((${#names[@]} - failures)) passed, $failures failed"
[ $failures -eq 0 ]
