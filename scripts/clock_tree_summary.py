#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict

CLOCKS = ("core_clk", "export_clk")
KINDS = {"register": "registers", "macro": "macros", "tree": "tree pins"}


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def read_tables(paths, problems):
    pins = defaultdict(list)                  # (corner, mode, clock) -> (kind, pin, arrival, slew, limit)
    for path in paths:
        try:
            table = open(path)
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        with table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 9:
                    problems.append(f"{path}: unreadable row {line.strip()}")
                    continue
                corner, mode, clock, kind, pin, master, arrival, slew, limit = fields
                if clock == "none":
                    problems.append(f"{corner} {mode}: {pin} ({master}) has no clock")
                    continue
                if kind != "tree" and number(arrival) is None:
                    problems.append(f"{corner} {mode}: {pin} has no clock arrival")
                    continue
                ideal = slew == "ideal"
                if not ideal and number(slew) is None:
                    problems.append(f"{corner} {mode}: {pin} has no slew")
                    continue
                pins[(corner, mode, clock)].append(
                    (kind, pin, number(arrival), "ideal" if ideal else number(slew), number(limit)))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and clock slew from the clock tree tables")
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    problems = []
    pins = read_tables(args.tables, problems)
    ideal = any(slew == "ideal" for rows in pins.values() for kind, pin, arrival, slew, limit in rows)
    limited = any(limit is not None for rows in pins.values() for kind, pin, arrival, slew, limit in rows)

    # INSERTION, SKEW AND SLEW
    print("Insertion is the late arrival at each sink, with the derates of the constraints.")
    print(f"{'corner':<7}{'mode':<7}{'clock':<12}{'pins':<10}{'count':>7}{'insertion ps':>17}{'skew ps':>9}"
          f"{'slew ps':>9}{'limit':>7}")
    worst = {}
    for corner in args.corners:
        for mode in args.modes:
            for clock in CLOCKS:
                rows = pins.get((corner, mode, clock), [])
                if not any(kind == "register" for kind, pin, arrival, slew, limit in rows):
                    problems.append(f"{corner} {mode}: {clock} reaches no register")
                    continue
                for kind in KINDS:
                    group = [row for row in rows if row[0] == kind]
                    if not group:
                        continue
                    slews = [0.0 if slew == "ideal" else slew for kind, pin, arrival, slew, limit in group]
                    limits = [limit for kind, pin, arrival, slew, limit in group if limit is not None]
                    limit_text = f"{min(limits):.0f}" if limits else ""
                    if kind == "tree":
                        insertion = skew_text = ""
                    else:
                        arrivals = [arrival for kind, pin, arrival, slew, limit in group]
                        low, high = min(arrivals), max(arrivals)
                        insertion = f"{low:.0f} to {high:.0f}"
                        skew_text = f"{high - low:.0f}"
                        top_high, top_skew = worst.get((clock, kind), (0.0, 0.0))
                        worst[(clock, kind)] = (max(top_high, high), max(top_skew, high - low))
                    print(f"{corner:<7}{mode:<7}{clock:<12}{KINDS[kind]:<10}{len(group):>7}{insertion:>17}"
                          f"{skew_text:>9}{max(slews):>9.0f}{limit_text:>7}")
                    for row_kind, pin, arrival, slew, limit in group:
                        if limit is None:
                            continue
                        if slew == "ideal":
                            problems.append(f"{corner} {mode}: {clock} has a clock slew limit but no tree to measure")
                            break
                        if slew > limit:
                            problems.append(f"{corner} {mode}: {pin} slew {slew:.0f} ps over {limit:.0f}")

    # VERDICT
    figures = ", ".join(f"{clock} {kind}s up to {high:.0f} ps insertion and {skew:.0f} ps skew"
                        for (clock, kind), (high, skew) in sorted(worst.items()))
    notes = ("clock slew limits held" if limited else "no clock slew limit set") + (", ideal clocks" if ideal else "")
    pairs = len(args.corners) * len(args.modes)
    for problem in problems[:10]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL clock tree: {len(problems)} problems over {pairs} corner and mode pairs, such as {problems[0]}")
        return 1
    print(f"PASS clock tree: {pairs} corner and mode pairs, {figures}, {notes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
