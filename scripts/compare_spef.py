#!/usr/bin/env python3
# SPEF net capacitance comparison

import argparse
import gzip
import re
import sys
import time

CAP_SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{where}: not a number: {text}") from None


def read_unit(fields, where):
    if len(fields) != 3:
        raise SpefError(f"{where}: unreadable unit line")
    return number(fields[1], where), fields[2].upper()


# Read one SPEF into nets keyed by their unescaped names
def read_spef(path, progress):
    opener = gzip.open if path.endswith(".gz") else open
    started = time.monotonic()
    names = {}
    nets = {}
    units = {}
    net = None
    key = None
    section = None
    in_map = False
    try:
        stream = opener(path, "rt", errors="replace")
    except OSError as error:
        raise SpefError(f"{path}: cannot open: {error.strerror}") from None
    with stream:
        try:
            for line_number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                where = f"{path}:{line_number}"
                head = fields[0]

                # Body of a net
                if net is not None:
                    if head == "*END":
                        nets[key] = net
                        net = None
                        if progress and len(nets) % 20000 == 0:
                            print(f"  {len(nets)} nets", flush=True)
                        continue
                    if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                        section = head
                        if len(fields) != 1:
                            raise SpefError(f"{where}: unreadable line in *D_NET: {line.strip()}")
                        continue
                    if head.startswith("*") and section != "*CONN":
                        raise SpefError(f"{where}: unexpected {head} in *D_NET")
                    if section == "*CONN":
                        if head not in ("*P", "*I") or len(fields) < 3:
                            raise SpefError(f"{where}: unreadable connection: {line.strip()}")
                    elif section == "*CAP":
                        if len(fields) == 3:
                            net.ground += number(fields[2], where)
                        elif len(fields) == 4:
                            net.coupling += number(fields[3], where)
                        else:
                            raise SpefError(f"{where}: unreadable capacitance: {line.strip()}")
                    elif section == "*RES":
                        if len(fields) != 4:
                            raise SpefError(f"{where}: unreadable resistance: {line.strip()}")
                        net.resistance += number(fields[3], where)
                    elif section == "*INDUC":
                        if len(fields) != 4:
                            raise SpefError(f"{where}: unreadable inductance: {line.strip()}")
                    else:
                        raise SpefError(f"{where}: line before *CONN in *D_NET: {line.strip()}")
                    continue

                # Header, name map and net starts
                if head == "*NAME_MAP":
                    in_map = True
                    continue
                if in_map and head.startswith("*") and head[1:].isdigit():
                    if len(fields) != 2:
                        raise SpefError(f"{where}: unreadable name map entry: {line.strip()}")
                    names[head] = fields[1]
                    continue
                in_map = False
                if head in ("*C_UNIT", "*R_UNIT"):
                    units[head] = read_unit(fields, where)
                elif head == "*D_NET":
                    if len(fields) != 3:
                        raise SpefError(f"{where}: unreadable *D_NET line: {line.strip()}")
                    name = names.get(fields[1], fields[1])
                    if name.startswith("*") and name[1:].isdigit():
                        raise SpefError(f"{where}: {name} is not in the name map")
                    key = name.replace("\\", "")
                    if key in nets:
                        raise SpefError(f"{where}: net {name} appears twice")
                    net = Net(number(fields[2], where))
                    section = None
                elif head == "*R_NET":
                    raise SpefError(f"{where}: reduced nets (*R_NET) are not read")
        except UnicodeDecodeError as error:
            raise SpefError(f"{path}: unreadable: {error}") from None
        except (OSError, EOFError) as error:
            raise SpefError(f"{path}: unreadable: {error}") from None
    if net is not None:
        raise SpefError(f"{path}: ends inside the *D_NET of {key}")
    for unit in ("*C_UNIT", "*R_UNIT"):
        if unit not in units:
            raise SpefError(f"{path}: no {unit} line")
    if progress:
        print(f"  {len(nets)} nets, C_UNIT {units['*C_UNIT'][0]:g} {units['*C_UNIT'][1]},"
              f" R_UNIT {units['*R_UNIT'][0]:g} {units['*R_UNIT'][1]},"
              f" {time.monotonic() - started:.1f} s", flush=True)
    return nets, units


# Factors that bring the second file's units to the first's
def unit_factors(first, second, paths):
    factors = []
    for unit, scales in (("*C_UNIT", CAP_SCALE), ("*R_UNIT", RES_SCALE)):
        (value_a, name_a), (value_b, name_b) = first[unit], second[unit]
        if name_a == name_b:
            factors.append(value_b / value_a)
        elif name_a in scales and name_b in scales:
            factors.append(value_b * scales[name_b] / (value_a * scales[name_a]))
        else:
            raise SpefError(f"{unit[1:]} {value_a:g} {name_a} of {paths[0]} and "
                            f"{value_b:g} {name_b} of {paths[1]} cannot be converted")
    return factors


def percentile(ordered, share):
    if not ordered:
        return float("nan")
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio(a, b):
    return a / b if b else float("nan")


def short(name, width=64):
    return name if len(name) <= width else "..." + name[-(width - 3):]


