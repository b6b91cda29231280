#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from approved_cells import (BARRED_DRIVE, MAX_AND_OR_INVERT_INPUTS, MAX_NAND_NOR_INPUTS, LibertyError,
                            drive_strength, read_file)

SLVT_LIMIT_PERCENT = 28.0             # the specification's, of all instances but fill, tap and decap
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
FAMILY = re.compile(r"^(.*?)x[0-9p]+[A-Za-z]*_")
SYNTHESIS_NAME = re.compile(r"_\d+_")
SPARE = re.compile(r"spare[0-9]{2}_.*")       # spare gates, flops and ties of a cluster
SPARE_CLOCK = re.compile(r"spare[0-9]{2}_clock_buffer")  # clocks a far spare flop, and is no spare
EXAMPLES = 3                          # instance names shown for each offending master

# Names that the flow's own steps give to the cells they insert. Resized cells keep their old names.
INSERTED = [
    ("hold buffers", re.compile(r"hold\d+")),
    ("clock buffers", re.compile(r"clkbuf_\w+")),
    ("scan enable tree", re.compile(r"scan_en_tree_\d+_\d+")),
    ("timing repair", re.compile(r"(?:rebuffer|split|load_slew|remap)\d+")),
    ("port buffers", re.compile(r"(?:input|output)\d+")),
]
LIBERTY_CLASSES = {"scan_flop": "scan flops", "flop": "flops without scan", "clock_gate": "clock gates",
                   "latch": "latches"}
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
CLASSES = ["scan flops", "flops without scan", "clock buffers", "clock gates", "scan enable tree", "hold buffers",
           "timing repair", "port buffers", "tie cells", "spare cells", "spare ties", "latches", "plain logic",
           "other inserted", "macros"]
SPARE_CLASSES = ("spare cells", "spare ties")                        # reported only where the layout has them
PHYSICAL = ["fill", "decap", "tap"]


# INPUTS

def read_components(path):
    components = {}
    section = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not section:
                section = words[0] == "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return components
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] == "-" and len(statement) > 2:
                    source = statement[statement.index("SOURCE") + 1] if "SOURCE" in statement else None
                    components[statement[1].replace("\\", "")] = (statement[2], source)
                statement = []
    raise SystemExit(f"FAIL cell audit: {path} has no complete COMPONENTS section")


def read_netlist(path):
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                instances[found.group(2).lstrip("\\")] = found.group(1)
    if not instances:
        raise SystemExit(f"FAIL cell audit: {path} has no instances")
    return instances


def read_lef_classes(lef_paths):
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                    classes[macro] = ""
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    macro = None
    return classes


def read_models(liberty_paths):
    models = {}
    for path in liberty_paths:
        try:
            _, _, records = read_file(Path(path))
        except LibertyError as error:
            raise SystemExit(f"FAIL cell audit: {error}")
        for record in records:
            models[record["cell"]] = record
    return models


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CLASSES

def flavour_of(master):
    match = KIT_CELL.match(master)
    return FLAVOURS[match.group(2)] if match else None


def family_and_drive(master):
    base = KIT_CELL.match(master)
    name = base.group(1) if base else master
    drive = drive_strength(master)
    found = FAMILY.match(master)
    return (found.group(1) if found else name), (f"x{drive}" if drive else "")


def drive_order(key):
    label, family, drive = key
    found = re.match(r"x(\d*)(?:p(\d+))?", drive)
    value = float(f"{found.group(1) or 0}.{found.group(2) or 0}") if found else 0.0
    return label, family, value, drive


def physical_kind(master, lef_class):
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    return None


def instance_class(name, master, source, model, lef_class):
    if model["class"] == "macro":
        return "macros"
    # Spares go by name before their masters, so a spare flop or tie is never counted with the design's own.
    if SPARE_CLOCK.fullmatch(name):
        return "clock buffers"
    if SPARE.fullmatch(name):
        return "spare ties" if lef_class in TIE_CLASSES else "spare cells"
    for label, pattern in INSERTED:
        if pattern.fullmatch(name):
            return label
    if model["class"] in LIBERTY_CLASSES:
        return LIBERTY_CLASSES[model["class"]]
    if lef_class in TIE_CLASSES:
        return "tie cells"
    if source == "TIMING" and not SYNTHESIS_NAME.fullmatch(name):
        return "other inserted"
    return "plain logic"


