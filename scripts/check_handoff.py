#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import Counter
from fnmatch import fnmatchcase

from check_floorplan import FLUSH_TOLERANCE, PIN_EDGES, union_area

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The kit's corners, as their libraries state them.
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
CLOCKS = {"core_clk", "export_clk"}

# Port budgets: mode, direction, ports, clock, largest delay in ps. The least delay is 0 in every case.
BUDGETS = [
    ("func", "input", r"desc_valid|desc_data\[\d+\]", "core_clk", 425.0),
    ("func", "input", r"tod_ns\[\d+\]", "core_clk", 470.0),
    ("func", "input", r"m_axis_tready", "export_clk", 1200.0),
    ("func", "output", r"m_axis_tvalid|m_axis_tdata\[\d+\]", "export_clk", 800.0),
    ("shift", "input", r"scan_in\[\d+\]", None, 4000.0),
    ("shift", "output", r"scan_out\[\d+\]", None, 4000.0),
]

PHYSICAL_MASTER = re.compile(r"(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\d+)_ASAP7_75t_(R|L|SL)")

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} handoff {item}: {detail}")


def run(item, check):
    try:
        passed, detail = check()
    except (OSError, ValueError, KeyError, IndexError, ImportError, RuntimeError) as error:
        passed, detail = False, f"could not be read ({error})"
    report(item, passed, detail)


def listed(names, most=6, separator=" "):
    names = sorted(names)
    shown = separator.join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def compare_ports(expected, found, what):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    turned = {name for name in set(expected) & set(found) if expected[name] != found[name]}
    if not (missing or extra or turned):
        return True, f"{len(found)} {what} equal the netlist's ports in name and direction"
    faults = []
    if missing:
        faults.append(f"missing {listed(missing)}")
    if extra:
        faults.append(f"not in the netlist {listed(extra)}")
    if turned:
        faults.append(f"other direction {listed(turned)}")
    return False, f"{what} differ from the netlist's ports: " + ", ".join(faults)


# VERILOG

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        raise ValueError(f"{path} does not hold exactly one module")
    ports = {}
    for direction, high, low, names in DECLARATION.findall(text):
        for name in (part.strip() for part in names.split(",")):
            if high:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            instances[name.lstrip("\\")] = master
    return ports, instances


# LEF

def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(rect)
                else:
                    raise ValueError(f"RECT outside a pin or obstruction: {line.strip()}")
            elif keyword == "END" and len(words) == 2 and section == "pin" and words[1] in macro["pins"]:
                section = None
    if macro["size"] is None:
        raise ValueError(f"{path} gives no SIZE")
    return macro


def read_layer_types(path):
    types = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"^LAYER (\S+)\s*$", line)
            if start:
                layer = start.group(1)
                continue
            kind = re.match(r"^\s+TYPE (\w+) ;", line)
            if kind and layer is not None:
                types[layer] = kind.group(1)
                layer = None
    if not types:
        raise ValueError(f"{path} defines no layers")
    return types


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# DEF

SPECIAL_VIA = re.compile(r"\( -?\d+ -?\d+ \) \w+\s*;?$")
SPECIAL_WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? "
                          r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*;?$")


def read_layer_wiring(path, layer):
    """Rectangles of the special wiring on one layer in um, and the count of signal wires on it."""
    units = None
    section = None
    straps = []
    signals = 0
    wire = re.compile(rf"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) {layer} ")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "NETS" and wire.search(line):
                signals += 1
            elif section == "SPECIALNETS" and wire.search(line):
                if SPECIAL_VIA.search(line):
                    continue
                match = SPECIAL_WIRE.search(line.strip())
                if match is None or units is None:
                    raise ValueError(f"unparsed special wire on {layer}: {line.strip()}")
                width, x1, y1, x2, y2 = match.groups()[1:]
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2
                left, right = sorted((int(x1), int(x2)))
                bottom, top = sorted((int(y1), int(y2)))
                if bottom == top:
                    bottom, top = bottom - half, top + half
                elif left == right:
                    left, right = left - half, right + half
                else:
                    raise ValueError(f"diagonal special wire on {layer}: {line.strip()}")
                straps.append(tuple(value / units for value in (left, bottom, right, top)))
    return straps, signals


