#!/usr/bin/env python3
"""Write an SDC with every file that it sources from its own folder inlined, at any depth.

A line 'set constraints ...' is dropped, and a line 'source $constraints/NAME' is replaced by the lines of
NAME from the same folder, inlined in turn. Other lines, other sources among them, are kept as they are.
"""

import pathlib
import re
import sys

SOURCE = re.compile(r"^source \$constraints/(\S+)\s*$")


def flatten(path, depth=0):
    if depth > 8:
        raise SystemExit(f"flatten_sdc: sources nest deeper than 8 at {path}")
    lines = []
    for line in path.read_text().splitlines(keepends=True):
        if line.startswith("set constraints "):
            continue
        match = SOURCE.match(line)
        if match:
            lines.extend(flatten(path.parent / match.group(1), depth + 1))
        else:
            lines.append(line)
    return lines


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: flatten_sdc.py FILE.sdc ...")
    for name in sys.argv[1:]:
        sys.stdout.write("".join(flatten(pathlib.Path(name))))


if __name__ == "__main__":
    main()
