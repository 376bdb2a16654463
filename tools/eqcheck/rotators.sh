#!/bin/bash
# Proofs of the sixteenth-turn rotators against release 1.0

set -u
cd "$(dirname "$0")/../.."
root=$PWD
threads=${ROTATOR_THREADS:-3}
release=2fc2cda
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(stage3 stage3_turn stage7 stage7_turn stage4 stage4_exponent)
  for direction in forward inverse; do
    for turn in 0 1 2 3 4 5 6 7; do
      names+=("rotator_${direction}_$turn")
    done
  done
  names+=(rotator_coefficient rotator_sign)
fi

# Stop unless the release can be read
if ! git cat-file -e "$release^{commit}" 2> /dev/null; then
  echo "rotators: commit $release of release 1.0 is missing, so nothing can be proved" >&2
  exit 2
fi

# Read the slow-corner libraries of the level
libraries=$(tclsh <<< 'source tools/libraries.tcl; puts [concat $cell_libs $macro_libs]')
lib_options=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)

# Extract the release's lane sources into a folder
release_sources() {
  local folder=$1 file
  mkdir -p "$folder"
  for file in fft_pkg twiddle_rom fft_twiddle fft_rotator fft_rotator_w8 fft_stage; do
    if ! git show "$release:rtl/lane/$file.sv" > "$folder/$file.sv"; then
      echo "rotators: rtl/lane/$file.sv of $release cannot be read" >&2
      return 2
    fi
  done
}

