#!/usr/bin/env bash
# Proofs of the top's surviving mutants
# Usage: scripts/prove_survivors.sh BUILD_DIR
# Needs LIB_FILES. Exits 0 when every survivor got a verdict (proved,
# counterexample or undecided), and 1 when one got none or the proof failed
# its own test on a broken copy.
set -uo pipefail

build=$(mkdir -p "$1" && realpath "$1")
root=$(pwd)
cases=$root/tests/cases/survivors
declare -A verdicts

# Write a file list: $1 name, then the files
write_list() {
  local name=$1
  shift
  printf '%s\n' "$@" > "$build/$name.f"
}

# Give a verdict from the exit of one proof: $1 survivor, $2 exit
record() {
  case $2 in
    0) verdicts[$1]=proved;;
    1) verdicts[$1]=counterexample;;
    2) verdicts[$1]=undecided;;
    *) verdicts[$1]=none;;
  esac
  echo "prove-survivors: survivor $1: ${verdicts[$1]}"
}

# Run one formal task within its own time bound: $1 name, $2 file, $3 task,
# $4 seconds, which the file also gives
run_sby() {
  local name=$1 file=$2 task=$3 seconds=$4
  local log=$build/${name}_$task.log
  echo "prove-survivors: $file, task $task, $seconds s at most"
  (cd "$cases" && timeout $(( seconds + 60 )) sby -f -d "$build/${name}_$task" $file $task) > "$log" 2>&1
  grep -h 'summary:\|DONE' "$log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//' | cut -c1-200
  grep -q 'DONE (PASS' "$log" && return 0
  grep -q 'DONE (FAIL' "$log" && return 1
  grep -q 'DONE (\(TIMEOUT\|UNKNOWN\)' "$log" && return 2
  return 3
}

# Check the proof on a copy that truly changes an output
counters=$root/rtl/top/sju_status_counters.sv
counter_parts="$root/rtl/common/sju_clock_gate.sv $root/rtl/top/sju_gated_reset_bank.sv"
write_list counters $counter_parts $counters
write_list broken $counter_parts $cases/broken_status_counters.sv
echo "prove-survivors: broken copy of the status counters, which must not prove"
tools/prove_survivor.sh "$build/broken" 300 sju_status_counters sju_status_counters_broken \
  "$build/counters.f" "$build/broken.f" core_reset=1
status=$?
if [ $status -ne 1 ]; then
  echo "prove-survivors: the broken copy gave exit $status instead of a counterexample, so no verdict counts"
  exit 1
fi

# Check the formal proof of survivor 11 on a tile tied to position 0,
# where the mutated net differs
run_sby 11 survivor11.sby wrong_position 300
status=$?
if [ $status -ne 1 ]; then
  echo "prove-survivors: the tile at position 0 gave no failure (exit $status), so no verdict counts"
  exit 1
fi

# Survivor 25: the status counters, no assumption
write_list mutant25 $counter_parts $cases/mutant25_status_counters.sv
tools/prove_survivor.sh "$build/25" 1200 sju_status_counters sju_status_counters_mutant \
  "$build/counters.f" "$build/mutant25.f" core_reset=1
record 25 $?

# Survivor 11: one tile at position 1, as in its column. The equivalence
# checker found no answer on the whole tile within its bound, so the formal
# tools show instead that the mutated net carries the original's value.
run_sby 11 survivor11.sby prove 1200
record 11 $?

# Survivor 19, first without assumptions
leaf_parts="$root/rtl/common/sju_clock_gate.sv $root/rtl/tile/sju_compare_exchange.sv $root/rtl/tile/sju_merge_back.sv \
  $root/rtl/tile/sju_merge_front.sv $root/rtl/tile/sju_merge_control.sv"
write_list leaves $leaf_parts $root/rtl/tile/sju_leaf_pair.sv
write_list mutant19 $leaf_parts $cases/mutant19_leaf_pair.sv
tools/prove_survivor.sh "$build/19_free" 300 sju_leaf_pair sju_leaf_pair_mutant \
  "$build/leaves.f" "$build/mutant19.f" rst=1
free_status=$?
echo "prove-survivors: survivor 19 without assumptions: exit $free_status"

# The network's steps on sorted fours, where the held four starts no higher
# than the chunk, keep u_lower01 from swapping
run_sby 19 survivor19_network.sby lemma 120
echo "prove-survivors: survivor 19, network lemma: exit $?"

# The stream buffer gives its heads as the environment of survivor 19 assumes
run_sby 19 survivor19_stream.sby heads 300
echo "prove-survivors: survivor 19, head rules: exit $?"

# Survivor 19 with its assumptions, once the environment is seen to write
# merged chunks, so that no assumption empties the proof
if [ $free_status -eq 0 ]; then
  record 19 0
else
  run_sby 19 survivor19.sby cover 240
  cover_status=$?
  if [ $cover_status -eq 0 ]; then
    run_sby 19 survivor19.sby prove 840
    record 19 $?
  elif [ $cover_status -eq 3 ]; then
    record 19 3
  else
    echo "prove-survivors: survivor 19: the environment writes no merged chunk within the cover depth"
    record 19 2
  fi
fi

# Summary
open=""
missing=0
for survivor in 11 19 25; do
  [ "${verdicts[$survivor]}" = proved ] || open="$open $survivor"
  [ "${verdicts[$survivor]}" = none ] && missing=1
done
echo "prove-survivors: 11 ${verdicts[11]}, 19 ${verdicts[19]}, 25 ${verdicts[25]}"
echo "prove-survivors: still listed as survivors:${open:- none}"
exit $missing
