#!/usr/bin/env python3
# Mesh moved in a DEF copy

import re
import sys

source, target, layer, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# Match a straight special wire on the layer, with or without its shape
wire = re.compile(r"^(\s*(?:\+ (?:ROUTED|FIXED|COVER|SHIELD)|NEW) " + re.escape(layer)
                  + r" \d+(?: \+ SHAPE \w+)? )\( (\S+) (\S+) \) \( (\S+) (\S+) \)(.*)$")

units = None
moved = 0
in_special = False
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            step = round(shift * units)
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        match = wire.match(line) if in_special else None

        # Shift horizontal wires up
        if match and (match.group(5) == "*" or match.group(5) == match.group(3)):
            prefix, x0, y0, x1, y1, rest = match.groups()
            y0 = str(int(y0) + step)
            y1 = "*" if y1 == "*" else y0
            line = f"{prefix}( {x0} {y0} ) ( {x1} {y1} ){rest}\n"
            moved += 1
        output.write(line)

if units is None or not moved:
    sys.exit(f"move_mesh: no horizontal {layer} wire moved in {source}")
print(f"move_mesh: {moved} horizontal {layer} wires moved {shift:+g} um into {target}")
