#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

BANK = re.compile(r"u_update\.g_bank\[\d+\]\.u_bank\.u_macro$")
RING = re.compile(r"u_burst\.u_ring\.u_macro$")
FIFO_MACRO = re.compile(r"u_export_fifo\.u_ram\.u_(low|high)$")
FIFO_ENTRY = re.compile(r"u_export_fifo\.g_entry\[\d+\]\.entry\[\d+\]")
FIFO_PREFIX = "u_export_fifo."

# ASAP7's scan flops take the chain on SI and its enable on SE.
SCAN_PINS = {"SI", "SE"}

TOLERANCE_MW = 1e-4


class Fault(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self):
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.energy = {}

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def is_logic(self):
        return not self.sequential and not self.gate and bool(self.outputs())

    def is_buffer(self):
        return self.is_logic() and len(self.inputs()) == 1 and len(self.outputs()) == 1


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells, energy_cells):
    group = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    load_unit = re.compile(r"\s*capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)")
    units = {"v": 1.0, "mv": 1e-3, "pf": 1e-12, "ff": 1e-15}
    volts = None
    farads = None
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            line = re.sub(r"/\*.*?\*/", "", line)
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append((kind, name))
                stack.extend([("", "")] * (line.count("{") - 1))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell())
                elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell.sequential = True
            elif "{" in line:
                stack.extend([("", "")] * line.count("{"))
            elif stack:
                kind, name = stack[-1]
                found = attribute.match(line)
                unit = load_unit.match(line)
                if found:
                    key, value = found.group(1), found.group(2).strip()
                    if key == "voltage_unit" and len(stack) == 1:
                        number, scale = re.fullmatch(r"([\d.]+)(\w+)", value).groups()
                        volts = float(number) * units[scale.lower()]
                    elif cell is not None and key == "clock_gating_integrated_cell":
                        cell.gate = True
                    elif cell is not None and len(stack) == 3 and kind in ("pin", "bus"):
                        if key == "direction":
                            cell.pins[name] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                elif unit and len(stack) == 1:
                    farads = float(unit.group(1)) * units[unit.group(2).lower()]
                elif (cell is not None and line.strip().startswith("values") and len(stack) == 5
                      and stack[1][1] in energy_cells and stack[3][0] == "internal_power"):
                    if line.rstrip().endswith("\\"):
                        raise Fault(f"{path}: the energy table of {stack[1][1]}.{stack[2][1]} has more than one row")
                    numbers = [float(x) for x in re.findall(r"[-\d.eE+]+", line.split("(", 1)[1])]
                    cell.energy.setdefault(stack[2][1], {}).setdefault(kind, []).extend(numbers)
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    return None if volts is None or farads is None else volts * farads


def clock_pin_energy(cell, master, pin, joules):
    # Sign-off charges the rise table on each rising edge and the fall table on each falling one.
    tables = cell.energy.get(pin, {})
    if set(tables) != {"rise_power", "fall_power"}:
        raise Fault(f"the Liberty of {master} gives no rise and fall energy for clock pin {pin}")
    values = tables["rise_power"] + tables["fall_power"]
    if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
        raise Fault(f"the clock pin energy of {master}.{pin} depends on slew, which this estimate does not follow")
    if joules is None:
        raise Fault(f"the Liberty of {master} states no voltage or capacitance unit")
    return values[0] * joules


# RUN FOLDER

def tcl_setting(path, name):
    found = re.search(r"set ::so::" + name + r" (.*)", path.read_text())
    if not found:
        raise Fault(f"{path} does not set ::so::{name}")
    return found.group(1)


def local_path(run, text):
    # The power check writes the macros' Liberty into its own folder, which may since have moved.
    path = Path(text)
    own = run / "power" / path.name
    if path.parent.name == "power" and own.exists():
        return own
    if path.exists():
        return path
    raise Fault(f"{text}, named by the power check of {run}, is not there")


