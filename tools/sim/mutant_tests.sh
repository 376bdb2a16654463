#!/bin/bash
# Unit benches against the top's surviving mutants

set -u
cd "$(dirname "$0")/../.."
root=$PWD
simulator=${SIM:-poppy}
threads=${SIM_THREADS:-2}
seed=${SIM_SEED:-1}
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(rotator_row output_offset)
fi

# Copy a file into the mutant folder and change it with a perl substitution
mutate() {
  local source=$1 target=$2 expression=$3
  perl -0pe "$expression" "$root/$source" > "$target" || return 1
  if cmp -s "$root/$source" "$target"; then
    echo "mutant tests: the change to $source no longer applies" >&2
    return 1
  fi
}

# Run a unit bench, with one file of its list swapped for a copy when given, and print its verdict
# Only a log that ends in the bench's own verdict counts as a run. A bench that stops on a build
# error, a crash or the time limit has no verdict, and the caller fails on that.
run_bench() {
  local bench=$1 log=$2 source=${3:-} copy=${4:-}
  local list=$root/tests/unit/$bench.f
  local run_list=$list
  if [ ! -f "$list" ]; then
    echo "mutant tests: no file list $list" >&2
    return 2
  fi
  if [ -n "$source" ]; then
    if ! grep -qx "$source" "$list"; then
      echo "mutant tests: $source is not in $list" >&2
      return 2
    fi
    run_list=${log%.log}.f
    sed "s#^$source\$#$copy#" "$list" > "$run_list"
  fi
  timeout 900 "$simulator" sim --threads "$threads" -f "$run_list" --top "${bench}_tb" --seed "$seed" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  echo "mutant tests: $bench: $verdict (exit $status)"
  case $verdict in
    "BENCH PASS") [ $status -eq 0 ] && return 0 ;;
    "BENCH FAIL") return 1 ;;
  esac
  tail -n 5 "$log" | sed 's/^/  /'
  return 2
}

# Require the bench to fail on the mutant and pass on the RTL
check() {
  local name=$1 bench=$2 source=$3 expression=$4
  local dir=$root/build/mutant-tests/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! mutate "$source" "$dir/$(basename "$source")" "$expression"; then
    echo "mutant tests: $name: no mutant was built"
    return 1
  fi

  echo "mutant tests: $name, $bench on the mutant"
  run_bench "$bench" "$dir/mutant.log" "$source" "$dir/$(basename "$source")"
  local status=$?
  if [ $status -ne 1 ]; then
    echo "mutant tests: $name: $bench must fail on the mutant"
    return 1
  fi
  grep -m 3 "^${bench}_tb: cycle" "$dir/mutant.log" | sed 's/^/  /'

  echo "mutant tests: $name, $bench on the RTL"
  run_bench "$bench" "$dir/original.log"
  status=$?
  if [ $status -ne 0 ]; then
    echo "mutant tests: $name: $bench must pass on the RTL"
    return 1
  fi
}

failures=0
for name in "${names[@]}"; do
  case $name in

    # Top survivor 5: row 10 of the rotator's real part reads 16 while unused, so eighth turns
    # round up a hair below the step
    rotator_row)
      check "$name" fft_rotator_w16_rounding rtl/lane/fft_rotator_w16.sv \
        's/(  function automatic logic \[1:0\]\[31:0\] multiply\(.*?endfunction\n)/my $original = $1; my $copy = $original; $copy =~ s{multiply\(}{multiply_mutant(} or die; $copy =~ s{row\(minor_down, 0, sixteenth\)}{(sixteenth ? 32'"'"'(minor_down) : 32'"'"'d16)} or die "row 10 not found\n"; "$original\n$copy"/se or die "multiply not found\n"; s/assign reduced_re = multiply\(/assign reduced_re = multiply_mutant(/ or die "reduced_re not found\n"'
      ;;

    # Top control mutant 92: the offset gate of ring slot 2 opens while no offset is written
    output_offset)
      check "$name" output_buffer rtl/lane/output_buffer.sv \
        "s/\\.enable      \\(offset_write && offset_slot == 2'\\(s\\)\\)/.enable      (((s == 2) ? !offset_write : offset_write) && offset_slot == 2'(s))/"
      ;;

    *)
      echo "mutant tests: unknown name $name" >&2
      false
      ;;
  esac
  if [ $? -eq 0 ]; then
    echo "mutant tests: $name as expected"
  else
    failures=$((failures + 1))
  fi
done
echo "mutant tests: $((${#names[@]} - failures)) passed, $failures failed"
[ $failures -eq 0 ]