# Print the figures of one group of common nets
def summarize(title, keys, first, second, tolerance):
    sum_a = sum(first[key].total for key in keys)
    sum_b = sum(second[key].total for key in keys)
    ratios = sorted(first[key].total / second[key].total for key in keys if second[key].total > 0)
    within = sum(1 for value in ratios if abs(value - 1.0) <= tolerance)
    share = 100.0 * within / len(ratios) if ratios else float("nan")
    print(f"{title:<8} nets {len(keys):>7}  sum {sum_a:11.4f} / {sum_b:11.4f}  ratio {ratio(sum_a, sum_b):.4f}"
          f"  median {percentile(ratios, 0.5):.4f}  p5 {percentile(ratios, 0.05):.4f}"
          f"  p95 {percentile(ratios, 0.95):.4f}  within {100 * tolerance:g}% {share:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Compare the net capacitance of two SPEF files.")
    parser.add_argument("test", help="SPEF under test (ratios are test / reference)")
    parser.add_argument("reference", help="reference SPEF")
    parser.add_argument("--clock-nets", metavar="FILE", help="file of clock net names, one a line")
    parser.add_argument("--clock-pattern", default=r"clk|clock",
                        help="regular expression for clock net names without --clock-nets (default clk|clock)")
    parser.add_argument("--tolerance", type=float, default=3.0, help="per-net agreement in percent (default 3)")
    parser.add_argument("--top", type=int, default=10, help="nets listed by absolute difference (default 10)")
    parser.add_argument("--quiet", action="store_true", help="no progress lines")
    options = parser.parse_args()
    paths = (options.test, options.reference)

    try:
        if options.clock_nets:
            try:
                with open(options.clock_nets) as listing:
                    clock_names = {line.strip().replace("\\", "") for line in listing if line.strip()}
            except OSError as error:
                raise SpefError(f"{options.clock_nets}: cannot open: {error.strerror}") from None
            is_clock = clock_names.__contains__
        else:
            pattern = re.compile(options.clock_pattern, re.IGNORECASE)
            is_clock = lambda name: pattern.search(name) is not None

        # Read both files
        parts = []
        for path in paths:
            if not options.quiet:
                print(f"compare_spef: reading {path}", flush=True)
            parts.append(read_spef(path, not options.quiet))
        (first, units_a), (second, units_b) = parts
        cap_factor, res_factor = unit_factors(units_a, units_b, paths)
        if cap_factor != 1.0 or res_factor != 1.0:
            for net in second.values():
                net.total *= cap_factor
                net.ground *= cap_factor
                net.coupling *= cap_factor
                net.resistance *= res_factor
        common = sorted(first.keys() & second.keys())
        if not common:
            raise SpefError("the two files have no net in common")
    except SpefError as error:
        print(f"compare_spef: error: {error}", file=sys.stderr)
        return 2

    # Net counts and units
    cap_unit = " ".join(f"{part:g}" if isinstance(part, float) else part for part in units_a["*C_UNIT"])
    res_unit = " ".join(f"{part:g}" if isinstance(part, float) else part for part in units_a["*R_UNIT"])
    print(f"test      {options.test}")
    print(f"reference {options.reference}")
    print(f"nets: common {len(common)}, test only {len(first.keys() - second.keys())},"
          f" reference only {len(second.keys() - first.keys())}; capacitance in {cap_unit}, resistance in {res_unit}")

    # Totals by part
    for label, field in (("ground", "ground"), ("coupling", "coupling"), ("resistance", "resistance")):
        sum_a = sum(getattr(first[key], field) for key in common)
        sum_b = sum(getattr(second[key], field) for key in common)
        print(f"{label:<10} sum {sum_a:14.4f} / {sum_b:14.4f}  ratio {ratio(sum_a, sum_b):.4f}")
    for label, nets in (("test", first), ("reference", second)):
        summed = sum(1 for key in common
                     if abs(nets[key].ground + nets[key].coupling - nets[key].total) <= 1e-3 * max(nets[key].total, 1e-12))
        print(f"{label}: total is ground + coupling on {100.0 * summed / len(common):.1f}% of common nets")
    res_ratios = sorted(first[key].resistance / second[key].resistance for key in common if second[key].resistance > 0)
    res_within = sum(1 for value in res_ratios if abs(value - 1.0) <= options.tolerance / 100)
    if res_ratios:
        print(f"resistance per net: median {percentile(res_ratios, 0.5):.4f}  p5 {percentile(res_ratios, 0.05):.4f}"
              f"  p95 {percentile(res_ratios, 0.95):.4f}  within {options.tolerance:g}%"
              f" {100.0 * res_within / len(res_ratios):.1f}%")

    # Total capacitance, all nets and by kind
    print("total capacitance, test / reference:")
    tolerance = options.tolerance / 100
    clocks = [key for key in common if is_clock(key)]
    signals = [key for key in common if not is_clock(key)]
    summarize("all", common, first, second, tolerance)
    summarize("clock", clocks, first, second, tolerance)
    summarize("signal", signals, first, second, tolerance)

    # Largest differences
    worst = sorted((key for key in common if first[key].total != second[key].total),
                   key=lambda key: abs(first[key].total - second[key].total), reverse=True)
    print(f"largest differences ({cap_unit}; test, reference, difference, ratio):" if worst else "largest differences: none")
    for key in worst[:options.top]:
        a, b = first[key].total, second[key].total
        print(f"  {short(key):<64} {a:10.5f} {b:10.5f} {a - b:+10.5f} {ratio(a, b):7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