def read_report(run):
    path = run / "report.json"
    if not path.exists():
        raise Fault(f"{run} holds no report.json")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        outcome = f"ended as {power['status']}" if "status" in power else "did not run"
        raise Fault(f"{run}: the power check {outcome}, so its reports are not used")
    workload = [re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item["text"])
                for item in power["items"] if item["name"] == "total"]
    if not workload or not workload[0]:
        raise Fault(f"{run}: report.json does not say which run, mode and corner the power was taken on")
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in report["figures"]:
            raise Fault(f"{run}: report.json holds no {key}")
    return report, workload[0].groups()


def layout_hash(run, report):
    layout = tcl_setting(run / "layout" / "export.tcl", "def").strip().strip('"')
    matches = [digest for name, digest in report.get("inputs", {}).items() if layout.endswith("/" + name)]
    if len(matches) != 1:
        raise Fault(f"{run}: report.json has no input hash for the layout {layout}")
    return matches[0]


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{path} has the columns {header}")
        for line in handle:
            name, _cell, internal, switching, leakage, _total = line.rstrip("\n").split("\t")
            rows[name] = (float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)
    return rows


def read_clock_cells(path):
    tree = set()
    clocks = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["GROUP", "clock"]:
            tree.add(words[2])
        elif words[:1] == ["CLOCK"]:
            clocks += 1
    if not clocks or not tree:
        raise Fault(f"{path} names no clock or no clock network cell")
    return tree


def read_activity(path, names):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    wanted = tuple(name + "." for name in names)
    density = {}
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                pin = found.group(1).replace("\\", "")
                if pin.startswith(wanted):
                    density[pin] = float(found.group(2))
    return density


def macro_offsets(project, level):
    offsets = {}
    pending = [project / "signoff" / f"{level}.toml"]
    while pending:
        path = pending.pop()
        if not path.exists():
            raise Fault(f"{path} is not there, so the macro offsets of {level} are unknown")
        settings = tomllib.loads(path.read_text())
        include = settings.get("include", [])
        pending.extend(project / name for name in ([include] if isinstance(include, str) else include))
        for master, value in settings.get("power", {}).get("macro_mw", {}).items():
            offsets[master] = max(value, 0.0)
    return offsets


# NETLIST

class Netlist:
    def __init__(self, path, cells):
        text = path.read_text()
        body = text[text.index(");") + 2:]
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.sinks = {}
        for statement in body.split(";"):
            words = statement.split(None, 2)
            if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "assign"):
                continue
            master, name = words[0], words[1].lstrip("\\")
            if master not in cells:
                raise Fault(f"{path}: no Liberty of the power check holds {master} ({name})")
            pins = {}
            for pin, nets in connection.findall(words[2]):
                pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.strip("{}").split(",")]
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                direction = cells[master].pins.get(pin)
                for net in nets:
                    if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        continue
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    elif direction == "input":
                        self.sinks.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def nets(self, name, pins):
        connected = self.instances[name][1]
        return [net for pin in pins for net in connected.get(pin, [])]

    def outputs(self, name):
        return self.nets(name, self.cell(name).outputs())

    def forward(self, names):
        # Each net once, from the outputs of these cells on; the caller extends the queue.
        queue = [net for name in names for net in self.outputs(name)]
        seen = set()
        while queue:
            net = queue.pop()
            if net not in seen:
                seen.add(net)
                yield net, queue

    def below(self, names):
        # Buffers and gates that the clock takes from the outputs of these cells.
        found = set()
        for net, queue in self.forward(names):
            for name, pin in self.sinks.get(net, []):
                cell = self.cell(name)
                if (cell.gate and pin in cell.clock_pins) or cell.is_buffer():
                    found.add(name)
                    queue.extend(self.outputs(name))
        return found

    def read_path(self, storage, stops):
        # Forward through logic from the storage, keeping the cells that reach a data pin rather than the chain.
        cone = {}
        ends = set()
        for net, queue in self.forward(storage):
            for name, pin in self.sinks.get(net, []):
                if name in stops or not self.cell(name).is_logic():
                    if pin not in SCAN_PINS:
                        ends.add(net)
                    continue
                cone[name] = self.outputs(name)
                queue.extend(cone[name])
        useful = set()
        grown = True
        while grown:
            grown = False
            for name, outputs in cone.items():
                if name not in useful and ends.intersection(outputs):
                    useful.add(name)
                    ends.update(self.nets(name, self.cell(name).inputs()))
                    grown = True
        return useful

    def feeders(self, group, stops):
        # Logic whose every load lies in the group, taken backward from its data inputs.
        found = set()
        members = set(group)
        queue = list(group)
        while queue:
            name = queue.pop()
            cell = self.cell(name)
            pins = [pin for pin in cell.inputs() if pin not in SCAN_PINS and pin not in cell.clock_pins]
            for net in self.nets(name, pins):
                for driver, _pin in self.drivers.get(net, []):
                    if driver in members or driver in stops or not self.cell(driver).is_logic():
                        continue
                    loads = [load for output in self.outputs(driver) for load, _ in self.sinks.get(output, [])]
                    if loads and all(load in members for load in loads):
                        members.add(driver)
                        found.add(driver)
                        queue.append(driver)
        return found


