#!/usr/bin/env python3
# Hand-off set manifest

import argparse
import datetime
import hashlib
import os
import struct
import sys

MANIFEST = "MANIFEST.tsv"
SKIPPED = {MANIFEST, "SHA256SUMS"}
KINDS = {".gds": "GDS", ".lef": "LEF", ".lib": "Liberty", ".v": "netlist", ".spef": "SPEF", ".sdc": "SDC"}
CORNERS = ("ss", "tt", "ff")
GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
TEXT_DATED = (b"*DATE ",)
SHOWN_LINES = 3


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name):
    stem, extension = os.path.splitext(name)
    corner = "-"
    for candidate in CORNERS:
        if stem.endswith("_" + candidate):
            stem, corner = stem[: -len(candidate) - 1], candidate
    return stem, corner, KINDS.get(extension, "other")


def gds_records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset : offset + 3])
        if length < 4:
            break
        yield kind, data[offset + 4 : offset + length]
        offset += length


def gds_date(payload):
    # Modification date: year, month, day, hour, minute, second
    year, month, day, hour, minute, second = struct.unpack(">6h", payload[:12])
    if year < 1900:
        year += 1900
    try:
        return datetime.datetime(year, month, day, hour, minute, second).isoformat(sep=" ")
    except ValueError:
        return "invalid date"


def compare_gds(first, second):
    records = list(gds_records(first))
    other_records = list(gds_records(second))
    if len(records) != len(other_records):
        return f"differs: {len(records)} records against {len(other_records)}"
    changed = {}
    other = 0
    for index, ((kind, payload), (other_kind, other_payload)) in enumerate(zip(records, other_records)):
        if kind == other_kind and payload == other_payload:
            continue
        if kind == other_kind and kind in GDS_DATED:
            changed.setdefault(GDS_DATED[kind], []).append((index, gds_date(payload), gds_date(other_payload)))
        else:
            other += 1
    if other:
        return f"differs: {other} records other than BGNLIB and BGNSTR differ"
    words = []
    for name, entries in changed.items():
        index, date, other_date = entries[0]
        words.append(f"{len(entries)} {name} record(s), first record {index}: {date} against {other_date}")
    return "differs in time stamps only: " + "; ".join(words)


def compare_text(first, second):
    with open(first, "rb") as stream:
        lines = stream.read().split(b"\n")
    with open(second, "rb") as stream:
        other_lines = stream.read().split(b"\n")
    if len(lines) != len(other_lines):
        return f"differs: {len(lines)} lines against {len(other_lines)}"
    changed = [number for number, (line, other) in enumerate(zip(lines, other_lines), 1) if line != other]
    shown = []
    for number in changed[:SHOWN_LINES]:
        text = lines[number - 1].decode("utf-8", "replace").strip()
        other_text = other_lines[number - 1].decode("utf-8", "replace").strip()
        shown.append(f"line {number}: '{text[:80]}' against '{other_text[:80]}'")
    more = f" and {len(changed) - SHOWN_LINES} more" if len(changed) > SHOWN_LINES else ""
    if all(lines[number - 1].startswith(TEXT_DATED) and other_lines[number - 1].startswith(TEXT_DATED) for number in changed):
        return f"differs in time stamps only: {len(changed)} line(s), " + "; ".join(shown) + more
    return f"differs in {len(changed)} line(s): " + "; ".join(shown) + more


def rebuild_note(name, path, repeats):
    for folder in repeats:
        other = os.path.join(folder, name)
        if not os.path.isfile(other):
            continue
        if os.path.getsize(path) == os.path.getsize(other) and sha256(path) == sha256(other):
            return "same"
        if name.endswith(".gds"):
            return compare_gds(path, other)
        return compare_text(path, other)
    return "not written twice"


def write(arguments):
    names = sorted(name for name in os.listdir(arguments.set) if name not in SKIPPED)
    if not names:
        sys.exit(f"handoff-manifest: {arguments.set} holds no files")
    for folder in arguments.repeat:
        if not os.path.isdir(folder):
            sys.exit(f"handoff-manifest: the second build {folder} is missing")
    rows = []
    for name in names:
        path = os.path.join(arguments.set, name)
        level, corner, kind = describe(name)
        note = rebuild_note(name, path, arguments.repeat)
        rows.append((name, level, corner, kind, str(os.path.getsize(path)), sha256(path), note))
        print(f"handoff-manifest: {name}: {note}")
    with open(os.path.join(arguments.set, MANIFEST), "w") as stream:
        stream.write("# file\tlevel\tcorner\tview\tbytes\tsha256\ton a second build\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    same = sum(1 for row in rows if row[-1] == "same")
    print(f"handoff-manifest: wrote {os.path.join(arguments.set, MANIFEST)}, {len(rows)} files, {same} the same on a second build")


def check(arguments):
    prefix = arguments.prefix
    problems = []
    for name in arguments.need:
        path = os.path.join(arguments.set, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is missing from {arguments.set}")
    manifest = os.path.join(arguments.set, MANIFEST)
    rows = []
    if not os.path.isfile(manifest):
        problems.append(f"{MANIFEST} is missing from {arguments.set}")
    else:
        with open(manifest) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip() and not line.startswith("#")]
        if not rows:
            problems.append(f"{MANIFEST} lists no files")
    listed = set()
    for row in rows:
        if len(row) != 7:
            problems.append(f"{MANIFEST} has a malformed row: {' '.join(row)[:80]}")
            continue
        name, size, digest = row[0], int(row[4]), row[5]
        listed.add(name)
        path = os.path.join(arguments.set, name)
        if not os.path.isfile(path):
            if name not in arguments.need:
                problems.append(f"{name}, which {MANIFEST} lists, is missing from {arguments.set}")
        elif os.path.getsize(path) != size or sha256(path) != digest:
            problems.append(f"{name} does not match its size and sum in {MANIFEST}")
    for name in arguments.need:
        if rows and name not in listed:
            problems.append(f"{name} is not listed in {MANIFEST}")
    for problem in problems:
        print(f"{prefix}: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"{prefix}: {len(rows)} files of {arguments.set} match {MANIFEST}")


def update(arguments):
    manifest = os.path.join(arguments.set, MANIFEST)
    if not os.path.isfile(manifest):
        sys.exit(f"handoff-manifest: {manifest} is missing")
    with open(manifest) as stream:
        lines = stream.read().splitlines()
    left = set(arguments.names)
    for number, line in enumerate(lines):
        row = line.split("\t")
        if line.startswith("#") or row[0] not in left:
            continue
        path = os.path.join(arguments.set, row[0])
        row[4], row[5] = str(os.path.getsize(path)), sha256(path)
        lines[number] = "\t".join(row)
        left.discard(row[0])
        print(f"handoff-manifest: {row[0]}: size and sum rewritten")
    if left:
        sys.exit(f"handoff-manifest: {MANIFEST} does not list {', '.join(sorted(left))}")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write or check the manifest of a hand-off set")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write MANIFEST.tsv into the set")
    writer.add_argument("set")
    writer.add_argument("--repeat", nargs="*", default=[], help="folders of a second build of the written views")
    checker = commands.add_parser("check", help="check the set against its manifest")
    checker.add_argument("set")
    checker.add_argument("--need", nargs="*", default=[], help="files that must be in the set")
    checker.add_argument("--prefix", default="handoff-check")
    updater = commands.add_parser("update", help="rewrite the size and sum of files that were changed in the set")
    updater.add_argument("set")
    updater.add_argument("names", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    elif arguments.command == "update":
        update(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