# Write the reference rotator, with the ports of the constant one
write_reference() {
  cat > "$1" << 'EOF'
// Reference sixteenth-turn rotator

module fft_rotator_w16 (
  input  logic        clk,
  input  logic [31:0] in_data,
  input  logic [2:0]  turn,
  input  logic        inverse,
  output logic [31:0] out_data
);

  logic signed [16:0] rom_cosine;
  logic signed [16:0] rom_sine;
  logic [1:0][16:0]   cosine;
  logic [1:0][16:0]   sine;

  twiddle_rom u_rom (
    .exponent ({1'b0, turn, 4'd0}),
    .cosine   (rom_cosine),
    .sine     (rom_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= {2{rom_cosine}};
    sine <= {2{rom_sine}};
  end

  fft_rotator u_general (
    .clk      (clk),
    .in_data  ({2{in_data}}),
    .cosine   (cosine),
    .sine     (sine),
    .inverse  (inverse),
    .out_data (out_data)
  );

endmodule
EOF
}

# Copy a file with a perl substitution, which has to change it
alter() {
  local source=$1 target=$2 expression=$3
  perl -0pe "$expression" "$source" > "$target" || return 2
  if cmp -s "$source" "$target"; then
    echo "rotators: the change to $source no longer applies" >&2
    return 2
  fi
}

# Copy a rotator with every register made a wire
unclock() {
  alter "$1" "$2" 's/always_ff \@\(posedge clk\)/always_comb/g; s/ <= / = /g' || return 2
  if grep -qE 'always_ff|<=' "$2"; then
    echo "rotators: $2 still holds a register" >&2
    return 2
  fi
}

# Prove the candidate equal to the golden with the equivalence checker:
# prove NAME TOP PARAMETER CONSTANTS GOLDEN_FILE.. -- CANDIDATE_FILE..
prove() {
  local name=$1 top=$2 parameter=$3 constants=$4
  shift 4
  local golden=() candidate=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do golden+=("$1"); shift; done
  shift
  candidate=("$@")
  local dir=$root/build/rotators/$name
  local in=$dir/in
  local parameters=()
  [ -n "$parameter" ] && parameters=(-G "$parameter")

  echo "rotators: $name, reference of the golden"
  gatesyn ref --top "$top" "${parameters[@]}" $lib_options -o "$in/golden.v" --findings "$in/golden.findings" \
    --ignore-assertions "${golden[@]}" > "$dir/reference.log" 2>&1 || { tail -n 5 "$dir/reference.log"; return 2; }

  echo "rotators: $name, synthesis of the candidate"
  gatesyn --top "$top" "${parameters[@]}" $lib_options --threads "$threads" --same-polarity --stages "$in/stages" \
    -o "$in/candidate.v" "${candidate[@]}" > "$dir/synthesis.log" 2>&1 || { tail -n 5 "$dir/synthesis.log"; return 2; }

  # Check that the rotators without registers hold none
  if [ -n "$constants" ]; then
    if grep -q '\$dff' "$in/golden.v" || ! grep -q "FLOW-040.* 0 of them registers" "$dir/synthesis.log"; then
      echo "rotators: $name keeps registers, so its logic is not compared alone" >&2
      return 2
    fi
  fi

  # Let an x of the reference take any value only where the reference holds one
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$in/golden.findings"; then
    golden_x=dont_care
  fi

  # Write the job, with the inputs one folder below the checker's own
  {
    echo "input_paths:"
    echo "  - ['in/golden.v']"
    echo "  - ['in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')"
    echo "mode: replace"
    [ -n "$constants" ] && echo "constants: $constants"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 300"
    echo "report_json: 'in/eqcheck.json'"
    echo "log_file: 'in/eqcheck.log'"
  } > "$dir/eqcheck.job"

  echo "rotators: $name, equivalence check"
  local start=$SECONDS
  (cd "$dir" && eqcheck --config eqcheck.job > eqcheck.out 2>&1)
  local status=$?
  grep -h "Verdict" "$dir/eqcheck.out" | sed 's/^.*Verdict: /rotators: '"$name"': /' | cut -c1-160
  echo "rotators: $name took $((SECONDS - start)) s"
  return $status
}

# Prove each stage in two parts, since the checker relates no register of the general rotator to
# one of the constant rotator and has no answer for the whole product. The stage is proved with a
# reference of the same ports in place of the constant rotator, which looks the twiddle up and
# rotates with the release's general rotator. The reference and the constant rotator are then proved
# with their registers made wires, for each turn and direction held at a constant. Each input
# reaches out_data through the same number of registers in both rotators (five from the turn, four
# from the data and the direction), and out_data drives nothing else in the stage, so the two parts
# make the whole stage equal from the fifth cycle on. No tool checks these counts; the rotator's
# unit bench, which compares it with the general rotator cycle by cycle, would show a difference.
run() {
  local name=$1
  local dir=$root/build/rotators/$name
  rm -rf "$dir"
  mkdir -p "$dir/in"
  dir=$(realpath "$dir")
  local in=$dir/in
  local lane=$root/rtl/lane
  release_sources "$in/release" || return 2
  local golden=("$in"/release/{fft_pkg,twiddle_rom,fft_twiddle,fft_rotator,fft_rotator_w8,fft_stage}.sv)
  case $name in

    # A stage of release 1.0 against the stage as it is, with the reference in place of the
    # constant rotator, and as a control with two bits of the turn swapped
    stage3|stage3_turn|stage7|stage7_turn)
      local stage=${name:5:1}
      write_reference "$in/fft_rotator_w16.sv"
      cp "$lane/fft_stage.sv" "$in/fft_stage.sv"
      if [ "$name" = "stage${stage}_turn" ]; then
        alter "$lane/fft_stage.sv" "$in/fft_stage.sv" \
          's/\{held_position\[1\], held_position\[2\], held_position\[3\]\}/{held_position[2], held_position[1], held_position[3]}/' || return 2
      fi
      prove "$name" fft_stage "STAGE=$stage" "" "${golden[@]}" -- "$lane/fft_pkg.sv" "$in/release/twiddle_rom.sv" \
        "$lane/fft_twiddle.sv" "$in/release/fft_rotator.sv" "$lane/fft_rotator_w8.sv" "$in/fft_rotator_w16.sv" "$in/fft_stage.sv"
      ;;

    # Stage 4 as it is, whose twiddle lookup lost the other stages' form, and a control with two
    # bits of the exponent's factor swapped
    stage4|stage4_exponent)
      cp "$lane/fft_twiddle.sv" "$in/fft_twiddle.sv"
      if [ "$name" = stage4_exponent ]; then
        alter "$lane/fft_twiddle.sv" "$in/fft_twiddle.sv" \
          's/\{held_position\[4\], held_position\[5\], /{held_position[5], held_position[4], /' || return 2
      fi
      prove "$name" fft_stage STAGE=4 "" "${golden[@]}" -- "$lane/fft_pkg.sv" "$lane/twiddle_rom.sv" "$in/fft_twiddle.sv" \
        "$lane/fft_rotator.sv" "$lane/fft_rotator_w8.sv" "$lane/fft_rotator_w16.sv" "$lane/fft_stage.sv"
      ;;

    # The reference against the constant rotator without registers, for one turn and direction
    rotator_forward_?|rotator_inverse_?|rotator_coefficient|rotator_sign)
      local turn=${name##*_} inverse=0
      [[ $name == rotator_inverse_* ]] && inverse=1
      write_reference "$in/reference.sv"
      unclock "$in/reference.sv" "$in/reference_unclocked.sv" || return 2
      unclock "$in/release/fft_rotator.sv" "$in/fft_rotator.sv" || return 2
      unclock "$lane/fft_rotator_w16.sv" "$in/fft_rotator_w16.sv" || return 2

      # Controls: 12539 made 12540 by dropping its last digit, and one term's sign flipped at turn 5
      if [ "$name" = rotator_coefficient ]; then
        turn=1
        alter "$in/fft_rotator_w16.sv" "$in/fft_rotator_w16_control.sv" \
          "s/row\(minor_down, 0, sixteenth\) \| //; s/32'h925D_5A05/32'h925D_DA04/; s/32'd12539/32'd12540/" || return 2
        mv "$in/fft_rotator_w16_control.sv" "$in/fft_rotator_w16.sv"
      elif [ "$name" = rotator_sign ]; then
        turn=5
        alter "$in/fft_rotator_w16.sv" "$in/fft_rotator_w16_control.sv" \
          "s/\{3'b101, 3'b011\}/{3'b100, 3'b011}/" || return 2
        mv "$in/fft_rotator_w16_control.sv" "$in/fft_rotator_w16.sv"
      fi
      local constants="{'turn[0]': $((turn & 1)), 'turn[1]': $((turn >> 1 & 1)), 'turn[2]': $((turn >> 2)), inverse: $inverse}"
      prove "$name" fft_rotator_w16 "" "$constants" "$in/release/fft_pkg.sv" "$in/release/twiddle_rom.sv" \
        "$in/fft_rotator.sv" "$in/reference_unclocked.sv" -- "$lane/fft_pkg.sv" "$in/fft_rotator_w16.sv"
      ;;

    *)
      echo "rotators: unknown name $name" >&2
      return 2
      ;;
  esac
}

# Run each proof and compare its verdict with the expected one
# The controls change what the outputs show, so their proofs must find the difference.
failures=0
for name in "${names[@]}"; do
  run "$name"
  status=$?
  case $name in
    *_turn|*_exponent|rotator_coefficient|rotator_sign) expected=1 ;;
    *) expected=0 ;;
  esac
  if [ $status -eq $expected ]; then
    echo "rotators: $name as expected (exit $status)"
  else
    echo "rotators: $name exited $status, expected $expected"
    failures=$((failures + 1))
  fi
done
echo "rotators: $((${#names[@]} - failures)) passed, $failures failed"
[ $failures -eq 0 ]
