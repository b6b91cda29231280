#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict

CLOCKS = ("core_clk", "export_clk")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def spread(values):
    return (min(values), max(values), max(values) - min(values)) if values else None


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and clock slew from the clock tree tables")
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    arrivals = defaultdict(list)              # (corner, mode, clock, kind) -> arrivals in ps
    slews = defaultdict(list)                 # (corner, mode, clock) -> (slew, limit, pin)
    problems = []
    for path in args.tables:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 9:
                    problems.append(f"{path}: unreadable row {line.strip()}")
                    continue
                corner, mode, clock, kind, pin, master, arrival, slew, limit = fields
                if clock == "none":
                    problems.append(f"{corner} {mode}: {pin} ({master}) has no clock")
                    continue
                if kind != "tree":
                    value = number(arrival)
                    if value is None:
                        problems.append(f"{corner} {mode}: {pin} has no clock arrival")
                    else:
                        arrivals[(corner, mode, clock, kind)].append(value)
                slews[(corner, mode, clock)].append((slew if slew == "ideal" else number(slew), number(limit), pin))

    # INSERTION AND SKEW
    print("Insertion is the late arrival at each sink, with the derates of the constraints.")
    print(f"{'corner':<7}{'mode':<7}{'clock':<12}{'sinks':<10}{'count':>7}{'insertion ps':>17}{'skew ps':>9}"
          f"{'slew ps':>9}{'limit':>7}")
    worst = {}
    for corner in args.corners:
        for mode in args.modes:
            for clock in CLOCKS:
                pins = slews.get((corner, mode, clock), [])
                if not pins:
                    problems.append(f"{corner} {mode}: no pin of {clock}'s tree")
                    continue
                if all(slew == "ideal" for slew, limit, pin in pins):
                    pins = [(0.0, limit, pin) for slew, limit, pin in pins]
                    if any(limit is not None for slew, limit, pin in pins):
                        problems.append(f"{corner} {mode}: {clock} has a clock slew limit but no tree to measure")
                elif any(slew is None or slew == "ideal" for slew, limit, pin in pins):
                    problems.append(f"{corner} {mode}: a pin of {clock}'s tree has no slew")
                top_slew = max((slew for slew, limit, pin in pins if slew is not None), default=0.0)
                limits = {limit for slew, limit, pin in pins}
                limit = min((value for value in limits if value is not None), default=None)
                for kind in ("register", "macro"):
                    values = arrivals.get((corner, mode, clock, kind), [])
                    if not values:
                        if kind == "register":
                            problems.append(f"{corner} {mode}: {clock} reaches no register")
                        continue
                    low, high, skew = spread(values)
                    top_high, top_skew = worst.get((clock, kind), (0.0, 0.0))
                    worst[(clock, kind)] = (max(top_high, high), max(top_skew, skew))
                    print(f"{corner:<7}{mode:<7}{clock:<12}{kind + 's':<10}{len(values):>7}{low:>8.0f} to {high:<6.0f}"
                          f"{skew:>9.0f}{top_slew:>9.0f}{'' if limit is None else f'{limit:.0f}':>7}")
                for slew, pin_limit, pin in pins:
                    if pin_limit is not None and slew is not None and slew > pin_limit:
                        problems.append(f"{corner} {mode}: {pin} slew {slew:.0f} ps over {pin_limit:.0f}")

    # VERDICT
    figures = ", ".join(f"{clock} {kind}s up to {high:.0f} ps insertion and {skew:.0f} ps skew"
                        for (clock, kind), (high, skew) in sorted(worst.items()))
    limited = any(limit is not None for pins in slews.values() for slew, limit, pin in pins)
    slew_note = "clock slew limits held" if limited else "no clock slew limit set"
    pairs = len(args.corners) * len(args.modes)
    if any(slew == "ideal" for pins in slews.values() for slew, limit, pin in pins):
        slew_note += ", ideal clocks"
    for problem in problems[:10]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL clock tree: {len(problems)} problems over {pairs} corner and mode pairs, such as {problems[0]}")
        return 1
    print(f"PASS clock tree: {pairs} corner and mode pairs, {figures}, {slew_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