# BREAKDOWN

def breakdown(project, run):
    report, workload = read_report(run)
    figures = report["figures"]
    level = report["name"]
    power = run / "power"

    # CELLS AND MACROS
    libraries = [local_path(run, name) for name in re.findall(r'"([^"]+)"', tcl_setting(power / "power.tcl", "libs"))]
    macro_libraries = [path for path in libraries if path.parent.resolve() == power.resolve()]
    masters_of = {path: re.findall(r"^\s*cell\s*\(\s*(\w+)\s*\)", path.read_text(), re.M) for path in macro_libraries}
    macro_masters = {master for masters in masters_of.values() for master in masters}
    cells = {}
    joules = {}
    for path in libraries:
        scale = read_liberty(path, cells, macro_masters)
        for master in masters_of.get(path, []):
            joules[master] = scale

    rows = read_instances(power / "instances.tsv")
    netlist = Netlist(run / "layout" / "final.v", cells)
    instances = netlist.instances
    for name, row in rows.items():
        if name not in instances and any(row):
            raise Fault(f"{run}: {name} draws {sum(row):.6f} mW and is not in the final netlist")
    missing = [name for name in instances if name not in rows]
    if missing:
        raise Fault(f"{run}: {len(missing)} instances of the netlist have no power row, {missing[0]} first")

    def dynamic(names):
        return sum(rows[name][0] + rows[name][1] for name in names)

    offsets = macro_offsets(project, level)
    macros = [name for name in instances if instances[name][0] in macro_masters]
    banks = [name for name in macros if BANK.match(name)]
    ring = [name for name in macros if RING.match(name)]
    fifo_macros = [name for name in macros if FIFO_MACRO.match(name)]
    stray = set(macros) - set(banks) - set(ring) - set(fifo_macros)
    if stray:
        raise Fault(f"{run}: macro {sorted(stray)[0]} belongs to no row")
    if len(banks) != 8 or len(ring) != 1:
        raise Fault(f"{run}: found {len(banks)} update banks and {len(ring)} rings")
    for name in macros:
        if instances[name][0] not in offsets:
            raise Fault(f"signoff/ gives {level} no power.macro_mw for {instances[name][0]}")
    macro_total = sum(offsets[instances[name][0]] + sum(rows[name]) for name in macros)
    if abs(macro_total - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise Fault(f"{run}: the macros come to {macro_total:.4f} mW with the offsets of signoff/, and sign-off "
                    f"reports {figures['macro_power_mw']:.4f} mW")

    density = read_activity(run / "activity" / "activity.tcl", macros)

    def macro_split(names):
        clock_pins = {}
        for name in names:
            master = instances[name][0]
            cell = cells[master]
            own = 0.0
            for pin in sorted(cell.clock_pins):
                key = f"{name}.{pin}"
                if key not in density:
                    raise Fault(f"{run}: the activity holds no toggle rate for clock pin {key}")
                milliwatts = density[key] * clock_pin_energy(cell, master, pin, joules[master]) * 1e3
                clock_pins[pin] = clock_pins.get(pin, 0.0) + milliwatts
                own += milliwatts
            if own > rows[name][0] + TOLERANCE_MW:
                raise Fault(f"{run}: the clock pins of {name} come to {own:.4f} mW, above its internal power")
        split = {
            "fixed": sum(offsets[instances[name][0]] + rows[name][2] for name in names),
            "clock_pins": clock_pins,
            "other": dynamic(names) - sum(clock_pins.values()),
        }
        split["total"] = split["fixed"] + sum(clock_pins.values()) + split["other"]
        return split

    result = {
        "run": run.name,
        "def": layout_hash(run, report),
        "workload": workload,
        "workload_ns": figures["workload_ns"],
        "banks": macro_split(banks),
        "ring": macro_split(ring),
    }

    # CLOCK TREE
    tree = read_clock_cells(power / "clocks.log")
    if not tree <= set(instances):
        raise Fault(f"{run}: clocks.log names clock cells that are not in the final netlist")
    fifo_gates = [name for name in tree if name.startswith(FIFO_PREFIX) and netlist.cell(name).gate]
    if not fifo_gates:
        raise Fault(f"{run}: the clock tree has no gate in the export FIFO")
    fifo_clock = set(fifo_gates) | netlist.below(fifo_gates)
    if not fifo_clock <= tree:
        raise Fault(f"{run}: the FIFO's clock gates drive cells that sign-off does not count as clock cells")
    result["fifo_clock"] = dynamic(fifo_clock)
    result["tree"] = dynamic(tree - fifo_clock)

    # EXPORT FIFO
    entries = [name for name in instances if FIFO_ENTRY.match(name) and netlist.cell(name).sequential]
    if fifo_macros and entries:
        raise Fault(f"{run}: the FIFO has both register files and entry flops")
    if fifo_macros:
        if len(fifo_macros) != 2:
            raise Fault(f"{run}: found {len(fifo_macros)} FIFO register files")
        result["fifo_macros"] = macro_split(fifo_macros)
        storage = fifo_macros
    elif entries:
        result["fifo_flops"] = dynamic(entries)
        storage = entries
    else:
        raise Fault(f"{run}: the export FIFO has neither register files nor entry flops")

    stops = tree | set(macros)
    select = netlist.read_path(storage, stops)
    select |= netlist.feeders(select, stops)
    if select:
        result["fifo_read"] = dynamic(select)
    elif entries:
        raise Fault(f"{run}: no cell lies between the FIFO entry flops and the register that they feed")
    fan_out = netlist.feeders(storage, stops | select)
    if fan_out:
        result["fifo_write"] = dynamic(fan_out)

    # REST
    standard = [name for name in instances if name not in macros]
    counted = tree | set(storage) | select | fan_out
    result["logic"] = dynamic(name for name in standard if name not in counted)
    result["leakage"] = sum(rows[name][2] for name in standard)

    parts = [result["banks"]["total"], result["ring"]["total"], result.get("fifo_write", 0.0), result["fifo_clock"],
             result["tree"], result["logic"], result["leakage"], result.get("fifo_read", 0.0),
             result["fifo_macros"]["total"] if fifo_macros else result["fifo_flops"]]
    result["total"] = sum(parts)
    if abs(result["total"] - figures["power_mw"]) > TOLERANCE_MW:
        raise Fault(f"{run}: the rows add up to {result['total']:.4f} mW, and sign-off reports "
                    f"{figures['power_mw']:.4f} mW")
    return result


# TABLE

def figure(value):
    return f"{value:.2f}" if abs(value) >= 0.1 else f"{value:.2g}"


def entry(result, key, part=None, pin=None):
    if key not in result:
        return "--"
    value = result[key]
    if pin is not None:
        if pin not in value["clock_pins"]:
            raise Fault(f"{result['run']}: the {key} have no clock pin {pin}")
        value = value["clock_pins"][pin]
    elif part == "clock_pins":
        value = sum(value["clock_pins"].values())
    elif part is not None:
        value = value[part]
    return figure(value)


def render(labels, columns):
    # Runs at another core period take a little more or less time over the same workload, and power is a rate,
    # so lengths may differ by up to 1%.
    workloads = {column["workload"] for column in columns}
    lengths = [column["workload_ns"] for column in columns]
    if len(workloads) != 1 or max(lengths) > 1.01 * min(lengths):
        raise Fault("the runs were not taken on the same workload, mode, corner and length: "
                    + ", ".join(f"{column['run']} {column['workload']} {column['workload_ns']} ns"
                                for column in columns))
    test, mode, corner = workloads.pop()
    length = min(lengths)

    lines = [
        ("Sign-off run", [column["run"] for column in columns]),
        ("Layout DEF (SHA-256)", [column["def"][:8] + "..." for column in columns]),
        ("Update banks (8 macros)", [entry(column, "banks", "total") for column in columns]),
        ("Banks, fixed part", [entry(column, "banks", "fixed") for column in columns]),
        ("Banks, clock pins", [entry(column, "banks", "clock_pins") for column in columns]),
        ("Banks, other pins", [entry(column, "banks", "other") for column in columns]),
        ("Ring macro", [entry(column, "ring", "total") for column in columns]),
        ("FIFO entry flops", [entry(column, "fifo_flops") for column in columns]),
        ("FIFO register files (2 macros)", [entry(column, "fifo_macros", "total") for column in columns]),
        ("Register files, fixed part", [entry(column, "fifo_macros", "fixed") for column in columns]),
        ("Register files, read clock pins", [entry(column, "fifo_macros", pin="rclk") for column in columns]),
        ("Register files, write clock pins", [entry(column, "fifo_macros", pin="wclk") for column in columns]),
        ("Register files, other pins", [entry(column, "fifo_macros", "other") for column in columns]),
        ("FIFO write fan-out", [entry(column, "fifo_write") for column in columns]),
        ("FIFO read select", [entry(column, "fifo_read") for column in columns]),
        ("FIFO clock gates and buffers", [entry(column, "fifo_clock") for column in columns]),
        ("Other clock buffers and gates", [entry(column, "tree") for column in columns]),
        ("Rest of the logic", [entry(column, "logic") for column in columns]),
        ("Standard-cell leakage", [entry(column, "leakage") for column in columns]),
        ("Total", [entry(column, "total") for column in columns]),
    ]
    span = f"{length / 1000:.2f} us" if max(lengths) == length else f"{length / 1000:.2f} to {max(lengths) / 1000:.2f} us"
    head = [f"mW ({test}, {mode}, {corner}, {span})"] + labels
    width = [max(len(text) for text in texts) for texts in zip(head, *[[name] + values for name, values in lines])]
    rule = "  ".join("=" * size for size in width)
    out = [rule, "  ".join(text.ljust(size) for text, size in zip(head, width)).rstrip(), rule]
    for name, values in lines:
        out.append("  ".join(text.ljust(size) for text, size in zip([name] + values, width)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power by consumer from the reports of sign-off runs.")
    parser.add_argument("runs", nargs="+", metavar="LABEL=RUN", help="column label and sign-off run folder")
    parser.add_argument("--project", default=".", help="project root, for signoff/ (default: .)")
    arguments = parser.parse_args()

    labels = []
    columns = []
    try:
        for item in arguments.runs:
            label, separator, folder = item.partition("=")
            if not separator or not label or not folder:
                raise Fault(f"{item}: give LABEL=RUN")
            labels.append(label)
            columns.append(breakdown(Path(arguments.project), Path(folder)))
        print(render(labels, columns))
    except Fault as fault:
        sys.exit(f"power_breakdown: {fault}")


if __name__ == "__main__":
    main()
