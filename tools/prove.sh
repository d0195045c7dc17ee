#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, by eqcheck
# Usage: tools/prove.sh TOP NETLIST SYNTH_DIR WORK_DIR "CLOCKS" "HELD_PORTS" "SCAN_OUTPUTS" "RESET=LEVEL .." [BLACKBOX ["INSTANCE/PIN=SOURCE .."]]
# SYNTH_DIR holds sources.f, libs.f, synth.v and stages/ of the synthesis run.
# Each INSTANCE/PIN=SOURCE gives a black box's pin its RTL source again in the
# copy of the layout netlist, where a scan chain of the top now drives that pin.
set -euo pipefail

top=$1
netlist=$(realpath "$2")
synth=$(realpath "$3")
work=$4
clocks=$5
held=$6
scan_outputs=$7
resets=$8
blackbox=${9:-}
rewires=${10:-}

# Work in the real folder with the inputs one folder below, as eqcheck wants
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" && mkdir -p "$work/in"
cd "$work"
echo "prove: $top in $work"

mapfile -t sources < "$synth/sources.f"
mapfile -t libs < "$synth/libs.f"
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
box_words=()
[ -n "$blackbox" ] && box_words=(--blackbox "$blackbox")
remove_words=()
for port in $scan_outputs; do remove_words+=(--remove-port "$port"); done

# Reference from the RTL, without the scan outputs that the chains rewire
define_words=()
for define in ${SYNTH_DEFINES:-}; do define_words+=(-D "$define"); done

gatesyn ref --top "$top" "${define_words[@]}" "${lib_words[@]}" "${box_words[@]}" "${remove_words[@]}" \
  --findings in/ref.found -o in/ref.v "${sources[@]}" 2> in/ref.log

# Netlist copies without those outputs
copy_netlist() {
  python3 - "$1" "$2" "$blackbox" "$3" $scan_outputs <<'EOF'
import re, sys
source, target, box, rewires, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(), sys.argv[5:]
text = open(source).read()
for rewire in rewires:
    target_pin, replacement = rewire.split('=', 1)
    instance, pin = target_pin.rsplit('/', 1)
    at = text.index('\\' + instance + ' ')
    close = text.index(');', at)
    connection = re.compile(r'\.' + re.escape(pin) + r'\((\{[^}]*\}|[^()]*)\)')
    match = connection.search(text, at, close)
    text = text[:match.start()] + '.' + pin + '(' + replacement + ')' + text[match.end():]
header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in header.group(1).split(',')]
kept = ', '.join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text = re.sub(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', r'\1wire\2' + port + ';', text, flags=re.M)
open(target, 'w').write(text)
EOF
}
copy_netlist "$synth/synth.v" in/synth.v ""
copy_netlist "$netlist" in/layout.v "$rewires"
cp -r "$synth/stages" in/stages

# Proc for the keys that both jobs share
common_keys() {
  printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
  printf "clock: ["; printf "'%s', " $clocks | sed 's/, $//'; echo "]"
  printf "constants: {"; printf "%s: 0, " $held | sed 's/, $//'; echo "}"
  echo "threads: 3"
  echo "budget_wall_s: 2400"
}

# Job 1: the RTL against the synthesized netlist, guided by the synthesis stages
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  common_keys
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  printf "reset: {"; printf "%s, " $resets | sed 's/=/: /g; s/, $//'; echo "}"
  echo "reset_cycles: 8"
  echo "hints: ['in/stages']"
  echo "report_json: 'synthesis.json'"
  echo "log_file: 'synthesis.log'"
} > synthesis.yaml

# Job 2: the synthesized netlist against the layout netlist, register by
# register, since layout keeps every register's name. Pulses that repair's
# new logic could make before a register are the timer's to judge, so the
# control rule is off here.
{
  echo "input_paths:"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "  - ['in/layout.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  common_keys
  echo "control_rule: off"
  echo "report_json: 'layout.json'"
  echo "log_file: 'layout.log'"
} > layout.yaml

# The job's thread count does not bind the checker's helpers, so each run is
# held to three cores by its affinity.
echo "prove: RTL against the synthesized netlist"
taskset -c "${PROVE_CPUS:-0-2}" eqcheck --config synthesis.yaml
echo "prove: synthesized netlist against the layout netlist"
taskset -c "${PROVE_CPUS:-0-2}" eqcheck --config layout.yaml
echo "prove: $top equivalent"
