#!/usr/bin/env python3
# Tile port slack comparison

import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            pin, _, slack = fields
            if pin in slacks:
                raise ValueError(f"{path}:{number}: {pin} listed twice")
            slacks[pin] = None if slack == "-" else float(slack)
    if not slacks:
        raise ValueError(f"{path}: no tile pins")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("CORNER", "CHECK", "MODEL", "FLAT"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    summary = []
    for corner, check, model_path, flat_path in args.pair:
        try:
            model = read_slacks(model_path)
            flat = read_slacks(flat_path)
        except (OSError, ValueError) as error:
            print(f"flat-timing: FAIL: {error}")
            return 1

        compared = 0
        untimed = 0
        worst = (0.0, "")
        over = 0
        for pin in sorted(set(model) | set(flat)):
            model_slack = model.get(pin)
            flat_slack = flat.get(pin)
            if pin not in model or pin not in flat:
                failures.append((math.inf, f"{pin} {check} at {corner}: listed by one run only"))
                continue
            if model_slack is None and flat_slack is None:
                untimed += 1
                rows.append((pin, corner, check, "-", "-", "-"))
                continue
            if model_slack is None or flat_slack is None:
                failures.append((math.inf, f"{pin} {check} at {corner}: model {fmt(model_slack)}, flat {fmt(flat_slack)}"))
                rows.append((pin, corner, check, fmt(model_slack), fmt(flat_slack), "one run only"))
                continue
            compared += 1
            difference = flat_slack - model_slack
            if abs(difference) > abs(worst[0]):
                worst = (difference, pin)
            if abs(difference) > args.limit:
                over += 1
                failures.append((abs(difference), f"{pin} {check} at {corner}: model {model_slack:.2f} ps, "
                                 f"flat {flat_slack:.2f} ps, difference {difference:+.2f} ps"))
            rows.append((pin, corner, check, fmt(model_slack), fmt(flat_slack), f"{difference:+.2f}"))

        if compared == 0:
            failures.append((math.inf, f"{check} at {corner}: no tile pin has a timed path"))
        line = (f"flat-timing: {corner} {check}: {compared} pins compared, {untimed} without a path in both runs, "
                f"worst difference {worst[0]:+.2f} ps at {worst[1] or '-'}, {over} over {args.limit:g} ps")
        print(line)
        summary.append(line)

    with open(args.report, "w") as report:
        for line in summary:
            report.write(line + "\n")
        report.write("\n")
        report.write(f"{'pin':<60} {'corner':<6} {'check':<6} {'model_ps':>10} {'flat_ps':>10} {'difference_ps':>14}\n")
        for row in rows:
            report.write(f"{row[0]:<60} {row[1]:<6} {row[2]:<6} {row[3]:>10} {row[4]:>10} {row[5]:>14}\n")

    if failures:
        # List the worst first
        failures.sort(key=lambda failure: -failure[0])
        shown = 20
        for _, text in failures[:shown]:
            print(f"flat-timing: {text}")
        if len(failures) > shown:
            print(f"flat-timing: ... and {len(failures) - shown} more in {args.report}")
        print(f"flat-timing: FAIL: {len(failures)} pin checks differ by more than {args.limit:g} ps or have a number in one run only")
        return 1
    print(f"flat-timing: PASS: every tile pin within {args.limit:g} ps")
    return 0


def fmt(slack):
    return "-" if slack is None or math.isnan(slack) else f"{slack:.2f}"


if __name__ == "__main__":
    sys.exit(main())