def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} gives no DIEAREA")


def count_components(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                return int(line.split()[1])
    raise ValueError(f"{path} has no COMPONENTS section")


def edge_of(rect, size):
    width, height = size
    if rect[0] <= FLUSH_TOLERANCE:
        return "west"
    if rect[2] >= width - FLUSH_TOLERANCE:
        return "east"
    if rect[1] <= FLUSH_TOLERANCE:
        return "south"
    if rect[3] >= height - FLUSH_TOLERANCE:
        return "north"
    return "inside"


# LIBERTY

GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$")


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    stack = []
    library = {"name": None, "attributes": {}, "cells": {}}
    cell = None
    pin = None
    timing = None
    table = None
    for raw in text.split("\n"):
        line = raw.strip()
        if not line:
            continue
        group = GROUP.match(line)
        if group:
            kind, argument = group.groups()
            stack.append(kind)
            if kind == "library":
                library["name"] = argument
            elif kind == "cell":
                cell = {"pins": {}, "pg_pins": set(), "arcs": []}
                library["cells"][argument] = cell
            elif kind == "pg_pin":
                cell["pg_pins"].add(argument)
            elif kind == "bus":
                pin = {"name": argument, "bus": True, "direction": None}
            elif kind == "pin" and cell is not None:
                pin = {"name": argument, "bus": False, "direction": None, "clock": False,
                       "parent": pin if pin and pin["bus"] else None}
                cell["pins"][argument] = pin
            elif kind == "timing":
                timing = {"pin": pin["name"], "related": None, "type": None, "early": False, "rise": []}
                cell["arcs"].append(timing)
            elif kind == "cell_rise" and timing is not None:
                table = timing["rise"]
            continue
        if line.startswith("}"):
            if not stack:
                raise ValueError(f"{path} closes more groups than it opens")
            kind = stack.pop()
            if kind == "pin" and pin is not None:
                pin = pin["parent"]
            elif kind == "bus":
                pin = None
            elif kind == "timing":
                timing = None
            elif kind == "cell_rise":
                table = None
            elif kind == "cell":
                cell = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            name, value = attribute.groups()
            if len(stack) == 1:
                library["attributes"][name] = value
            elif timing is not None:
                if name == "related_pin":
                    timing["related"] = value
                elif name == "timing_type":
                    timing["type"] = value
                elif name == "sdf_cond":
                    timing["early"] = True
            elif pin is not None:
                if name == "direction":
                    pin["direction"] = value
                elif name == "clock":
                    pin["clock"] = value == "true"
            continue
        if table is not None:
            table.extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line))
    if stack:
        raise ValueError(f"{path} ends inside a {stack[-1]} group")
    for current in library["cells"].values():
        for entry in current["pins"].values():
            if entry["direction"] is None and entry["parent"] is not None:
                entry["direction"] = entry["parent"]["direction"]
    return library


CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.MULTILINE)


def liberty_cells(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(CELL.findall(handle.read()))
    return names


# SPEF

def read_spef_ports(path):
    design = None
    ports = {}
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                nets += 1
                break
            elif line.startswith("*"):
                if section == "ports":
                    section = None
                    continue
            elif section == "ports" and line.split():
                name, direction = line.split()[:2]
                ports[name] = direction
    return design, ports, nets


def net_totals(path):
    """Digest of every net's name and total capacitance."""
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*D_NET"):
                hasher.update(line)
    return hasher.hexdigest()


# SDC

DELAY = re.compile(r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) .*\[get_ports \{([^}]+)\}\]$")


