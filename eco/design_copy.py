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
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(root, paths):
        return [f"{root.rstrip('/')}/{path}" for path in paths]

    for entry in args.add_file:
        new, before = entry.split(":")
        design["files"].insert(design["files"].index(before), new)

    design["files"] = moved(args.rtl_root, design["files"])
    design["inc"] = moved(args.rtl_root, design["inc"])
    design["bench"]["files"] = moved(args.bench_root, design["bench"]["files"])
    design["bench"]["inc"] = moved(args.bench_root, design["bench"]["inc"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
