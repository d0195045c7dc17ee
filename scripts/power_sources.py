#!/usr/bin/env python3
"""Feed points for the static IR drop of each level.

The top is fed where the chip's microbumps land: each rail on a 43.2 um
square grid, on the M9 strap of its net nearest each grid column, the other
rail's grid offset by half a pitch in both directions, and three points on
the strap under each 16 um pad. A tile is fed where the top's vias land on it: its M5
straps under the top's M6 straps of the same net. The stacks from the M8 mesh
keep 8 rows of cuts, which do not fit the tile's 0.12 um straps, so no via lands
there under M8. The tile with the widest gap between feed rows is taken.
"""

import argparse
import re
import sys

BUMP_PITCH = 43.2
PAD_SIZE = 16.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"power_sources: {path} has no SPECIALNETS")
    stripes = {}
    for block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripe = [int(v) / units for v in (x0, y0, x1, y1)]
            stripes.setdefault((net, layer), []).append(stripe)
    components = dict(
        (name.replace("\\", ""), (int(x) / units, int(y) / units))
        for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M))
    return die, stripes, components


def upright(stripes):
    return sorted(x0 for x0, y0, x1, y1 in stripes if x0 == x1)


def flat(stripes):
    return sorted(y0 for x0, y0, x1, y1 in stripes if y0 == y1)


def top_sources(top_def):
    die, stripes, _ = read_def(top_def)
    width, height = die[2] - die[0], die[3] - die[1]
    sources = {}
    first_column = min(upright(stripes.get(("VDD", "M9"), [])) or [0.0])
    for rail, half in (("VDD", 0), ("VSS", 1)):
        columns = upright(stripes.get((rail, "M9"), []))
        if len(columns) < 2:
            sys.exit(f"power_sources: {rail} has {len(columns)} M9 straps in {top_def}")
        row_offset = BUMP_PITCH / 4 + half * BUMP_PITCH / 2
        # Each bump column lands on the rail's strap nearest the grid
        chosen = []
        x = first_column + half * BUMP_PITCH / 2
        while x <= width:
            strap = min(columns, key=lambda column: abs(column - x))
            if abs(strap - x) < BUMP_PITCH / 4 and strap not in chosen:
                chosen.append(strap)
            x += BUMP_PITCH
        points = []
        for x in chosen:
            y = row_offset
            while y + PAD_SIZE / 2 <= height:
                if y - PAD_SIZE / 2 >= 0:
                    points += [("M9", x, y + step) for step in PAD_POINTS]
                y += BUMP_PITCH
        sources[rail] = points
        print(f"power_sources: {rail}: {len(points) // len(PAD_POINTS)} bumps on {len(chosen)} of {len(columns)} M9 straps",
              file=sys.stderr)
    return sources


def tile_rows(top_stripes, rail, origin, width, height):
    rows = set()
    for layer in ("M6",):
        for x0, y0, x1, y1 in top_stripes.get((rail, layer), []):
            if y0 != y1 or max(x0, x1) <= origin[0] or min(x0, x1) >= origin[0] + width:
                continue
            if 0 < y0 - origin[1] < height:
                rows.add(round(y0 - origin[1], 3))
    return sorted(rows)


def widest_gap(rows, height):
    edges = [0.0] + rows + [height]
    return max(b - a for a, b in zip(edges, edges[1:]))


def tile_sources(tile_def, top_def, instance):
    die, stripes, _ = read_def(tile_def)
    _, top_stripes, components = read_def(top_def)
    width, height = die[2] - die[0], die[3] - die[1]
    tiles = [name for name in components if re.search(r"g_tile\[\d+\]\.u_tile$", name)]
    if instance == "widest":
        if not tiles:
            sys.exit(f"power_sources: no tile instance in {top_def}")
        instance = max(sorted(tiles), key=lambda name: max(
            widest_gap(tile_rows(top_stripes, rail, components[name], width, height), height) for rail in ("VDD", "VSS")))
    if instance not in components:
        sys.exit(f"power_sources: {instance} is not placed in {top_def}")
    sources = {}
    for rail in ("VDD", "VSS"):
        columns = upright(stripes.get((rail, "M5"), []))
        rows = tile_rows(top_stripes, rail, components[instance], width, height)
        if not columns or not rows:
            sys.exit(f"power_sources: {rail} has {len(columns)} M5 straps and {len(rows)} rows over {instance}")
        sources[rail] = [("M5", x, y) for x in columns for y in rows]
        print(f"power_sources: {rail}: {len(columns)} M5 straps under {len(rows)} rows of {instance}, "
              f"widest gap {widest_gap(rows, height):.2f} um", file=sys.stderr)
    return sources, instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("sju_top", "sju_tile", "sju16_top", "sju16_tile"))
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--instance", default="widest")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.level.endswith("_top"):
        sources = top_sources(args.top_def)
        origin = "microbumps on a 43.2 um grid for each rail, three points on the M9 strap under each 16 um pad"
    else:
        sources, instance = tile_sources(args.tile_def, args.top_def, args.instance)
        origin = f"the top's vias from its M6 straps onto the tile's M5 straps, as placed at {instance}"

    with open(args.output, "w") as channel:
        channel.write(f"# Static IR drop feed points of {args.level}\n")
        channel.write(f"# Generated by scripts/power_sources.py from the routed DEF: {origin}.\n\n")
        channel.write("[power]\n")
        for rail, points in sources.items():
            body = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
            channel.write(f"sources.{rail} = [\n  {body},\n]\n")
    print(f"power_sources: wrote {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
