"""Write design.json for a patched copy of the sources, with its paths under the copy's folder."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl-root", required=True)
    parser.add_argument("--bench-root", required=True)
    parser.add_argument("--add-file", action="append", default=[], metavar="NEW:BEFORE",
                        help="a source file that the patch adds, listed ahead of an existing one")
    parser.add_argument("--period", action="append", default=[], metavar="PORT:NS",
                        help="a clock's period and target in ns, where the copy runs at another period")
    parser.add_argument("--flow-sdc", help="the functional constraints of the copy's flow, where they are its own")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(root, paths):
        return [f"{root.rstrip('/')}/{path}" for path in paths]

    for entry in args.add_file:
        new, before = entry.split(":")
        design["files"].insert(design["files"].index(before), new)

    for entry in args.period:
        port, period = entry.split(":")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise SystemExit(f"design_copy: no single clock on port {port}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

    if args.flow_sdc:
        design["flow"]["sdc"] = [args.flow_sdc]

    design["files"] = moved(args.rtl_root, design["files"])
    design["inc"] = moved(args.rtl_root, design["inc"])
    design["bench"]["files"] = moved(args.bench_root, design["bench"]["files"])
    design["bench"]["inc"] = moved(args.bench_root, design["bench"]["inc"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
