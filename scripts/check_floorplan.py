#!/usr/bin/env python3
import argparse
import os
import re
import sys

from outline import ASPECT_RATIO, HALO, TARGET_UTILIZATION, read_lefs

UTILIZATION_TOLERANCE = 0.01          # absolute, at the frozen outline
RATIO_TOLERANCE = 0.01                # relative
BANK = "fakeregfile_128x64"
RING = "fakeram7_64x256"
FIFO_PREFIX = "u_export_fifo."        # the derivative's FIFO register files
SPARE_FLOP = re.compile(r"spare[0-9]{2}_flop")
CORE_CHAINS = 15
PIN_EDGES = [
    (("desc_*", "tod_*", "core_clk", "core_rst_n"), "west", {"M4", "M6"}),
    (("m_axis_*", "export_clk", "export_rst_n"), "east", {"M4", "M6"}),
    (("scan_*",), "south", {"M5"}),
]
ALLOWED_ORIENTATIONS = {"N", "FN", "S", "FS"}          # R0, MY, R180, MX
FLUSH_TOLERANCE = 0.048               # um, one M4 or M5 track, for pins set against the tracks
PINS_FACE_WEST = {"N", "FS"}                           # R0 and MX keep the pins on the left


# DEF READING

class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}           # name -> (master, x, y, orientation)
        self.pins = {}                 # name -> (net, layer, x, y, direction)
        self.supply_pin_layers = {}    # net -> set of layers
        self.nets = {}                 # name -> list of (instance or "PIN", pin)


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = Layout()
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    parse_section(layout, section, body)
                    section = None
                    body = []
                else:
                    body.append(line.strip())
                continue
            if words[0] == "UNITS":
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout.die = tuple(numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout.rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
    return layout


def parse_section(layout, section, body):
    for statement in statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                layout.components[name] = (master, int(words[index + 2]), int(words[index + 3]),
                                           words[index + 5])
            else:
                layout.components[name] = (master, None, None, None)
        elif section == "PINS":
            name = words[1]
            net = words[words.index("NET") + 1]
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            if "SPECIAL" in words:
                layout.supply_pin_layers.setdefault(net, set()).update(layers)
                continue
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            where = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if where:
                index = where[0]
                layout.pins[name] = (net, layers[0] if layers else None,
                                     int(words[index + 2]), int(words[index + 3]), direction)
            else:
                layout.pins[name] = (net, None, None, None, direction)
        elif section == "NETS":
            # A routed DEF follows the pins with wires, whose points are also in parentheses.
            pins = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)
            layout.nets[words[1]] = connections


# FLOW SETTINGS

def read_settings(config_path, outline_path, variant_path=None, settings=None):
    settings = {} if settings is None else settings
    with open(config_path) as config:
        for line in config:
            line = line.split("#")[0].strip()
            if line.startswith("include"):
                if "RMM_OUTLINE" in line:
                    if outline_path:
                        read_settings(outline_path, None, None, settings)
                elif "RMM_VARIANT_CONFIG" in line:
                    if variant_path:
                        read_settings(variant_path, outline_path, None, settings)
                elif "MAKEFILE_LIST" in line:
                    # A variant that takes another's settings names it beside itself.
                    sibling = os.path.join(os.path.dirname(config_path), line.rsplit(")", 1)[1].strip())
                    read_settings(sibling, outline_path, None, settings)
                else:
                    raise SystemExit(f"check_floorplan: cannot follow '{line}' in {config_path}")
                continue
            match = re.match(r"(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*)", line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3).strip()
    return settings


# GEOMETRY

def box_of(component, masters, units):
    master_name, x, y, orientation = component
    master = masters[master_name]
    width = round(master.width * units)
    height = round(master.height * units)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


