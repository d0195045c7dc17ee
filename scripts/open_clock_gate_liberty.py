#!/usr/bin/env python3
# Clock gate Liberty for shift timing

import argparse
import gzip
import os
import re
import sys

PREFIX = "open-clock-gate"

# Each ICG's GCLK pin has an unconditional CLK arc with both edges and two
# falling-only arcs, one of them with the condition below. Where ENA or SE is a
# constant 1, as scan_en = 1 makes it in mode shift, the timer finds that
# condition true and disables the unconditional arc, so GCLK gets no rising edge
# and every register behind the gate goes untimed. The condition is removed
# from that one arc and nothing else is changed.
HELD_OPEN = re.compile(r'(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')
CELL = re.compile(r"(?m)^[ \t]*cell \(([^)\s]+)\)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def open_gates(text):
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    if not starts:
        return text, [], []
    pieces = [text[: starts[0][0]]]
    mended, missed = [], []
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if name.startswith("ICG"):
            body, count = HELD_OPEN.subn(r"\1", body)
            (mended if count == 1 else missed).append(name)
        pieces.append(body)
    return "".join(pieces), mended, missed


def main():
    parser = argparse.ArgumentParser(description="Write copies of the Liberty files whose clock gates pass no edge when held open")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    used = []
    total = 0
    for path in arguments.libraries:
        if not os.path.isfile(path):
            sys.exit(f"{PREFIX}: FAIL: {path} is missing")
        text = read_text(path)
        if "cell (ICG" not in text:
            used.append(path)
            continue

        # Stop on a clock gate whose arcs have another form
        text, mended, missed = open_gates(text)
        if missed:
            sys.exit(f"{PREFIX}: FAIL: {path}: no single held-open condition on GCLK in {', '.join(missed)}")

        # Write the copy without the .gz ending
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        copy = os.path.join(arguments.out, name)
        with open(copy, "w") as stream:
            stream.write(text)
        total += len(mended)
        print(f"{PREFIX}: {name}: condition removed in {len(mended)} clock gates", file=sys.stderr)
        used.append(copy)

    if total == 0:
        sys.exit(f"{PREFIX}: FAIL: none of the {len(arguments.libraries)} libraries has a clock gate")
    print("\n".join(used))


if __name__ == "__main__":
    main()
