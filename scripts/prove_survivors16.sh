#!/usr/bin/env bash
# Proofs of the derivative's surviving mutants
# Usage: scripts/prove_survivors16.sh BUILD_DIR
# Needs LIB_FILES. Exits 0 when every survivor that is answered by a proof
# got a verdict (proved, counterexample or undecided), and 1 when one got none
# or a proof passed on a copy that must fail. Survivors 23 and 103 are killed
# by tests (make kill-survivors16), not here.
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
  echo "prove-survivors16: survivor $1: ${verdicts[$1]}"
}

# Run one formal task within its own time bound: $1 name, $2 file, $3 task,
# $4 seconds, which the file also gives
run_sby() {
  local name=$1 file=$2 task=$3 seconds=$4
  local log=$build/${name}_$task.log
  echo "prove-survivors16: $file, task $task, $seconds s at most"
  (cd "$cases" && timeout $(( seconds + 60 )) sby -f -d "$build/${name}_$task" $file $task) > "$log" 2>&1
  grep -h 'summary:\|DONE' "$log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//' | cut -c1-200
  grep -q 'DONE (PASS' "$log" && return 0
  grep -q 'DONE (FAIL' "$log" && return 1
  grep -q 'DONE (\(TIMEOUT\|UNKNOWN\)' "$log" && return 2
  return 3
}

# Check each proof on a copy that truly changes an output
counter_parts="$root/rtl/common/sju_clock_gate.sv $root/rtl/top/sju_gated_reset_bank.sv"
write_list counters $counter_parts $root/rtl/top/sju_status_counters.sv
write_list broken $counter_parts $cases/broken_status_counters.sv
echo "prove-survivors16: broken copy of the status counters, which must not prove"
tools/prove_survivor.sh "$build/broken" 300 sju_status_counters sju_status_counters_broken \
  "$build/counters.f" "$build/broken.f" core_reset=1
status=$?
if [ $status -ne 1 ]; then
  echo "prove-survivors16: the broken copy gave exit $status instead of a counterexample, so no verdict counts"
  exit 1
fi

# Survivor 6 needs the tie above the column, survivor 100 the position 3
for task in open_north wrong_position; do
  run_sby column_top sju16_column_top.sby $task 300
  status=$?
  if [ $status -ne 1 ]; then
    echo "prove-survivors16: task $task gave no failure (exit $status), so no verdict counts"
    exit 1
  fi
done

# Survivor 24: the status counters, no assumption. The change and the module
# are those of the released block's survivor 25, so its mutated copy serves.
write_list mutant24 $counter_parts $cases/mutant25_status_counters.sv
tools/prove_survivor.sh "$build/24" 1200 sju_status_counters sju_status_counters_mutant \
  "$build/counters.f" "$build/mutant24.f" core_reset=1
record 24 $?

# Survivors 6 and 100: the two column stops at the top of a column
run_sby column_top sju16_column_top.sby prove 300
status=$?
record 6 $status
record 100 $status

# Survivor 20 is the released block's survivor 19 in the same tile (0,0) and
# the same unchanged module. Its environment must write merged chunks before
# the proof counts.
run_sby 20 survivor19.sby cover 240
cover_status=$?
if [ $cover_status -eq 0 ]; then
  run_sby 20 survivor19.sby prove 840
  record 20 $?
elif [ $cover_status -eq 3 ]; then
  record 20 3
else
  echo "prove-survivors16: survivor 20: the environment writes no merged chunk within the cover depth"
  record 20 2
fi

# Summary
open=""
missing=0
for survivor in 6 20 24 100; do
  [ "${verdicts[$survivor]}" = proved ] || open="$open $survivor"
  [ "${verdicts[$survivor]}" = none ] && missing=1
done
echo "prove-survivors16: 6 ${verdicts[6]}, 20 ${verdicts[20]}, 24 ${verdicts[24]}, 100 ${verdicts[100]}"
echo "prove-survivors16: still listed as survivors:${open:- none}"
exit $missing