# NETLIST TRACING

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}              # (instance, pin) -> net
        self.port_net = {}
        self.loads = {}                # net -> list of (instance, pin)
        self.driver = {}               # net -> (instance, pin) or ("PIN", port)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                    if layout.pins.get(pin, (None,) * 5)[4] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(instance, pin)] = net
                master = masters.get(layout.components.get(instance, (None,))[0])
                direction = master.pins.get(pin, ["INPUT"])[0] if master else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.layout.components[instance][0]

    def is_buffer(self, instance):
        return re.match(r"(BUF|INV|HB|CKINV)", self.master(instance)) is not None

    def is_flop(self, instance):
        return self.master(instance).startswith("SDF")

    def source(self, net):
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return driver
            if self.is_buffer(instance):
                net = self.pin_net[(instance, "A")]
                continue
            return driver

    def clock(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        while net:
            driver = self.source(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            if self.master(instance).startswith("ICG"):
                net = self.pin_net.get((instance, "CLK"))
                continue
            return None
        return None

    def reached(self, net):
        """Loads and ports behind buffers and inverters, each with the number of inversions on the way, mod 2."""
        found = []
        ports = {pin: 0 for instance, pin in self.layout.nets.get(net, []) if instance == "PIN"}
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            for instance, pin in self.loads.get(current, []):
                if self.is_buffer(instance):
                    out = self.pin_net.get((instance, "Y"))
                    if out:
                        inverted = parity ^ self.master(instance).startswith(("INV", "CKINV"))
                        stack.append((out, inverted))
                        ports.update({p: inverted for i, p in self.layout.nets.get(out, []) if i == "PIN"})
                else:
                    found.append((instance, pin, parity))
        return found, ports


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_outline(report, layout, floorplan, settings, masters):
    units = layout.units
    core = tuple(round(float(value) * units) for value in settings["CORE_AREA"].split())
    die = tuple(round(float(value) * units) for value in settings["DIE_AREA"].split())
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    report.item(layout.die == die, f"die {die[2] / units} x {die[3] / units} um as the flow settings give")
    rows_box = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
                max(r[2] for r in layout.rows), max(r[1] for r in layout.rows))
    report.item(rows_box[0] >= core[0] and rows_box[1] >= core[1] and rows_box[2] <= core[2]
                and rows_box[3] < core[3], "rows lie inside the core")
    ratio = width / height
    report.item(abs(ratio / ASPECT_RATIO - 1) <= RATIO_TOLERANCE,
                f"core {width} x {height} um, width to height {ratio:.3f}")

    macro_boxes = []
    cell_area = 0.0
    for name, component in floorplan.components.items():
        master = masters[component[0]]
        if master.is_macro:
            continue
        if component[0].startswith("TAPCELL"):
            continue
        cell_area += master.area
    for name, component in layout.components.items():
        if masters[component[0]].is_macro:
            box = box_of(component, masters, units)
            halo = round(HALO * units)
            macro_boxes.append(clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core))
    macro_area = union_area(macro_boxes) / units ** 2
    free_area = width * height - macro_area
    utilization = cell_area / free_area
    report.item(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"utilization {100 * utilization:.2f}% of the area left by macros and halos "
                f"({cell_area:.1f} um2 of scan-inserted cells, {macro_area:.1f} um2 of macros and halos "
                "inside the core)")

    placed_area = sum(masters[c[0]].area for c in layout.components.values() if not masters[c[0]].is_macro)
    print(f"info  placed cells with taps and repair take {100 * placed_area / free_area:.2f}% of that area")
    return core


