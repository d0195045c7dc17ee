#!/usr/bin/env bash
# Equivalence of an RTL module with a mutated copy, by eqcheck
# Usage: tools/prove_survivor.sh WORK SECONDS TOP MUTANT_TOP SOURCES.f MUTANT_SOURCES.f "RESET=LEVEL .." ["INPUT=VALUE .."]
# Prints one verdict line and exits 0 (proved), 1 (counterexample) or
# 2 (undecided); any other exit gave no verdict.
set -uo pipefail

work=$1
seconds=$2
top=$3
mutant_top=$4
sources=$(realpath "$5")
mutant_sources=$(realpath "$6")
resets=$7
held=${8:-}
libraries=${LIB_FILES:?LIB_FILES names the libraries}

# Work in the real folder with the inputs one folder below, as eqcheck wants
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.log "$work"/*.json "$work"/*.out "$work"/*.vcd
mkdir -p "$work/in"
cd "$work"
started=$(date +%s)
echo "prove-survivor: $top against $mutant_top in $work, $seconds s at most"

lib_words=()
for lib in $libraries; do lib_words+=(--lib "$lib"); done

# References of both RTL modules
for side in original mutant; do
  if [ $side = original ]; then name=$top; list=$sources; else name=$mutant_top; list=$mutant_sources; fi
  gatesyn ref --top "$name" "${lib_words[@]}" --findings in/$side.found -o in/$side.v -f "$list" \
    2> in/${side}_ref.log || { echo "prove-survivor: no reference of $name"; tail -n 5 in/${side}_ref.log; exit 4; }
done

# Netlist of the mutant, with the stages that guide both jobs
gatesyn --top "$mutant_top" "${lib_words[@]}" --threads 3 --same-polarity --registers keep \
  --dont-use 'DFFHQx4_ASAP7_75t_*' --dont-use 'SDF*' --stages in/stages -o in/mutant_net.v -f "$mutant_sources" \
  > gatesyn.log 2>&1 || { echo "prove-survivor: synthesis of $mutant_top failed"; tail -n 5 gatesyn.log; exit 4; }
grep -h 'FLOW-040' gatesyn.log

# Write one job: $1 name, $2 golden, $3 golden top, $4 seconds
write_job() {
  {
    echo "input_paths:"
    echo "  - ['in/$2.v', 'in/$2.v.boxes']"
    echo "  - ['in/mutant_net.v', 'in/$2.v.boxes']"
    echo "verilog_design1_top: '$3'"
    echo "verilog_design2_top: '$mutant_top'"
    printf "liberty_files: ["; printf "'%s', " $libraries | sed 's/, $//'; echo "]"
    echo "clock: ['clk']"
    echo "mode: reset"
    printf "reset: {"; printf "%s, " $resets | sed 's/=/: /g; s/, $//'; echo "}"
    echo "reset_cycles: 8"
    if [ -n "$held" ]; then printf "constants: {"; printf "'%s, " $held | sed "s/=/': /g; s/, $//"; echo "}"; fi
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
    echo "threads: 3"
    echo "budget_wall_s: $4"
    echo "trace_vcd: '$1.vcd'"
    echo "report_json: '$1.json'"
    echo "log_file: '$1.log'"
  } > $1.yaml
}

# Run one job within what is left of the time bound
run_job() {
  local left=$(( seconds - ($(date +%s) - started) ))
  [ $left -gt 30 ] || { echo "prove-survivor: no time left for $1"; return 2; }
  write_job "$1" "$2" "$3" $(( left - 20 ))
  timeout $left taskset -c "${PROVE_CPUS:-0-2}" eqcheck --config $1.yaml > $1.out 2>&1
  local status=$?
  grep -h 'Verdict:' $1.out | cut -c1-300
  [ $status -eq 124 ] && { echo "prove-survivor: $1 stopped at the time bound"; return 2; }
  return $status
}

# Job 1: the mutant's netlist against its own RTL
echo "prove-survivor: mutant RTL against its netlist"
run_job netlist mutant "$mutant_top"
status=$?
if [ $status -ne 0 ]; then
  echo "prove-survivor: the mutant's netlist is not proved against its RTL (exit $status)"
  [ $status -le 2 ] && { echo "prove-survivor: $mutant_top undecided, $(( $(date +%s) - started )) s"; exit 2; }
  exit $status
fi

# Job 2: the original RTL against the mutant's netlist
echo "prove-survivor: original RTL against the mutant's netlist"
run_job original original "$top"
status=$?
elapsed=$(( $(date +%s) - started ))
case $status in
  0) echo "prove-survivor: $mutant_top proved equal to $top, $elapsed s"; exit 0;;
  1) grep -h -i 'differ\|trace' original.out | head -n 8 | cut -c1-300
     echo "prove-survivor: $mutant_top not equal to $top (counterexample), $elapsed s"; exit 1;;
  2) echo "prove-survivor: $mutant_top undecided, $elapsed s"; exit 2;;
  *) echo "prove-survivor: eqcheck gave no verdict (exit $status)"; tail -n 5 original.out; exit $status;;
esac
