#!/usr/bin/env python3
"""Counts the hold cells of a routed DEF by the pins that they reach.

Each hold cell (instance named hold<N>) is followed through its output net, and through any further hold
cells on the way, to the pins that it feeds: scan inputs (SI of a scan flop), flop data inputs (D), macro
inputs, other logic, or block ports. A cell that reaches two kinds of pin counts in both rows, so the rows
can add up to more than the total.
"""
import argparse
import re
import sys
from collections import Counter

HOLD_NAME = re.compile(r"(eco1_)?hold\d+$")  # the repair's hold cells, and those of the ECO stage
MACRO_MASTERS = re.compile(r"^(fakeregfile_|fakeram)")
FLOP_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
ROWS = [("scan inputs (SI)", "si"), ("flop data inputs (D)", "d"), ("macro inputs", "macro"),
        ("logic gates", "logic"), ("block ports", "port")]


def fail(message):
    print(f"FAIL hold cells: {message}")
    sys.exit(1)


def statements(path, section):
    """Yields the statements, split into words, of one DEF section."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if not inside:
                if tokens[0] == section:
                    inside = True
                continue
            if tokens[:2] == ["END", section]:
                return
            for token in tokens:
                if token == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(token)
    fail(f"{path} has no complete {section} section")


def read_def(path):
    masters = {}
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component statement: {' '.join(words[:6])}")
        masters[words[1]] = words[2]
    nets = {}
    for words in statements(path, "NETS"):
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net statement: {' '.join(words[:6])}")
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                fail(f"unparsed connection in net {words[1]}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
    return masters, nets


def count(path):
    masters, nets = read_def(path)
    if not masters or not nets:
        fail(f"{path} holds no components or no nets")
    output_net = {}
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if HOLD_NAME.match(inst):
                if pin == "Y":
                    output_net[inst] = net
                elif pin == "A":
                    input_net[inst] = net
    holds = [inst for inst in masters if HOLD_NAME.match(inst)]
    for inst in holds:
        if inst not in output_net or inst not in input_net:
            fail(f"hold cell {inst} ({masters[inst]}) lacks a connection on A or Y")
    kinds_of = {}

    def reached(inst, seen):
        if inst in kinds_of:
            return kinds_of[inst]
        if inst in seen:
            fail(f"hold cells form a loop at {inst}")
        seen.add(inst)
        kinds = set()
        for load, pin in nets[output_net[inst]]:
            if load == inst:
                continue
            if load == "PIN":
                kinds.add("port")
            elif HOLD_NAME.match(load):
                kinds |= reached(load, seen)
            elif load not in masters:
                fail(f"net {output_net[inst]} names {load}, which is not a component")
            elif MACRO_MASTERS.match(masters[load]):
                kinds.add("macro")
            elif FLOP_MASTERS.match(masters[load]) and pin == "SI":
                kinds.add("si")
            elif FLOP_MASTERS.match(masters[load]) and pin == "D":
                kinds.add("d")
            else:
                kinds.add("logic")
        if not kinds:
            fail(f"hold cell {inst} drives no load")
        kinds_of[inst] = kinds
        return kinds

    rows = Counter()
    masters_used = Counter()
    for inst in holds:
        masters_used[masters[inst]] += 1
        for kind in reached(inst, set()):
            rows[kind] += 1
    return len(holds), rows, masters_used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()
    total, rows, masters_used = count(arguments.def_file)
    print(f"hold cells of {arguments.def_file}")
    for label, key in ROWS:
        print(f"{label:<24} {rows[key]:>7,}")
    print(f"{'all hold cells':<24} {total:>7,}")
    for master, number in sorted(masters_used.items()):
        print(f"master {master:<28} {number:>7,}")


if __name__ == "__main__":
    main()