def check_macros(report, layout, masters, core):
    units = layout.units
    halo = round(HALO * units)
    macros = {name: component for name, component in layout.components.items()
              if masters[component[0]].is_macro}
    boxes = {name: box_of(component, masters, units) for name, component in macros.items()}

    for name, (master, x, y, orientation) in sorted(macros.items()):
        report.item(orientation in ALLOWED_ORIENTATIONS, f"macro {name} orientation {orientation}")

    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    fifo_rams = sorted((name for name in macros if macros[name][0] == BANK and name.startswith(FIFO_PREFIX)),
                       key=natural)
    banks = sorted((name for name in macros if macros[name][0] == BANK and name not in fifo_rams), key=natural)
    rings = [name for name in macros if macros[name][0] == RING]
    report.item(len(banks) == 8 and len(rings) == 1, f"{len(banks)} banks and {len(rings)} ring")

    near = round(FLUSH_TOLERANCE * units)
    north = [name for name in banks[:4] if 0 <= core[3] - boxes[name][3] < near]
    south = [name for name in banks[4:] if 0 <= boxes[name][1] - core[1] < near]
    report.item(len(north) == 4, "banks 0 to 3 flush with the north edge")
    report.item(len(south) == 4, "banks 4 to 7 flush with the south edge")
    for row_name, row in (("north", banks[:4]), ("south", banks[4:])):
        sides = ["west" if macros[name][3] in PINS_FACE_WEST else "east"
                 for name in sorted(row, key=lambda name: boxes[name][0])]
        report.item(sides == ["east", "west", "east", "west"],
                    f"{row_name} banks face each other in pairs (pins {', '.join(sides)})")
    for ring in rings:
        box = boxes[ring]
        report.item(0 <= core[3] - box[3] < near and 0 <= core[2] - box[2] < near and macros[ring][3] in PINS_FACE_WEST,
                    f"ring {ring} flush with the north and east edges, pins facing west")

    # The derivative's FIFO pair sits flush with the south edge, east of the south banks, facing each other.
    if fifo_rams:
        south_end = max(boxes[name][2] for name in banks[4:])
        placed = sorted(fifo_rams, key=lambda name: boxes[name][0])
        sides = ["west" if macros[name][3] in PINS_FACE_WEST else "east" for name in placed]
        report.item(len(fifo_rams) == 2 and all(0 <= boxes[name][1] - core[1] < near for name in fifo_rams)
                    and all(boxes[name][0] > south_end for name in fifo_rams) and sides == ["east", "west"],
                    f"FIFO pair flush with the south edge, east of the south banks, facing each other "
                    f"(pins {', '.join(sides)})")

    report.item(all(b[0] % 1 == 0 for b in boxes.values()) and units % 1000 == 0,
                "macros on the 0.001 um manufacturing grid")

    intruders = []
    grown = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in boxes.items()]
    for name, component in layout.components.items():
        if name in macros or component[1] is None:
            continue
        box = box_of(component, masters, units)
        for macro, keep_out in grown:
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                intruders.append(f"{name} in {macro}")
                break
    report.item(not intruders, "halos clear of cells" +
                (f": {len(intruders)} cells, such as {intruders[0]}" if intruders else ""))


