#!/usr/bin/env python3
# Hand-off names

import argparse
import hashlib
import os
import re
import shutil
import struct
import sys

RECORD = "RENAMED.tsv"
GDS_ASCII = 0x06
GDS_LONGEST = 0xFFFF


def name_pattern(names):
    # A name counts where no letter, digit or underscore comes before it and no
    # letter or digit after it. The underscore is allowed after it so that the
    # libraries' corner suffix (sju_tile_ss) is caught too.
    words = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    return re.compile(rb"(?<![A-Za-z0-9_])(" + words.encode() + rb")(?![A-Za-z0-9])")


def parse_renames(pairs):
    renames = {}
    for pair in pairs:
        old, separator, new = pair.partition("=")
        if not separator or not old or not new or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", old + new):
            sys.exit(f"rename-handoff: bad --rename {pair}, expected OLD=NEW")
        renames[old] = new
    return renames


def rename_text(data, pattern, renames, counts):
    def replace(match):
        old = match.group(1).decode()
        counts[old] = counts.get(old, 0) + 1
        return renames[old].encode()
    return pattern.sub(replace, data)


def gds_records(data):
    offset = 0
    while offset + 4 <= len(data):
        length = struct.unpack(">H", data[offset : offset + 2])[0]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"broken record at byte {offset}")
        yield offset, length
        offset += length
    if offset != len(data):
        raise ValueError(f"{len(data) - offset} stray bytes at the end")


def rename_gds(data, pattern, renames, counts):
    # Only the ASCII records hold names; each is padded to an even length again
    pieces = []
    for offset, length in gds_records(data):
        if data[offset + 3] != GDS_ASCII:
            pieces.append(data[offset : offset + length])
            continue
        text = data[offset + 4 : offset + length].rstrip(b"\0")
        renamed = rename_text(text, pattern, renames, counts)
        if renamed == text:
            pieces.append(data[offset : offset + length])
            continue
        if len(renamed) % 2:
            renamed += b"\0"
        if len(renamed) + 4 > GDS_LONGEST:
            raise ValueError(f"record at byte {offset} too long once renamed")
        pieces.append(struct.pack(">H", len(renamed) + 4) + data[offset + 2 : offset + 4] + renamed)
    return b"".join(pieces)


def rename_file(source, target, renames):
    counts = {}
    if not renames:
        shutil.copyfile(source, target)
        return counts
    with open(source, "rb") as stream:
        data = stream.read()
    pattern = name_pattern(renames)
    if source.endswith(".gds"):
        data = rename_gds(data, pattern, renames, counts)
    else:
        data = rename_text(data, pattern, renames, counts)
    with open(target + ".part", "wb") as stream:
        stream.write(data)
    os.replace(target + ".part", target)
    return counts


def renamed_name(name, renames):
    if not renames:
        return name
    return rename_text(name.encode(), name_pattern(renames), renames, {}).decode()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(folder):
    rows = {}
    path = os.path.join(folder, RECORD)
    if os.path.isfile(path):
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                name, digest, count = line.rstrip("\n").split("\t")
                rows[name] = (digest, int(count))
    return rows


def write_record(folder, rows):
    with open(os.path.join(folder, RECORD), "w") as stream:
        stream.write("# file\tsha256 before renaming\tnames renamed\n")
        for name in sorted(rows):
            digest, count = rows[name]
            stream.write(f"{name}\t{digest}\t{count}\n")


def times(count):
    return "once" if count == 1 else f"{count} times"


def describe(counts):
    if not counts:
        return "no names renamed"
    return ", ".join(f"{old} {times(count)}" for old, count in sorted(counts.items()))


def copy(arguments):
    renames = parse_renames(arguments.rename)
    *sources, target = arguments.paths
    into = os.path.isdir(target)
    if not sources or (len(sources) > 1 and not into):
        sys.exit("rename-handoff: give one source and a file, or sources and a folder")
    folder = target if into else os.path.dirname(target) or "."
    record = read_record(folder) if arguments.record else {}
    for source in sources:
        path = os.path.join(target, renamed_name(os.path.basename(source), renames)) if into else target
        if arguments.record:
            before = sha256(source)
        counts = rename_file(source, path, renames)
        if arguments.record:
            record[os.path.basename(path)] = (before, sum(counts.values()))
        if renames:
            print(f"rename-handoff: {os.path.basename(path)} from {source}: {describe(counts)}")
    if arguments.record:
        write_record(folder, record)


def find_names(path, pattern):
    # Yield each name found, with its line or GDS record number
    with open(path, "rb") as stream:
        data = stream.read()
    if path.endswith(".gds"):
        for number, (offset, length) in enumerate(gds_records(data)):
            if data[offset + 3] == GDS_ASCII:
                for match in pattern.finditer(data[offset + 4 : offset + length]):
                    yield match.group(1).decode(), f"record {number}"
        return
    for number, line in enumerate(data.split(b"\n"), 1):
        for match in pattern.finditer(line):
            yield match.group(1).decode(), f"line {number}"


def check(arguments):
    prefix = arguments.prefix
    if not arguments.paths:
        print(f"{prefix}: FAIL: no files to check for names")
        sys.exit(1)
    pattern = name_pattern(arguments.absent)
    problems = 0
    for path in arguments.paths:
        found = {}
        try:
            for name, where in find_names(path, pattern):
                count, first = found.get(name, (0, where))
                found[name] = (count + 1, first)
        except (OSError, ValueError) as error:
            print(f"{prefix}: FAIL: {os.path.basename(path)} cannot be read for names: {error}")
            problems += 1
            continue
        for name, (count, first) in sorted(found.items()):
            print(f"{prefix}: FAIL: {os.path.basename(path)} holds {name} {times(count)}, first at {first}")
            problems += 1
    if problems:
        sys.exit(1)
    print(f"{prefix}: no {' or '.join(arguments.absent)} in {len(arguments.paths)} files")


def main():
    parser = argparse.ArgumentParser(description="Rename the RTL's module names in hand-off files, or check that none is left")
    commands = parser.add_subparsers(dest="command", required=True)
    copier = commands.add_parser("copy", help="copy files with their names renamed, like cp")
    copier.add_argument("--rename", action="append", default=[], metavar="OLD=NEW")
    copier.add_argument("--record", action="store_true", help=f"keep each source's sum in the target folder's {RECORD}")
    copier.add_argument("paths", nargs="+", metavar="SOURCE... TARGET")
    checker = commands.add_parser("check", help="fail on any file that holds one of the names")
    checker.add_argument("--absent", action="append", required=True, metavar="NAME")
    checker.add_argument("--prefix", default="rename-handoff")
    checker.add_argument("paths", nargs="*")
    arguments = parser.parse_args()
    try:
        {"copy": copy, "check": check}[arguments.command](arguments)
    except ValueError as error:
        sys.exit(f"rename-handoff: {error}")


if __name__ == "__main__":
    main()
