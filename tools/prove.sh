#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, by eqcheck
# Usage: tools/prove.sh TOP NETLIST SYNTH_DIR WORK_DIR "CLOCKS" "HELD_PORTS" "SCAN_OUTPUTS" [BLACKBOX ["INSTANCE/PIN=SOURCE .."]]
# SYNTH_DIR holds sources.f, libs.f and stages/ of the synthesis run. Each
# INSTANCE/PIN=SOURCE gives a black box's pin its RTL source again in the copy
# of the netlist, where a scan chain of the top now drives that pin.
set -euo pipefail

top=$1
netlist=$(realpath "$2")
synth=$(realpath "$3")
work=$4
clocks=$5
held=$6
scan_outputs=$7
blackbox=${8:-}
rewires=${9:-}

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
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" "${remove_words[@]}" \
  --findings in/ref.found -o in/ref.v "${sources[@]}" 2> in/ref.log

# Netlist copy without those outputs
python3 - "$netlist" in/net.v "$blackbox" "$rewires" $scan_outputs <<'EOF'
import re, sys
source, target, box, rewires, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(), sys.argv[5:]
text = open(source).read()
if box and rewires:
    for rewire in rewires:
        target_pin, replacement = rewire.split('=', 1)
        instance, pin = target_pin.rsplit('/', 1)
        escaped = '\\' + instance + ' '
        at = text.index(escaped)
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
cp -r "$synth/stages" in/stages

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  printf "clock: ["; printf "'%s', " $clocks | sed 's/, $//'; echo "]"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
  printf "constants: {"; printf "%s: 0, " $held | sed 's/, $//'; echo "}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 3000"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml
