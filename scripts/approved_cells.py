#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

MAX_NAND_NOR_INPUTS = 3
MAX_AND_OR_INVERT_INPUTS = 6
BARRED_DRIVE = "p33"


class LibertyError(Exception):
    pass


# LIBERTY READER

SKIP = re.compile(r"(?:\s|\\\n|\\\r\n|/\*.*?\*/|//[^\n]*)*", re.S)
STATEMENT = re.compile(
    r"""(?P<close>\})\s*;?
    |(?P<head>[A-Za-z_][\w.\-]*)\s*\(\s*(?P<args>(?:"(?:[^"\\]|\\.)*"|[^()"{};])*)\)\s*(?P<open>\{)?\s*;?
    |(?P<name>[A-Za-z_][\w.\-]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n"]*?)[ \t]*(?:;|(?=\r?\n))
    """,
    re.S | re.X,
)
TABLE_ATTRIBUTES = {"values", "index_1", "index_2", "index_3"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return re.sub(r"\\\r?\n", " ", text).strip()


def split_args(text):
    parts = re.findall(r'"(?:[^"\\]|\\.)*"|[^,]+', text)
    return [unquote(part) for part in parts if part.strip()]


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()

    root = Group("file", [])
    stack = [root]
    position = SKIP.match(text, 0).end()
    while position < len(text):
        found = STATEMENT.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        if found.group("close"):
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced closing brace")
            stack.pop()
        elif found.group("head"):
            kind = found.group("head")
            if found.group("open"):
                group = Group(kind, split_args(found.group("args")))
                stack[-1].children.append(group)
                stack.append(group)
            elif kind not in TABLE_ATTRIBUTES:
                stack[-1].attributes.setdefault(kind, []).append(found.group("args"))
        else:
            stack[-1].attributes.setdefault(found.group("name"), []).append(unquote(found.group("value")))
        position = SKIP.match(text, found.end()).end()

    if len(stack) != 1:
        raise LibertyError(f"{path}: group '{stack[-1].kind}' is not closed")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token == ("op", "(") or token == ("op", "!")

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() in (("op", "*"), ("op", "&")) or starts_operand(peek()):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parenthesis in '{text}'")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise LibertyError(f"unexpected '{token[1]}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError(f"trailing text in '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def truth_table(tree, names):
    return {
        bits: evaluate(tree, dict(zip(names, bits)))
        for bits in itertools.product((0, 1), repeat=len(names))
    }


# GATE STRUCTURE

def minimal_true_sets(table, names):
    true_sets = [frozenset(n for n, b in zip(names, bits) if b) for bits, value in table.items() if value]
    return [s for s in true_sets if not any(other < s for other in true_sets)]


def components(sets, names):
    parent = {name: name for name in names}

    def find(name):
        while parent[name] != name:
            name = parent[name]
        return name

    for members in sets:
        members = sorted(members)
        for other in members[1:]:
            parent[find(other)] = find(members[0])
    grouped = {}
    for name in names:
        grouped.setdefault(find(name), []).append(name)
    return list(grouped.values())


def read_once(table, names):
    """Nested and/or form of a positive monotone function, each input used once, or None."""
    if len(names) == 1:
        return names[0]
    primes = minimal_true_sets(table, names)
    dual = {tuple(1 - b for b in bits): 1 - value for bits, value in table.items()}
    implicates = minimal_true_sets(dual, names)
    for operator, sets in (("|", primes), ("&", implicates)):
        parts = components(sets, names)
        if len(parts) < 2:
            continue
        # the other parts are held where they leave this one in control
        hold = 0 if operator == "|" else 1
        terms = []
        for part in parts:
            index = [names.index(name) for name in part]
            sub = {}
            for bits in itertools.product((0, 1), repeat=len(part)):
                full = [hold] * len(names)
                for i, bit in zip(index, bits):
                    full[i] = bit
                sub[bits] = table[tuple(full)]
            term = read_once(sub, part)
            if term is None:
                return None
            terms.append(term)
        return (operator, terms)
    return None


def show(form):
    if isinstance(form, str):
        return form
    operator, terms = form
    return f" {operator} ".join(show(t) if isinstance(t, str) else f"({show(t)})" for t in terms)


def live_inputs(table, names):
    return [
        n for i, n in enumerate(names)
        if any(table[b] != table[b[:i] + (1 - b[i],) + b[i + 1:]] for b in table)
    ]


def describe_output(tree, names):
    """Kind of a single-output combinational function: (kind, inputs, and/or form)."""
    table = truth_table(tree, names)
    if not names:
        return ("constant", 0, None)
    if len(live_inputs(table, names)) != len(names):
        return ("other", len(names), None)
    decreasing = all(
        table[bits] >= table[bits[:i] + (1,) + bits[i + 1:]]
        for bits in table for i in range(len(names)) if bits[i] == 0
    )
    if not decreasing:
        return ("other", len(names), None)
    inverse = {bits: 1 - value for bits, value in table.items()}
    if len(names) == 1:
        return ("inverter", 1, None)
    if all(value == int(all(bits)) for bits, value in inverse.items()):
        return ("nand", len(names), None)
    if all(value == int(any(bits)) for bits, value in inverse.items()):
        return ("nor", len(names), None)
    form = read_once(inverse, list(names))
    if form is None:
        return ("other", len(names), None)
    return ("aoi" if form[0] == "|" else "oai", len(names), f"!({show(form)})")


# CELL CLASSIFICATION

def drive_strength(cell_name):
    found = re.match(r"^(.*?)x([0-9p]+[A-Za-z]*)_", cell_name)
    return found.group(2) if found else None


def pins_of(cell):
    found = {}
    for pin in cell.groups("pin"):
        for name in pin.args:
            found[name] = pin
    for bundle in cell.groups("bundle") + cell.groups("bus"):
        for pin in bundle.groups("pin"):
            for name in pin.args:
                found[name] = pin
        if not bundle.groups("pin"):
            found[bundle.args[0]] = bundle
    return found


def flop_polarity(next_state, output_function, state_names, data, held):
    """'Q' if the output follows the data pin, 'QN' if it follows its complement."""
    seen = set()
    for value in (0, 1):
        state = evaluate(next_state, {**held, data: value})
        values = {state_names[0]: state, state_names[1]: 1 - state}
        seen.add("Q" if evaluate(output_function, values) == value else "QN")
    if len(seen) != 1:
        raise LibertyError("an output follows neither the data nor its complement")
    return seen.pop()


def scan_select(next_state, inputs):
    """(select, data, scan input) when the next state is a two-way select, else None."""
    for select in inputs:
        others = [n for n in inputs if n != select]
        halves = []
        for value in (0, 1):
            table = {
                bits: evaluate(next_state, {select: value, **dict(zip(others, bits))})
                for bits in itertools.product((0, 1), repeat=len(others))
            }
            halves.append(live_inputs(table, others))
        if len(halves[0]) == 1 and len(halves[1]) == 1 and halves[0] != halves[1]:
            return select, halves[0][0], halves[1][0]
    return None


def classify(cell):
    """One record per cell: its class, the facts that decide the lists, and why."""
    name = cell.args[0]
    record = {"cell": name, "drive": drive_strength(name), "class": None, "detail": ""}
    pins = pins_of(cell)
    outputs = {n: p for n, p in pins.items() if p.attribute("direction") == "output"}
    inputs = sorted(n for n, p in pins.items() if p.attribute("direction") == "input")

    if cell.groups("memory"):
        record["class"] = "macro"
        return record

    if cell.attribute("clock_gating_integrated_cell"):
        record["class"] = "clock_gate"
        record["detail"] = cell.attribute("clock_gating_integrated_cell")
        return record

    latches = cell.groups("latch") + cell.groups("latch_bank")
    flops = cell.groups("ff") + cell.groups("ff_bank")
    if cell.groups("statetable") and not (latches or flops):
        raise LibertyError("a state table outside a clock gate")

    if latches:
        enable = unquote(latches[0].attribute("enable", ""))
        record["class"] = "latch"
        record["detail"] = "open while " + (enable or "?")
        return record

    if flops:
        flop = flops[0]
        if flop.kind == "ff_bank" or len(flops) > 1:
            record["class"] = "flop"
            record["kind"] = ("bank", len(flops), flop.args[-1])
            record["detail"] = f"{flop.args[-1]}-bit bank"
            return record
        clock = parse_function(unquote(flop.attribute("clocked_on", "")))
        if clock[0] == "var":
            edge = "rising"
        elif clock[0] == "not" and clock[1][0] == "var":
            edge = "falling"
        else:
            raise LibertyError(f"clocked_on '{flop.attribute('clocked_on')}' is not a plain edge")
        asynchronous = tuple(sorted(k for k in ("clear", "preset") if flop.attribute(k)))
        next_state = parse_function(unquote(flop.attribute("next_state", "")))
        data_pins = sorted(variables(next_state))
        select = scan_select(next_state, data_pins) if len(data_pins) == 3 else None
        if select:
            select_pin, data, scan_in = select
            held = {select_pin: 0, scan_in: 0}
            record["scan"] = {"select": select_pin, "data": data, "scan_in": scan_in}
        elif len(data_pins) == 1:
            data = data_pins[0]
            held = {}
        else:
            raise LibertyError(f"next_state '{flop.attribute('next_state')}' is neither D nor a scan select")
        polarities = set()
        for out_name, out_pin in outputs.items():
            function = out_pin.attribute("function")
            if not function:
                raise LibertyError(f"output {out_name} has no function")
            polarities.add(flop_polarity(next_state, parse_function(function), flop.args, data, held))
        record["class"] = "scan_flop" if select else "flop"
        record["kind"] = (edge, tuple(sorted(polarities)), asynchronous)
        record["detail"] = f"{edge} edge, outputs {'/'.join(sorted(polarities))}" + (
            f", asynchronous {' and '.join(asynchronous)}" if asynchronous else "")
        return record

    if not outputs:
        raise LibertyError("no output pin and no state")
    shapes = []
    for out_name, out_pin in sorted(outputs.items()):
        function = out_pin.attribute("function")
        if not function:
            raise LibertyError(f"output {out_name} has no function")
        tree = parse_function(function)
        unknown = variables(tree) - set(inputs)
        if unknown:
            raise LibertyError(f"function of {out_name} names {sorted(unknown)}, which are not inputs")
        shapes.append(describe_output(tree, sorted(variables(tree))))
    record["class"] = "logic"
    record["outputs"] = shapes
    if len(shapes) == 1:
        kind, count, form = shapes[0]
        record["detail"] = f"{kind}, {count} inputs" + (f", {form}" if form else "")
    else:
        record["detail"] = f"{len(shapes)} outputs"
    return record


# LISTS

def yield_reasons(record):
    reasons = []
    if record["drive"] == BARRED_DRIVE:
        reasons.append("xp33 drive strength")
    if record["class"] == "latch":
        reasons.append(f"latch outside a clock gate ({record['detail']})")
    if record["class"] == "logic" and len(record["outputs"]) == 1:
        kind, count, form = record["outputs"][0]
        if kind in ("nand", "nor") and count > MAX_NAND_NOR_INPUTS:
            reasons.append(f"{kind.upper()} of {count} inputs")
        if kind in ("aoi", "oai") and count > MAX_AND_OR_INVERT_INPUTS:
            reasons.append(f"{kind.upper()} of {count} inputs, {form}")
    return reasons


def flow_reasons(record, scan_kinds):
    if record["class"] != "flop":
        return []
    kind = record["kind"]
    if kind[0] == "bank":
        return [f"multi-bit flop ({record['detail']}) with no scan equivalent"]
    if kind not in scan_kinds:
        return [f"flop ({record['detail']}) with no scan equivalent"]
    return []


def read_file(path):
    library = read_liberty(path)
    records = []
    for cell in library.groups("cell"):
        try:
            records.append(classify(cell))
        except LibertyError as error:
            raise LibertyError(f"{path.name}: cell {cell.args[0]}: {error}") from None
    return path.name, library.args[0] if library.args else path.name, records


def main():
    parser = argparse.ArgumentParser(description="Derive the do-not-use lists of the approved cell list from Liberty.")
    default_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser.add_argument("--liberty-dir", type=Path, default=default_dir)
    parser.add_argument("--output-dir", type=Path, default=Path("build/approved"))
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    paths = sorted(p for p in options.liberty_dir.glob("*") if p.name.endswith((".lib", ".lib.gz")))
    if not paths:
        sys.exit(f"approved_cells: no Liberty file in {options.liberty_dir}")

    cells = {}
    sources = {}
    try:
        with ProcessPoolExecutor(max_workers=options.jobs) as pool:
            for file_name, library, records in pool.map(read_file, paths):
                if not records:
                    raise LibertyError(f"{file_name}: no cell")
                for record in records:
                    name = record["cell"]
                    sources.setdefault(name, []).append(file_name)
                    previous = cells.get(name)
                    if previous and (previous["class"], previous["detail"]) != (record["class"], record["detail"]):
                        raise LibertyError(f"{name} differs between {sources[name][0]} and {file_name}")
                    cells[name] = record
    except LibertyError as error:
        sys.exit(f"approved_cells: {error}")

    scan_kinds = {r["kind"] for r in cells.values() if r["class"] == "scan_flop"}
    yield_list = {}
    flow_list = {}
    for name, record in sorted(cells.items()):
        reasons = yield_reasons(record)
        if reasons:
            yield_list[name] = reasons
        reasons = flow_reasons(record, scan_kinds)
        if reasons and name not in yield_list:
            flow_list[name] = reasons

    # OUTPUTS
    options.output_dir.mkdir(parents=True, exist_ok=True)
    (options.output_dir / "dont_use.txt").write_text("".join(f"{n}\n" for n in yield_list))
    (options.output_dir / "flow_dont_use.txt").write_text("".join(f"{n}\n" for n in flow_list))

    counts = {}
    for record in cells.values():
        counts[record["class"]] = counts.get(record["class"], 0) + 1
    lines = [
        f"Liberty files read: {len(paths)} in {options.liberty_dir}",
        f"Cells: {len(cells)} ({', '.join(f'{counts[k]} {k}' for k in sorted(counts))})",
        f"Scan flop kinds: {', '.join(sorted(str(k) for k in scan_kinds)) or 'none'}",
        "",
        f"Approved list, removed: {len(yield_list)}",
    ]
    by_reason = {}
    for reasons in yield_list.values():
        for reason in reasons:
            key = re.sub(r" \(.*\)$|, !.*$", "", reason)
            by_reason[key] = by_reason.get(key, 0) + 1
    lines += [f"  {count:4d}  {reason}" for reason, count in sorted(by_reason.items())]
    lines += [""] + [f"  {n}: {'; '.join(r)}" for n, r in yield_list.items()]
    lines += ["", f"Flow list (scan replacement), removed: {len(flow_list)}"]
    lines += [f"  {n}: {'; '.join(r)}" for n, r in flow_list.items()]
    (options.output_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5 + len(by_reason) + 1]))
    print(f"Flow list, removed: {len(flow_list)}")


if __name__ == "__main__":
    main()
