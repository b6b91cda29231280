#!/usr/bin/env python3
import argparse
import math
import re
import sys

TARGET_UTILIZATION = 0.56
ASPECT_RATIO = 1.3                     # width over height
HALO = 2.0                             # um on every side of a macro
DIE_MARGIN = 2.16                      # um between die and core edges

# Heights step by the 0.27 um row. Widths step by 0.108 um, the common
# multiple of the 0.054 um site and the 0.036 um M1 and M3 pitch.
HEIGHT_STEP = 0.27
WIDTH_STEP = 0.108

# Core edges that each macro touches in the floorplan. The halo strips on
# those sides lie outside the core and are not counted.
FLUSH_EDGES = {
    "fakeregfile_128x64": 1,           # banks, north or south edge
    "fakeram7_64x256": 2,              # slice ring, north-east corner
}

SCAN_TWINS = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), "SDFHx{0}_{1}"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), "SDFLx{0}_{1}"),
    (re.compile(r"^DFFHQx4_(ASAP7_75t_\w+)$"), "SDFHx4_{0}"),
    (re.compile(r"^DFFLQx4_(ASAP7_75t_\w+)$"), "SDFLx4_{0}"),
]


# LEF READING

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cell_class = ""
        self.pins = {}                 # name -> (direction, use)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.cell_class.startswith("BLOCK")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    master.pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def scan_twin(master_name, masters):
    for pattern, twin in SCAN_TWINS:
        match = pattern.match(master_name)
        if match:
            name = twin.format(*match.groups())
            if name in masters:
                return name
    return None


# NETLIST READING

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def count_masters(netlist_path, top):
    modules = {}
    current = None
    with open(netlist_path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = {}
                modules[re.split(r"[\s(;#]", line.strip())[1]] = current
            elif words[0] == "endmodule":
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout",
                                                    "wire", "reg", "assign", "supply0", "supply1"):
                    current[match.group(1)] = current.get(match.group(1), 0) + 1

    if top not in modules:
        sys.exit(f"outline: module {top} not found in {netlist_path}")

    counts = {}

    def expand(module, factor):
        for master, number in modules[module].items():
            if master in modules:
                expand(master, factor * number)
            else:
                counts[master] = counts.get(master, 0) + factor * number

    expand(top, 1)
    return counts


# OUTLINE

def snap(value, step):
    return round(round(value / step) * step, 4)


def compute(counts, masters):
    cell_area = 0.0
    flop_area_added = 0.0
    macro_halo_area = 0.0
    macros = {}
    for name, number in counts.items():
        if name not in masters:
            sys.exit(f"outline: no LEF for {name}")
        master = masters[name]
        if master.is_macro:
            flush = FLUSH_EDGES.get(name)
            if flush is None:
                sys.exit(f"outline: macro {name} has no planned place")
            width = master.width + (2 if flush == 1 else 1) * HALO
            macro_halo_area += number * width * (master.height + HALO)
            macros[name] = number
            continue
        twin = scan_twin(name, masters)
        area = masters[twin].area if twin else master.area
        flop_area_added += number * (area - master.area)
        cell_area += number * area

    free_area = cell_area / TARGET_UTILIZATION
    core_area = free_area + macro_halo_area

    best = None
    ideal_height = math.sqrt(core_area / ASPECT_RATIO)
    for steps in (math.floor(ideal_height / HEIGHT_STEP), math.ceil(ideal_height / HEIGHT_STEP)):
        height = round(steps * HEIGHT_STEP, 4)
        width = snap(core_area / height, WIDTH_STEP)
        error = abs(width / height - ASPECT_RATIO)
        if best is None or error < best[0]:
            best = (error, width, height)
    _, width, height = best

    return {
        "cell_area": cell_area,
        "scan_area_added": flop_area_added,
        "macro_halo_area": macro_halo_area,
        "macros": macros,
        "core_width": width,
        "core_height": height,
        "utilization": cell_area / (width * height - macro_halo_area),
    }


def main():
    parser = argparse.ArgumentParser(description="Core and die outline of the rmm level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rmm")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", help="make fragment with DIE_AREA and CORE_AREA")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    counts = count_masters(args.netlist, args.top)
    outline = compute(counts, masters)

    width = outline["core_width"]
    height = outline["core_height"]
    core = (DIE_MARGIN, DIE_MARGIN, round(DIE_MARGIN + width, 4), round(DIE_MARGIN + height, 4))
    die = (0, 0, round(width + 2 * DIE_MARGIN, 4), round(height + 2 * DIE_MARGIN, 4))

    print(f"cells {sum(n for m, n in counts.items() if not masters[m].is_macro)}, "
          f"macros {sum(outline['macros'].values())}")
    print(f"cell area with scan flops {outline['cell_area']:.1f} um2 "
          f"(scan adds {outline['scan_area_added']:.1f})")
    print(f"macro and halo area inside the core {outline['macro_halo_area']:.1f} um2")
    print(f"core {width} x {height} um, ratio {width / height:.3f}, "
          f"utilization {100 * outline['utilization']:.2f}%")
    print(f"die {die[2]} x {die[3]} um")

    if args.output:
        with open(args.output, "w") as fragment:
            fragment.write("export CORE_AREA = {} {} {} {}\n".format(*core))
            fragment.write("export DIE_AREA = {} {} {} {}\n".format(*die))


if __name__ == "__main__":
    main()