def check_pins(report, layout):
    x_min, y_min, x_max, y_max = layout.die
    for patterns, edge, layers in PIN_EDGES:
        names = [name for name in layout.pins
                 if any(re.fullmatch(p.replace("*", ".*"), re.sub(r"\\", "", name)) for p in patterns)]
        wrong = []
        for name in names:
            net, layer, x, y, direction = layout.pins[name]
            at = {"west": x is not None and abs(x - x_min) < layout.units,
                  "east": x is not None and abs(x - x_max) < layout.units,
                  "south": y is not None and abs(y - y_min) < layout.units}[edge]
            if not at or layer not in layers:
                wrong.append(f"{name} on {layer} at {x}, {y}")
        report.item(names and not wrong, f"{len(names)} pins of {', '.join(patterns)} on the {edge} edge "
                    f"on {'/'.join(sorted(layers))}" + (f": {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))
    for net in ("VDD", "VSS"):
        report.item(layout.supply_pin_layers.get(net) == {"M9"}, f"{net} pins on M9")


def check_scan(report, layout, masters):
    netlist = Netlist(layout, masters)
    every_scan_flop = {name for name, component in layout.components.items() if component[0].startswith("SDF")}

    # Spare flops stay off the chains and out of the count. Their data, scan input and scan enable are tied and
    # their outputs are open, so they hold no state that a test could observe, and chaining them would change
    # the routed chain wiring.
    spares = {name for name in every_scan_flop if SPARE_FLOP.fullmatch(name)}
    flops = every_scan_flop - spares
    plain = [name for name, component in layout.components.items()
             if re.match(r"DFF[HL]Q|DHL|DLL", component[0])]
    report.item(not plain, f"every flop with a scan twin is a scan flop ({len(flops)})" +
                (f": {len(plain)} are not, such as {plain[0]}" if plain else ""))
    unscanned = [name for name, component in layout.components.items() if component[0].startswith("DFFASRHQN")]
    print(f"info  {len(unscanned)} flops with an asynchronous clear stay off the chains")
    if spares:
        print(f"info  {len(spares)} spare flops stay off the chains")

    clocks = {flop: netlist.clock(flop) for flop in every_scan_flop}
    chained = set()
    lengths = {}
    for number in range(CORE_CHAINS + 1):
        expected = "core_clk" if number < CORE_CHAINS else "export_clk"
        start = netlist.port_net.get(f"scan_in[{number}]")
        chain = []
        problem = None
        inversions = 0
        net = start
        while net and problem is None:
            loads, ports = netlist.reached(net)
            if f"scan_out[{number}]" in ports:
                inversions += ports[f"scan_out[{number}]"]
                break
            scan_loads = [(instance, parity) for instance, pin, parity in loads if pin == "SI"]
            if len(scan_loads) != 1:
                problem = f"{len(scan_loads)} scan inputs after {chain[-1] if chain else 'the port'}"
                break
            flop, parity = scan_loads[0]
            if flop in chained or flop in chain:
                problem = f"{flop} met twice"
                break
            chain.append(flop)
            inversions += parity + 1
            net = netlist.pin_net.get((flop, "QN"))
        if net is None:
            problem = "the chain ends on an open net"
        if problem is None and not chain:
            problem = "no flops"
        crossing = [flop for flop in chain if clocks[flop] != expected]
        last_source = netlist.source(netlist.pin_net.get((chain[-1], "D"))) if chain else None
        ends_badly = last_source is not None and (
            last_source[0] == "PIN" or
            (netlist.is_flop(last_source[0]) and clocks.get(last_source[0]) != expected))
        chained.update(chain)
        lengths[number] = len(chain)
        report.item(problem is None and not crossing and not ends_badly,
                    f"chain {number} from scan_in[{number}] to scan_out[{number}]: {len(chain)} {expected} flops, "
                    + ("inverting" if inversions % 2 else "not inverting")
                    + (f", {problem}" if problem else "")
                    + (f", {len(crossing)} on another clock such as {crossing[0]}" if crossing else "")
                    + (f", ends on {chain[-1]} whose data comes from outside its clock" if ends_badly else ""))

    core_lengths = [lengths[n] for n in range(CORE_CHAINS)]
    report.item(max(core_lengths) - min(core_lengths) <= 2,
                f"core chains balanced ({min(core_lengths)} to {max(core_lengths)} flops)")
    report.item(chained == flops, f"{len(chained)} of {len(flops)} scan flops on chains")

    enable = netlist.port_net.get("scan_en")
    loads, _ = netlist.reached(enable)
    direct = [instance for instance, pin in netlist.loads.get(enable, []) if not netlist.is_buffer(instance)]
    enables = [instance for instance, pin, parity in loads if pin == "SE" and netlist.is_flop(instance) and not parity]
    report.item(not direct and len(enables) == len(flops),
                f"scan_en reaches {len(enables)} scan flops through a buffer tree"
                + (f", {len(direct)} loads on the port net itself" if direct else ""))


def check_layers(report, settings):
    order = [f"M{n}" for n in range(1, 10)]
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.item(low in order[:2] and high == "M7",
                f"signal routing on {low} to {high}, within M1 to M7, with M8 and M9 left to the grid")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed rmm level")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--outline", help="outline settings that the flow settings include")
    parser.add_argument("--variant", help="settings of a variant, which the flow settings include ahead of their own")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    outline = args.outline or os.path.join(os.path.dirname(args.placed), "outline.mk")
    settings = read_settings(args.config, outline, args.variant)
    masters = read_lefs(args.lef)
    layout = read_def(args.placed)
    floorplan = read_def(args.floorplan)

    report = Report()
    core = check_outline(report, layout, floorplan, settings, masters)
    check_macros(report, layout, masters, core)
    check_pins(report, layout)
    check_scan(report, layout, masters)
    check_layers(report, settings)
    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
