#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    section = None
    nets = 0
    capacitances = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"scale_spef: {args.source}:{number}: unreadable *D_NET line")
                words[2] = repr(float(words[2]) * args.factor)
                line = " ".join(words) + "\n"
                section = None
                nets += 1
            elif words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"scale_spef: {args.source}:{number}: unreadable *CAP line")
                words[-1] = repr(float(words[-1]) * args.factor)
                line = " ".join(words) + "\n"
                capacitances += 1
            target.write(line)
    if not nets:
        sys.exit(f"scale_spef: {args.source} holds no net")
    print(f"scale_spef: {nets} nets and {capacitances} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
