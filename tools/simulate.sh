#!/usr/bin/env bash
# Gate-level simulation of a generated testbench
# usage: tools/simulate.sh WORK_DIR
set -uo pipefail

work=$1
poppy=${POPPY:-poppy}
threads=${THREADS:-3}
limit=${SIM_TIME_LIMIT:-300}

if [ ! -f "$work/files.f" ] || [ ! -f "$work/tb.v" ]; then
  echo "simulate: no testbench in $work"
  exit 1
fi
command -v "$poppy" > /dev/null || { echo "simulate: $poppy not found"; exit 1; }

# Run from X in four states with the cells' timing off
echo "simulate: $($poppy --version 2>&1 | head -n 1), $threads threads, in $work"
cd "$work"
timeout "$limit" "$poppy" sim -f files.f --top tb -nospecify \
  --threads "$threads" --build-threads "$threads" --seed 1 2>&1 | tee sim.log
status=${PIPESTATUS[0]}

# Pass only on exit code 0 with the testbench's closing line, so that a
# time-out or a run cut short fails.
if [ "$status" -eq 124 ]; then
  echo "simulate: stopped after $limit s"
elif [ "$status" -eq 0 ] && ! grep -q ' passed, 0 failed$' sim.log; then
  echo "simulate: the run ended without the testbench's closing line"
  status=1
fi
exit "$status"
