#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PERCENT = 28.0             # the specification's, of all instances but fill, tap and decap
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")


def read_components(path):
    masters = {}
    section = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not section:
                section = words[0] == "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return masters
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] == "-" and len(statement) > 2:
                    masters[statement[1]] = statement[2]
                statement = []
    raise SystemExit(f"FAIL cell audit: {path} has no complete COMPONENTS section")


def read_macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    names.add(words[1])
    return names


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Cell audit of a layout against the approved list")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dont-use", required=True, help="cells that the approved list removes, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="every cell and macro that the layout may use")
    args = parser.parse_args()

    with open(args.dont_use) as listing:
        removed = {line.strip() for line in listing if line.strip()}
    if not removed:
        print(f"FAIL cell audit: {args.dont_use} is empty")
        return 1
    known = read_macro_names(args.lef)
    components = read_components(args.def_path)
    if not components:
        print(f"FAIL cell audit: {args.def_path} has no instances")
        return 1

    # SORT INSTANCES
    physical = Counter()
    flavours = Counter()
    macros = Counter()
    banned = Counter()
    unknown = Counter()
    for name, master in components.items():
        if master not in known:
            unknown[master] += 1
            continue
        if master in removed:
            banned[master] += 1
        if PHYSICAL_ONLY.match(master):
            physical[master] += 1
            continue
        match = KIT_CELL.match(master)
        if match:
            flavours[FLAVOURS[match.group(2)]] += 1
        else:
            macros[master] += 1

    # REPORT
    counted = sum(flavours.values()) + sum(macros.values())
    print(f"{'flavour':<10}{'instances':>10}{'share':>9}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<10}{flavours[flavour]:>10}{percent(flavours[flavour], counted):>8.1f}%")
    for master, count in sorted(macros.items()):
        print(f"{master:<24}{count:>4} macros")
    for master, count in sorted(physical.items()):
        print(f"{master:<24}{count:>6} apart (fill, tap or decap)")
    for master, count in sorted(banned.items()):
        print(f"banned    {master} x {count}")
    for master, count in sorted(unknown.items()):
        print(f"unknown   {master} x {count}")

    slvt = percent(flavours["SLVT"], counted)
    mix = ", ".join(f"{flavour} {percent(flavours[flavour], counted):.1f}%" for flavour in FLAVOURS.values()
                    if flavours[flavour])
    figures = (f"{counted} instances, {sum(banned.values())} off the approved list, {sum(unknown.values())} "
               f"outside the kit, SLVT {slvt:.1f}% (limit {SLVT_LIMIT_PERCENT:.0f}%), {mix}; "
               f"{sum(physical.values())} fill, tap and decap apart")
    if banned or unknown or slvt > SLVT_LIMIT_PERCENT:
        print(f"FAIL cell audit: {figures}")
        return 1
    print(f"PASS cell audit: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
