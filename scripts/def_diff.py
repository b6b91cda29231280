"""Compare two routed DEFs of one block: cells added, removed and moved, and the nets whose wiring changed."""

import argparse
import collections
import re

from hold_cells import statements


def components(path):
    cells = {}
    for words in statements(path, "COMPONENTS"):
        statement = " ".join(words)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], placed.groups()[1:] if placed else None)
    return cells


def nets(path):
    wiring = {}
    for words in statements(path, "NETS"):
        statement = " ".join(words)
        parts = re.split(r"\s\+\s", statement, maxsplit=1)
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])))
        wires = parts[1] if len(parts) > 1 else ""
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", wires))
        wiring[words[1]] = (pins, wires, layers)
    return wiring


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = collections.Counter()
    for name, (master, _) in final.items():
        if name not in start:
            added["fill" if is_fill(master) else master] += 1
    removed = collections.Counter()
    moved = 0
    resized = 0
    for name, (master, place) in start.items():
        if name not in final:
            removed["fill" if is_fill(master) else master] += 1
        elif final[name][1] != place:
            moved += 1
        elif final[name][0] != master:
            resized += 1

    print(f"cells added, fill apart: {sum(count for kind, count in added.items() if kind != 'fill')}")
    for master, count in sorted(added.items()):
        print(f"  added {master:32s} {count:6d}")
    print(f"cells removed, fill apart: {sum(count for kind, count in removed.items() if kind != 'fill')}")
    print(f"fill removed {removed['fill']}, fill added {added['fill']}")
    print(f"start cells moved {moved}, resized {resized}")

    start_nets = nets(args.start)
    final_nets = nets(args.final)
    changed_pins = 0
    rewired = 0
    per_layer = collections.Counter()
    for name, (pins, wires, layers) in final_nets.items():
        if name not in start_nets:
            for layer in layers:
                per_layer[layer] += 1
            continue
        old_pins, old_wires, old_layers = start_nets[name]
        if pins != old_pins:
            changed_pins += 1
        if wires != old_wires:
            rewired += 1
            for layer in layers | old_layers:
                per_layer[layer] += 1
    new_nets = len(set(final_nets) - set(start_nets))
    print(f"nets new {new_nets}, nets with changed pins {changed_pins}, nets of the start rewired {rewired}")
    for layer, count in sorted(per_layer.items()):
        print(f"  nets with wiring on {layer:4s} changed or new {count:6d}")


if __name__ == "__main__":
    main()
