#!/usr/bin/env python3
import argparse
import re
import sys


def read_edits(path):
    edits = []
    with open(path) as description:
        for line in description:
            words = line.split("#")[0].split()
            if words:
                edits.append(words)
    return edits


def escaped(name):
    return re.escape(name if name.startswith("\\") else "\\" + name)


# VERILOG

def instance_span(text, name):
    """Start and end of the statement that instantiates name, as write_verilog lays it out."""
    pattern = re.compile(r"^ \S+ (?:" + escaped(name) + r"|" + re.escape(name) + r")\s+\(", re.MULTILINE)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"edit: {len(found)} instances named {name}")
    start = found[0].start()
    return start, text.index(");", start) + 2


def pin_net(statement, pin):
    match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"edit: no pin {pin} in {statement.split('(')[0].strip()}")
    return match


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    match = pin_net(statement, pin)
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    return pin_net(text[start:end], pin).group(1)


def edit_verilog(text, edit):
    kind = edit[0]
    if kind == "swap":
        pin, first, second = edit[1:4]
        first_net = get_pin(text, first, pin)
        second_net = get_pin(text, second, pin)
        text = set_pin(text, first, pin, second_net)
        return set_pin(text, second, pin, first_net)
    if kind == "open":
        pin, name = edit[1:3]
        wire = "edit_open_net"
        text = set_pin(text, name, pin, wire)
        return re.sub(r"^(\s*wire\s)", f" wire {wire};\n\\1", text, count=1, flags=re.MULTILINE)
    if kind == "master":
        name, master = edit[1:3]
        start, end = instance_span(text, name)
        statement = re.sub(r"^ \S+", " " + master, text[start:end], count=1)
        return text[:start] + statement + text[end:]
    raise SystemExit(f"edit: unknown edit {kind}")


# DEF

def edit_def(text, edit):
    kind = edit[0]
    lines = text.split("\n")
    header = next((index for index, line in enumerate(lines) if line.split()[:1] == ["COMPONENTS"]), None)
    if header is None:
        raise SystemExit("edit: the DEF has no COMPONENTS section")
    if kind == "add":
        name, master = edit[1:3]
        count = int(lines[header].split()[1])
        lines[header] = f"COMPONENTS {count + 1} ;"
        lines.insert(header + 1, f"    - {name} {master} + PLACED ( 0 0 ) N ;")
        return "\n".join(lines)
    if kind == "master":
        name, master = edit[1:3]
        for index in range(header + 1, len(lines)):
            words = lines[index].split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") == name.lstrip("\\"):
                lines[index] = lines[index].replace(f" {words[2]}", f" {master}", 1)
                return "\n".join(lines)
        raise SystemExit(f"edit: no component named {name}")
    raise SystemExit(f"edit: a DEF takes add and master edits, not {kind}")


def main():
    parser = argparse.ArgumentParser(description="Edits a copy of a netlist or a DEF into a bad input")
    parser.add_argument("--edits", required=True, help="one edit a line: swap PIN A B, open PIN A, master A CELL, add A CELL")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.input) as source:
        text = source.read()
    is_def = args.input.endswith(".def")
    for edit in read_edits(args.edits):
        text = edit_def(text, edit) if is_def else edit_verilog(text, edit)
        print("edit: " + " ".join(edit))
    with open(args.output, "w") as result:
        result.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
