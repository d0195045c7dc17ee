#!/usr/bin/env python3
# Late clock-to-output arc of one tile pin, 30 ps slower

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "n_chunk_data[0]"
added = float(sys.argv[4]) if len(sys.argv) > 4 else 30.0

text = open(source).read()
start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"alter_arc: {pin} not found in {source}")
end = text.find("\n    pin(", start + 1)
body = text[start:end]

# Take the late group: the writer puts early times in groups with an sdf_cond
groups = [match for match in re.finditer(r"timing\(\) \{.*?\n      \}", body, re.S)
          if 'related_pin : "clk"' in match.group(0) and "sdf_cond" not in match.group(0)]
if len(groups) != 1:
    sys.exit(f"alter_arc: {len(groups)} late clock arcs on {pin}, expected 1")
group = groups[0]


def slower(match):
    values = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + added:.2f}", match.group(2))
    return f"{match.group(1)}values({values});"


altered, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*)values\(([^;]*)\);", slower, group.group(0))
if count != 2:
    sys.exit(f"alter_arc: {count} delay tables in the arc of {pin}, expected 2")
body = body[:group.start()] + altered + body[group.end():]
open(target, "w").write(text[:start] + body + text[end:])
print(f"alter_arc: clk to {pin} late by {added:g} ps in {target}")