def constraint_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of rmm against its final netlist")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the final DEF, for the die, the cell count and the M8 straps")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the layer types")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="resolved constraints, one file a mode, named rmm_MODE.sdc")
    parser.add_argument("--expanded", nargs="+", required=True, help="MODE_expanded.sdc: the committed constraints as read")
    parser.add_argument("--reread", nargs="+", required=True, help="MODE_reread.sdc: the resolved constraints as read")
    parser.add_argument("--cell-liberty", nargs="+", required=True,
                        help="the cell and macro libraries of one corner that the timing models were written from")
    parser.add_argument("--design", required=True,
                        help="design.json, for the clock periods and the file of the functional constraints")
    args = parser.parse_args()

    # VIEWS
    views = [args.gds, args.lef, args.netlist, args.physical_netlist] + args.liberty + args.spef + args.sdc
    absent = [path for path in views if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report("views", not absent, f"missing or empty: {' '.join(absent)}" if absent else f"{len(views)} views present")
    if absent:
        print(f"FAIL handoff: {results.count(False)} of {len(results)} items failed")
        return 1

    # NETLISTS
    ports, logical = read_verilog(args.netlist)
    physical_ports, physical = read_verilog(args.physical_netlist)

    def netlists():
        faults = []
        supplies = {name: "inout" for name in SUPPLIES}
        if physical_ports != {**ports, **supplies}:
            faults.append("the physical netlist's ports are not the netlist's and VDD and VSS")
        physical_in_logical = {name for name, master in logical.items() if PHYSICAL_MASTER.fullmatch(master)}
        if physical_in_logical:
            faults.append(f"physical-only cells in the netlist: {listed(physical_in_logical)}")
        lost = set(logical) - set(physical)
        if lost:
            faults.append(f"instances missing from the physical netlist: {listed(lost)}")
        changed = {name for name in set(logical) & set(physical) if logical[name] != physical[name]}
        if changed:
            faults.append(f"instances of other masters: {listed(changed)}")
        added = {name: physical[name] for name in set(physical) - set(logical)}
        logic_added = {name for name, master in added.items() if not PHYSICAL_MASTER.fullmatch(master)}
        if logic_added:
            faults.append(f"logic only in the physical netlist: {listed(logic_added)}")
        if not added:
            faults.append("the physical netlist adds no fill, tap or decap cell")
        components = count_components(args.def_file)
        if len(physical) != components:
            faults.append(f"the physical netlist has {len(physical)} instances and the DEF {components}")
        families = {}
        for master in added.values():
            family = re.sub(r"(xp5|x\d+|_WITH_FILLER)?_ASAP7_75t_\w+$", "", master)
            families[family] = families.get(family, 0) + 1
        detail = (f"{len(logical)} instances, and {len(physical)} with "
                  + ", ".join(f"{count} {family}" for family, count in sorted(families.items())))
        return not faults, "; ".join(faults) if faults else detail

    run("netlists", netlists)

    # The timing models see only masters that these libraries hold, and an instance of any other master
    # drops out of its paths without an error.
    def cell_models():
        known = liberty_cells(args.cell_liberty)
        missing = Counter(master for master in logical.values() if master not in known)
        if missing:
            return False, (f"{sum(missing.values())} instances of {len(missing)} masters without Liberty: "
                           f"{listed(missing)}")
        return True, f"{len(set(logical.values()))} masters of the netlist in {len(args.cell_liberty)} libraries"

    run("cell models", cell_models)

    # GDS
    def gds():
        import klayout.db

        layout = klayout.db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if [cell.name for cell in tops] != ["rmm"]:
            return False, f"top cells {' '.join(cell.name for cell in tops) or 'none'}, not rmm alone"
        box = tops[0].dbbox()
        die = read_die(args.def_file)
        extent = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > 1e-6 for a, b in zip(extent, (0.0, 0.0) + die)):
            return False, f"rmm spans {extent} um, the DEF's die 0 0 {die[0]} {die[1]} um"
        return True, f"top cell rmm spans the DEF's die, {die[0]} by {die[1]} um"

    run("GDS", gds)

    # LEF
    macro = read_lef(args.lef)
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    run("LEF pins", lambda: compare_ports(
        ports, {name: pin["direction"].lower() for name, pin in signal_pins.items()}, "LEF pins"))

    def lef_size():
        die = read_die(args.def_file)
        passed = all(abs(a - b) < 1e-6 for a, b in zip(macro["size"], die))
        return passed, f"SIZE {macro['size'][0]} by {macro['size'][1]} um against the DEF's die {die[0]} by {die[1]} um"

    run("LEF size", lef_size)

    def lef_supply():
        faults = []
        for name, use in SUPPLIES.items():
            pin = macro["pins"].get(name)
            if pin is None:
                faults.append(f"no pin {name}")
                continue
            if pin["use"] != use:
                faults.append(f"{name} is USE {pin['use']}")
            layers = {layer for layer, rect in pin["shapes"]}
            if not pin["shapes"] or layers != {SUPPLY_LAYER}:
                faults.append(f"{name} on {' '.join(sorted(layers)) or 'no layer'}")
        counts = ", ".join(f"{name} {len(macro['pins'].get(name, {'shapes': []})['shapes'])}" for name in SUPPLIES)
        return not faults, "; ".join(faults) if faults else f"straps on {SUPPLY_LAYER} only ({counts})"

    run("LEF supply", lef_supply)

    def lef_obstructions():
        width, height = macro["size"]
        shares = {}
        for layer in SIGNAL_LAYERS:
            rects = macro["obstructions"].get(layer, [])
            shares[layer] = union_area(rects) / (width * height) if rects else 0.0
        short = {layer: share for layer, share in shares.items() if share < 1.0 - 1e-9}
        faults = []
        if short:
            faults.append("not covered: " + ", ".join(f"{layer} {share:.1%}" for layer, share in short.items()))
        types = read_layer_types(args.tech_lef)
        foreign = {layer for layer in macro["obstructions"] if types.get(layer) != "ROUTING"}
        if foreign:
            named = ", ".join(f"{layer} ({types.get(layer, 'not in the kit')})" for layer in sorted(foreign))
            faults.append(f"obstructions on layers that are not for routing: {named}")
        if faults:
            return False, "; ".join(faults)
        others = sorted(set(macro["obstructions"]) - set(SIGNAL_LAYERS))
        return True, (f"{' '.join(SIGNAL_LAYERS)} blocked over the whole block; other layers blocked: "
                      f"{' '.join(others) or 'none'}; no layer other than a routing layer")

    run("LEF obstructions", lef_obstructions)

    # The chip joins the supply pins on M9. An M8 obstruction may lie under a pin only where the block's
    # own strap does.
    def lef_supply_access():
        pins = [rect for name in SUPPLIES for layer, rect in macro["pins"].get(name, {"shapes": []})["shapes"]
                if layer == SUPPLY_LAYER]
        if not pins:
            return False, f"no supply pin on {SUPPLY_LAYER}"
        straps, signals = read_layer_wiring(args.def_file, STRAP_LAYER)
        faults = []
        if not straps:
            faults.append(f"the DEF has no {STRAP_LAYER} straps")
        if signals:
            faults.append(f"the DEF has {signals} signal wires on {STRAP_LAYER}")
        covering = [rect for rect in macro["obstructions"].get(SUPPLY_LAYER, [])
                    if any(overlap(rect, pin) for pin in pins)]
        if covering:
            faults.append(f"{SUPPLY_LAYER} obstructions over supply pins: {len(covering)}")
        beyond = 0.0
        for rect in macro["obstructions"].get(STRAP_LAYER, []):
            for pin in pins:
                crossing = overlap(rect, pin)
                if crossing:
                    covered = [box for box in (overlap(crossing, strap) for strap in straps) if box]
                    beyond += area(crossing) - (union_area(covered) if covered else 0.0)
        if beyond > 1e-6:
            faults.append(f"{STRAP_LAYER} obstructions under supply pins beyond the block's straps, {beyond:.1f} um2")
        if faults:
            return False, "; ".join(faults)
        blocked = macro["obstructions"].get(STRAP_LAYER, [])
        share = union_area(blocked) / (macro["size"][0] * macro["size"][1]) if blocked else 0.0
        return True, (f"no {SUPPLY_LAYER} obstruction over the {len(pins)} supply pins; {STRAP_LAYER} blocked on "
                      f"{share:.1%} of the block, under the pins only on the block's {len(straps)} straps")

    run("LEF supply access", lef_supply_access)

    def lef_edges():
        faults = []
        sides = {}
        for name, pin in sorted(signal_pins.items()):
            base = name.split("[")[0]
            rule = next(((side, layers) for patterns, side, layers in PIN_EDGES
                         if any(fnmatchcase(base, pattern) for pattern in patterns)), None)
            if rule is None:
                faults.append(f"{name} has no side in the floorplan")
                continue
            side, layers = rule
            for layer, rect in pin["shapes"]:
                found = edge_of(rect, macro["size"])
                if found != side or layer not in layers:
                    faults.append(f"{name} on the {found} edge on {layer}")
            sides[side] = sides.get(side, 0) + 1
        if faults:
            return False, listed(faults, 4, "; ")
        return True, ", ".join(f"{count} pins {side}" for side, count in sides.items())

    run("LEF edges", lef_edges)

    # LIBERTY
    models = {}
    for path in args.liberty:
        library = read_liberty(path)
        corner = (library["name"] or "").rsplit("_", 1)[-1]
        models[corner] = library

        def liberty_pins(library=library, path=path):
            cell = library["cells"].get("rmm")
            if cell is None:
                return False, f"{path} has no cell rmm"
            found = {name: pin["direction"] for name, pin in cell["pins"].items() if not pin["bus"]}
            passed, detail = compare_ports(ports, found, "Liberty pins")
            faults = [] if passed else [detail]
            if cell["pg_pins"] != set(SUPPLIES):
                faults.append(f"supply pins {' '.join(sorted(cell['pg_pins'])) or 'none'}")
            flagged = {name for name, pin in cell["pins"].items() if pin.get("clock")}
            if flagged != CLOCKS:
                faults.append(f"clock pins {' '.join(sorted(flagged)) or 'none'}")
            related = {arc["related"] for arc in cell["arcs"] if arc["related"]}
            if not related or not related <= CLOCKS:
                faults.append(f"arcs related to {' '.join(sorted(related)) or 'nothing'}")
            return not faults, "; ".join(faults) if faults else f"{detail}, arcs from {' and '.join(sorted(related))}"

        run(f"Liberty {corner} pins", liberty_pins)

    def liberty_corners():
        faults = []
        if sorted(models) != sorted(CORNERS):
            return False, f"models for {' '.join(sorted(models))}, not {' '.join(CORNERS)}"
        output_delay = {}
        for corner, (voltage, temperature) in CORNERS.items():
            attributes = models[corner]["attributes"]
            stated = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
            if abs(stated[0] - voltage) > 1e-6 or abs(stated[1] - temperature) > 1e-6:
                faults.append(f"{corner} states {stated[0]} V and {stated[1]} C")
            arcs = [arc for arc in models[corner]["cells"]["rmm"]["arcs"]
                    if arc["type"] == "rising_edge" and not arc["early"] and arc["rise"]]
            if not arcs:
                faults.append(f"{corner} has no clock-to-output arc")
                continue
            output_delay[corner] = max(arc["rise"][0] for arc in arcs)
        if len(output_delay) == len(CORNERS) and not output_delay["FF"] < output_delay["TT"] < output_delay["SS"]:
            faults.append("clock to output does not rise from FF to TT to SS")
        delays = ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in output_delay.items())
        return not faults, "; ".join(faults) if faults else f"corner conditions as the kit's; slowest clock to output {delays}"

    run("Liberty corners", liberty_corners)

    # SPEF
    digests = {}
    for path in args.spef:
        def spef(path=path):
            design, found, nets = read_spef_ports(path)
            directions = {"I": "input", "O": "output", "B": "inout"}
            passed, detail = compare_ports(ports, {name: directions.get(value, value) for name, value in found.items()},
                                           "SPEF ports")
            faults = [] if passed else [detail]
            if design != "rmm":
                faults.append(f"design {design}")
            if nets == 0:
                faults.append("no D_NET")
            digests[path] = net_totals(path)
            return not faults, "; ".join(faults) if faults else detail

        run(f"SPEF {os.path.basename(path)}", spef)
    if len(digests) > 1:
        same = len(set(digests.values())) == 1
        print(f"note: the nets' total capacitances are {'equal' if same else 'not equal'} in "
              f"{' '.join(os.path.basename(path) for path in digests)}")

    # SDC
    for resolved in args.sdc:
        mode = re.sub(r"^rmm_|\.sdc$", "", os.path.basename(resolved))
        expanded = next((path for path in args.expanded if os.path.basename(path) == f"{mode}_expanded.sdc"), None)
        reread = next((path for path in args.reread if os.path.basename(path) == f"{mode}_reread.sdc"), None)

        def sdc(mode=mode, resolved=resolved, expanded=expanded, reread=reread):
            faults = []
            with open(resolved) as handle:
                text = handle.read()
            if re.search(r"^\s*source\s", text, re.MULTILINE) or "at_mean_arrival" in text:
                faults.append("still sources a file or calls the mean arrival")
            if expanded is None or reread is None:
                return False, f"no expanded or reread constraints for {mode}"
            committed = constraint_lines(expanded)
            again = constraint_lines(reread)
            if committed != again:
                only_committed = sum((Counter(committed) - Counter(again)).values())
                only_resolved = sum((Counter(again) - Counter(committed)).values())
                faults.append(f"{only_committed} constraint lines only from the committed files and "
                              f"{only_resolved} only from the resolved ones")
            delays = {}
            for line in again:
                match = DELAY.match(line)
                if match:
                    direction, value, clock, side, port = match.groups()
                    delays[(direction, side, port)] = (float(value), clock)
            for budget_mode, direction, pattern, clock, largest in BUDGETS:
                if budget_mode != mode:
                    continue
                for port in (name for name in ports if re.fullmatch(pattern, name)):
                    late = delays.get((direction, "max", port))
                    early = delays.get((direction, "min", port))
                    if late is None or early is None or late[0] != largest or early[0] != 0.0 or \
                            (clock and {late[1], early[1]} != {clock}):
                        faults.append(f"{port} {direction} delay {late} {early} against {largest} ps")
            if faults:
                return False, listed(faults, 3, "; ")
            return True, f"{len(again)} constraint lines as the committed files give, port budgets as specified"

        run(f"SDC {mode}", sdc)

    # The functional mode must come from the file that design.json names and give its clock periods.
    def sdc_periods():
        with open(args.design) as handle:
            design = json.load(handle)
        named = os.path.basename(design["flow"]["sdc"][0])
        source = None
        for resolved in args.sdc:
            with open(resolved) as handle:
                if handle.readline().startswith(f"# {named} of rmm resolved"):
                    source = resolved
        if source is None:
            return False, f"no resolved constraints from {named}"
        mode = re.sub(r"^rmm_|\.sdc$", "", os.path.basename(source))
        reread = next((path for path in args.reread if os.path.basename(path) == f"{mode}_reread.sdc"), None)
        if reread is None:
            return False, f"no reread constraints for {mode}"
        periods = {}
        for line in constraint_lines(reread):
            match = CLOCK.match(line)
            if match:
                periods[match.group(3)] = float(match.group(2))
        faults = []
        for clock in design["clocks"]:
            expected = clock["period_ns"] * 1000.0
            found = periods.get(clock["port"])
            if found is None or abs(found - expected) > 1e-3:
                faults.append(f"{clock['port']} {found} ps against {expected:g} ps")
        if faults:
            return False, "; ".join(faults)
        shown = ", ".join(f"{clock['port']} {periods[clock['port']]:g} ps" for clock in design["clocks"])
        return True, f"{os.path.basename(source)} is resolved from {named}, {shown} as design.json states"

    run("SDC periods", sdc_periods)

    failed = results.count(False)
    if failed:
        print(f"FAIL handoff: {failed} of {len(results)} items failed")
        return 1
    print(f"PASS handoff: {len(results)} items")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL handoff: the check could not run ({error})")
        sys.exit(1)