# RULES

def single_output(model):
    if model and model["class"] == "logic" and len(model["outputs"]) == 1:
        return model["outputs"][0]
    return (None, 0, None)


RULES = [
    ("No cell of xp33 drive strength", lambda master, model: drive_strength(master) == BARRED_DRIVE),
    (f"No NAND or NOR of {MAX_NAND_NOR_INPUTS + 1} or more inputs",
     lambda master, model: single_output(model)[0] in ("nand", "nor")
     and single_output(model)[1] > MAX_NAND_NOR_INPUTS),
    (f"No AOI or OAI of more than {MAX_AND_OR_INVERT_INPUTS} inputs",
     lambda master, model: single_output(model)[0] in ("aoi", "oai")
     and single_output(model)[1] > MAX_AND_OR_INVERT_INPUTS),
    ("No latch outside an integrated clock gate", lambda master, model: bool(model) and model["class"] == "latch"),
]


class Audit:
    def __init__(self):
        self.classes = defaultdict(Counter)
        self.families = defaultdict(Counter)
        self.physical = defaultdict(Counter)
        self.physical_families = defaultdict(Counter)
        self.rule_hits = [defaultdict(list) for _ in RULES]
        self.listed = defaultdict(list)
        self.unknown = defaultdict(list)
        self.unmodelled = Counter()
        self.flavours = Counter()

    def add(self, name, master, source, lef_classes, models, removed):
        if master not in lef_classes:
            self.unknown[master].append(name)
            return
        lef_class = lef_classes[master]
        model = models.get(master)
        if master in removed:
            self.listed[master].append(name)
        for hits, (_, rule) in zip(self.rule_hits, RULES):
            if rule(master, model):
                hits[master].append(name)

        flavour = flavour_of(master) or "macro"
        family, drive = family_and_drive(master)
        kind = physical_kind(master, lef_class)
        if kind:
            self.physical[kind][flavour] += 1
            self.physical_families[(kind, family, drive)][flavour] += 1
            return
        if model is None:
            self.unmodelled[master] += 1
            return
        label = instance_class(name, master, source, model, lef_class)
        self.classes[label][flavour] += 1
        self.families[(label, family, drive)][flavour] += 1
        self.flavours[flavour] += 1

    def counted(self):
        return sum(self.flavours.values())

    def slvt_percent(self):
        return percent(self.flavours["SLVT"], self.counted())

    def disagreements(self):
        ruled = {master for hits in self.rule_hits for master in hits}
        return sorted(ruled ^ set(self.listed))


def compare_netlist(components, lef_classes, netlist):
    def logical(master):
        return not physical_kind(master, lef_classes.get(master, ""))

    placed = {name: master for name, (master, _) in components.items() if logical(master)}
    netlist = {name: master for name, master in netlist.items() if logical(master)}
    missing = sorted(set(placed) - set(netlist))
    extra = sorted(set(netlist) - set(placed))
    changed = sorted(name for name in set(placed) & set(netlist) if placed[name] != netlist[name])
    return {"instances": len(netlist), "missing": missing, "extra": extra, "changed": changed}


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# DOCUMENT

def literal(text):
    return f"``{text}``"


def offenders(hits):
    parts = []
    for master, names in sorted(hits.items()):
        shown = ", ".join(literal(name) for name in names[:EXAMPLES])
        more = f" and {len(names) - EXAMPLES:,} more" if len(names) > EXAMPLES else ""
        parts.append(f"{literal(master)} x {len(names):,} ({shown}{more})")
    return "; ".join(parts) if parts else "none"


