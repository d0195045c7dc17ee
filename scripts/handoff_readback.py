#!/usr/bin/env python3
# Hand-off read-back against sign-off

import argparse
import hashlib
import json
import os
import re
import sys

from rename_handoff import parse_renames, read_record, renamed_name

PREFIX = "handoff-readback"


def fail(message):
    print(f"{PREFIX}: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    if not os.path.isfile(path):
        fail(f"the sign-off report {path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        fail(f"{path} has no slack items")
    slacks = {}
    for item in items:
        match = re.match(r"\s*([-+0-9.eE]+) ns", item.get("text", ""))
        if match:
            slacks[item["name"]] = (float(match.group(1)) * 1000.0, item["text"].split(", ", 1)[-1])
    return report, slacks


def read_sessions(paths):
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing; its session did not finish")
        with open(path) as stream:
            for line in stream:
                name, slack, start, end = line.rstrip("\n").split("\t")
                found[name] = (float(slack), f"{start} to {end}")
    return found


def check_views(report, folder, renames):
    # Sign-off must have timed the block with the very views of the set. A
    # renamed view is matched by the sum it had before renaming.
    problems = []
    checked = 0
    record = read_record(folder)
    for key, digest in report.get("inputs", {}).items():
        name = os.path.basename(key)
        set_name = renamed_name(name, renames)
        path = os.path.join(folder, set_name)
        if not name.endswith(".lib") or not os.path.isfile(path):
            continue
        checked += 1
        if set_name == name:
            same = sha256(path) == digest
            print(f"{PREFIX}: {name} {'is' if same else 'is not'} the view that sign-off read ({key})")
        else:
            same = set_name in record and record[set_name][0] == digest
            print(f"{PREFIX}: {set_name} {'was' if same else 'was not'} renamed from the view that sign-off read ({key})")
        if not same:
            problems.append(set_name)
    return checked, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the read-back slack with the sign-off report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--set", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--expect", type=int, required=True, help="number of items the sessions must give")
    parser.add_argument("--table")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="a name that the set renamed from the one that sign-off read")
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    report, signoff = read_report(arguments.report)
    found = read_sessions(arguments.sessions)
    views_checked, other_views = check_views(report, arguments.set, parse_renames(arguments.rename))

    rows = []
    failures = []
    for name, (slack, path) in found.items():
        if name not in signoff:
            failures.append(f"{name} is not in {arguments.report}")
            rows.append((name, f"{slack:+.2f}", "-", "-", "no item"))
            continue
        reference = signoff[name][0]
        difference = slack - reference
        verdict = "ok" if abs(difference) <= arguments.limit else "over"
        if verdict == "over":
            failures.append(f"{name} differs by {difference:+.2f} ps")
        rows.append((name, f"{slack:+.2f}", f"{reference:+.2f}", f"{difference:+.2f}", verdict))
    if len(found) != arguments.expect:
        failures.append(f"the sessions gave {len(found)} items, expected {arguments.expect}")
    if other_views:
        failures.append(f"sign-off read other views than {', '.join(other_views)}")
    if not views_checked:
        failures.append(f"sign-off read none of the Liberty views in {arguments.set}")

    header = ("item", "read-back ps", "sign-off ps", "difference ps", "")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    for line in lines:
        print(f"{PREFIX}: {line}")
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")
            for name, (slack, path) in found.items():
                stream.write(f"{name}: read-back {path}\n")
                if name in signoff:
                    stream.write(f"{name}: sign-off  {signoff[name][1]}\n")

    for failure in failures:
        print(f"{PREFIX}: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"{PREFIX}: PASS, {len(rows)} items within {arguments.limit:g} ps of {arguments.report}")


if __name__ == "__main__":
    main()