def table(headers, rows):
    columns = list(zip(headers, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(headers), border] + [line(row) for row in rows] + [border, ""]


def heading(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def flavour_cells(counts):
    return [f"{counts[flavour]:,}" for flavour in ("RVT", "LVT", "SLVT")]


def family_rows(families, keys):
    rows = []
    for key in keys:
        _, family, drive = key
        rows.append([family, drive] + flavour_cells(families[key]) + [f"{sum(families[key].values()):,}"])
    return rows


def wrap(text, first="", rest=""):
    lines = []
    current = []
    for word in text.split():
        if current and len(" ".join(current)) + len(first) + 1 + len(word) > 110:
            lines.append((rest if lines else first) + " ".join(current))
            current = []
        current.append(word)
    return lines + [(rest if lines else first) + " ".join(current)]


def paragraph(text):
    return wrap(text) + [""]


def bullets(items):
    return [line for item in items for line in wrap(item, "- ", "  ")] + [""]


def write_document(path, audit, facts):
    counted = audit.counted()
    macros = sum(audit.classes["macros"].values())
    spares = {label: sum(audit.classes[label].values()) for label in SPARE_CLASSES}
    apart = {kind: sum(audit.physical[kind].values()) for kind in PHYSICAL}
    failures = facts["failures"]

    first = f".. Generated by scripts/cell_audit.py from {facts['def']} (sha256 {facts['hash']})"
    if facts["run"]:
        first += f", {facts['run']}"
    lines = [first + ". Do not edit.", ""]
    lines += heading("Cell usage and Vt mix of the routed layout", "=", over=True)

    lines += paragraph(
        f"The routed ``rmm`` layout holds {counted:,} instances besides fill, tap and decap: "
        f"{counted - macros:,} standard cells and {macros:,} SRAM macros. We class every instance by the name "
        f"that the flow gave it and by its master, count the Vt mix, and hold each master to the rules of the "
        f"approved cell list. Shares in this note are of those {counted:,} instances.")
    if any(spares.values()):
        lines += paragraph(
            f"The standard cells include {spares['spare cells']:,} spare cells and the {spares['spare ties']:,} tie "
            f"cells that hold their inputs, which are counted apart from the design's logic and ties.")
    netlist = facts["netlist"]
    if netlist is None:
        lines += paragraph("The final netlist was not read for this audit.")
    elif not (netlist["missing"] or netlist["extra"] or netlist["changed"]):
        lines += paragraph(f"The final netlist holds the same {netlist['instances']:,} instances with the same "
                           f"masters, so the counts stand for the netlist too.")
    else:
        lines += paragraph(
            f"The final netlist does not match the DEF: {len(netlist['missing']):,} instances of the DEF are "
            f"missing from it, {len(netlist['extra']):,} are in it alone and {len(netlist['changed']):,} have "
            f"another master. The first of each are named under the approved list below.")
    if failures:
        lines += paragraph(f"The audit fails: {'; '.join(failures)}.")
    else:
        lines += paragraph(
            f"Every rule of the approved list holds, and SLVT is {audit.slvt_percent():.1f}% of instances "
            f"against the specification's limit of {SLVT_LIMIT_PERCENT:.0f}%.")

    # CLASSES
    lines += heading("Cell classes", "=")
    lines += paragraph("The classes come from the DEF's names and masters, in this order:")
    spare_rule = ["Spare cells of a cluster by their instance names (``spareNN_*``), as spare ties where the LEF "
                  "class is a tie and as spare cells otherwise. A far spare flop's own clock buffer "
                  "(``spareNN_clock_buffer``) is a clock buffer."] if any(spares.values()) else []
    lines += bullets(["SRAM macros by their Liberty model."] + spare_rule + [
        "Cells that the flow inserted by their instance names: ``hold*`` as hold buffers, ``clkbuf*`` as clock "
        "buffers, ``scan_en_tree_*`` as the scan enable tree, ``rebuffer*``, "
        "``split*``, ``load_slew*`` and ``remap*`` as timing repair, and ``input*`` and ``output*`` as port "
        "buffers.",
        "Other cells by their Liberty model (scan flops, flops without scan, integrated clock gates and "
        "latches) or by their LEF class (tie cells).",
        "Other cells that the DEF marks as inserted for timing (``SOURCE TIMING``) as other inserted, and "
        "the rest as plain logic from synthesis.",
    ])
    lines += paragraph(
        "A cell that repair only resized keeps its name and so stays in the class of that name. A port "
        "buffer resized to a hold buffer master is still counted as a port buffer. Fill, tap and decap cells "
        "are told by their LEF class and counted apart.")
    rows = []
    for label in CLASSES:
        counts = audit.classes[label]
        total = sum(counts.values())
        if total or label not in ("latches", "other inserted") + SPARE_CLASSES:
            rows.append([label, f"{total:,}", f"{percent(total, counted):.1f}%"] + flavour_cells(counts))
    rows.append(["all", f"{counted:,}", "100.0%"] + flavour_cells(audit.flavours))
    lines += table(["class", "instances", "share", "RVT", "LVT", "SLVT"], rows)

    # VT MIX
    lines += heading("Vt mix", "=")
    lines += paragraph(
        f"SLVT is capped at {SLVT_LIMIT_PERCENT:.0f}% of instances by the specification. Macros have no Vt "
        f"flavour and take a row of their own.")
    rows = [[flavour, f"{audit.flavours[flavour]:,}", f"{percent(audit.flavours[flavour], counted):.1f}%"]
            for flavour in ("RVT", "LVT", "SLVT", "SRAM") if flavour != "SRAM" or audit.flavours[flavour]]
    rows.append(["macro", f"{audit.flavours['macro']:,}", f"{percent(audit.flavours['macro'], counted):.2f}%"])
    lines += table(["flavour", "instances", "share"], rows)
    lines += paragraph(f"Fill, tap and decap cells add {sum(apart.values()):,} instances, which the shares leave "
                       f"out.")
    rows = [[kind, f"{apart[kind]:,}"] + flavour_cells(audit.physical[kind]) for kind in PHYSICAL]
    lines += table(["kind", "instances", "RVT", "LVT", "SLVT"], rows)

    # RULES
    lines += heading("Approved list", "=")
    lines += paragraph(
        "The rules are applied to each master of the DEF from its Liberty model, and the xp33 rule from its "
        "name. The do-not-use list that the flow was given is checked as well. Of the masters that the DEF uses, it "
        "must name exactly those that break a rule.")
    rows = [[rule, f"{sum(len(names) for names in hits.values()):,}", offenders(hits)]
            for (rule, _), hits in zip(RULES, audit.rule_hits)]
    rows.append(["No cell on the do-not-use list", f"{sum(len(names) for names in audit.listed.values()):,}",
                 offenders(audit.listed)])
    rows.append(["No master outside the kit's LEF", f"{sum(len(names) for names in audit.unknown.values()):,}",
                 offenders(audit.unknown)])
    rows.append([f"SLVT at most {SLVT_LIMIT_PERCENT:.0f}%", f"{audit.flavours['SLVT']:,}",
                 f"{audit.slvt_percent():.1f}%"])
    disagreements = audit.disagreements()
    rows.append(["Rules and list name the same masters", f"{len(disagreements):,}",
                 ", ".join(literal(master) for master in disagreements) or "none"])
    if netlist is not None:
        for label, key in (("Netlist holds every instance of the DEF", "missing"),
                           ("DEF holds every instance of the netlist", "extra"),
                           ("Netlist and DEF give the same masters", "changed")):
            names = netlist[key]
            shown = ", ".join(literal(name) for name in names[:EXAMPLES]) or "none"
            rows.append([label, f"{len(names):,}", shown + (" and more" if len(names) > EXAMPLES else "")])
    lines += table(["rule", "instances", "offenders"], rows)

    # FAMILIES
    lines += heading("Cells by family and drive strength", "=")
    lines += paragraph("Each class is listed by cell family and drive strength, with the count of each flavour.")
    for label in CLASSES:
        keys = sorted((key for key in audit.families if key[0] == label), key=drive_order)
        if not keys:
            continue
        lines += heading(label[0].upper() + label[1:], "-")
        lines += table(["family", "drive", "RVT", "LVT", "SLVT", "all"], family_rows(audit.families, keys))
    lines += heading("Fill, tap and decap", "-")
    keys = sorted(audit.physical_families, key=lambda key: (PHYSICAL.index(key[0]),) + drive_order(key)[1:])
    lines += table(["family", "drive", "RVT", "LVT", "SLVT", "all"], family_rows(audit.physical_families, keys))

    with open(path, "w") as document:
        document.write("\n".join(lines).rstrip() + "\n")


# REPORT

def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description="Cell audit of a layout against the approved list")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dont-use", required=True, help="cells that the approved list removes, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="every cell and macro that the layout may use")
    parser.add_argument("--liberty", nargs="+", required=True, help="one corner's models of every cell and macro")
    parser.add_argument("--netlist", help="netlist that must hold the DEF's instances, fill, tap and decap aside")
    parser.add_argument("--rst", help="tables of the audit as reStructuredText")
    parser.add_argument("--run", default="", help="run and commit that made the layout, for the document's first line")
    args = parser.parse_args()

    with open(args.dont_use) as listing:
        removed = {line.strip() for line in listing if line.strip()}
    if not removed:
        print(f"FAIL cell audit: {args.dont_use} is empty")
        return 1
    lef_classes = read_lef_classes(args.lef)
    models = read_models(args.liberty)
    components = read_components(args.def_path)
    if not components:
        print(f"FAIL cell audit: {args.def_path} has no instances")
        return 1

    # SORT INSTANCES
    audit = Audit()
    for name, (master, source) in components.items():
        audit.add(name, master, source, lef_classes, models, removed)
    netlist = compare_netlist(components, lef_classes, read_netlist(args.netlist)) if args.netlist else None

    # VERDICT
    failures = []
    for (rule, _), hits in zip(RULES, audit.rule_hits):
        if hits:
            failures.append(f"{sum(len(names) for names in hits.values())} breaking '{rule}'")
    if audit.listed:
        failures.append(f"{sum(len(names) for names in audit.listed.values())} off the approved list")
    if audit.unknown:
        failures.append(f"{sum(len(names) for names in audit.unknown.values())} outside the kit")
    if audit.unmodelled:
        failures.append(f"no Liberty model of {', '.join(sorted(audit.unmodelled))}")
    if audit.slvt_percent() > SLVT_LIMIT_PERCENT:
        failures.append(f"SLVT at {audit.slvt_percent():.1f}% over {SLVT_LIMIT_PERCENT:.0f}%")
    if audit.disagreements():
        failures.append(f"rules and list disagree on {', '.join(audit.disagreements())}")
    if netlist and (netlist["missing"] or netlist["extra"] or netlist["changed"]):
        failures.append(f"netlist differs from the DEF ({len(netlist['missing'])} missing, {len(netlist['extra'])} "
                        f"extra, {len(netlist['changed'])} other masters)")

    if args.rst:
        facts = {"def": shown_path(args.def_path), "hash": file_hash(args.def_path), "run": args.run,
                 "netlist": netlist, "failures": failures}
        write_document(args.rst, audit, facts)

    # REPORT
    counted = audit.counted()
    print(f"{'class':<20}{'instances':>10}{'share':>9}")
    for label in CLASSES:
        total = sum(audit.classes[label].values())
        if not total and label in SPARE_CLASSES:
            continue
        print(f"{label:<20}{total:>10}{percent(total, counted):>8.1f}%")
    print(f"{'flavour':<20}{'instances':>10}{'share':>9}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM", "macro"):
        print(f"{flavour:<20}{audit.flavours[flavour]:>10}{percent(audit.flavours[flavour], counted):>8.1f}%")
    for kind in PHYSICAL:
        print(f"{kind:<20}{sum(audit.physical[kind].values()):>10} apart")
    for (rule, _), hits in zip(RULES, audit.rule_hits):
        print(f"rule      {rule}: {sum(len(names) for names in hits.values())}"
              + "".join(f", {master} x {len(names)}" for master, names in sorted(hits.items())))
    for master, names in sorted(audit.listed.items()):
        print(f"banned    {master} x {len(names)}")
    for master, names in sorted(audit.unknown.items()):
        print(f"unknown   {master} x {len(names)}")
    if netlist:
        print(f"netlist   {netlist['instances']} instances, {len(netlist['missing'])} missing, "
              f"{len(netlist['extra'])} extra, {len(netlist['changed'])} other masters")

    mix = ", ".join(f"{flavour} {percent(audit.flavours[flavour], counted):.1f}%" for flavour in FLAVOURS.values()
                    if audit.flavours[flavour])
    figures = (f"{counted} instances, {sum(len(names) for names in audit.listed.values())} off the approved list, "
               f"{sum(len(names) for names in audit.unknown.values())} outside the kit, SLVT "
               f"{audit.slvt_percent():.1f}% (limit {SLVT_LIMIT_PERCENT:.0f}%), {mix}; "
               f"{sum(sum(counts.values()) for counts in audit.physical.values())} fill, tap and decap apart")
    if failures:
        print(f"FAIL cell audit: {figures}; {'; '.join(failures)}")
        return 1
    print(f"PASS cell audit: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
