import argparse
import glob
import statistics
import sys

import klayout.db as db

# The sign-off DRC cuts the die into a grid of windows and checks a draw of them. A window's GDS holds every shape
# that touches it, whole, so cells and the wires along a window run past its edges. The upper metals and vias (M4 to
# M7) are cut by the window across their direction, and their boxes that are shorter than two windows place the
# file on the grid.
UPPER_LAYERS = {40, 45, 50, 55, 60, 65, 70}


def window_centre(path, span):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in UPPER_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu < span:
            xs.append(box.center().x * layout.dbu)
        if box.height() * layout.dbu < span:
            ys.append(box.center().y * layout.dbu)
    if not xs or not ys:
        raise ValueError(f"{path}: no upper-layer shapes cut by the window")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser(description="Count the distinct DRC windows that sign-off runs checked.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die's size")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=14)
    parser.add_argument("--lef", action="append", default=[], help="a macro LEF file, to mark the windows over macros")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with drc/window*.gds")
    args = parser.parse_args()

    # DIE
    width = height = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                fields = line.replace("(", " ").replace(")", " ").split()
                width = (float(fields[3]) - float(fields[1])) / units
                height = (float(fields[4]) - float(fields[2])) / units
                break
    if width is None:
        sys.exit(f"{args.def_file}: no DIEAREA")

    # MACROS
    sizes = {}
    for path in args.lef:
        master = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                elif fields[:1] == ["SIZE"] and master:
                    sizes[master] = (float(fields[1]), float(fields[3]))
    macros = []
    with open(args.def_file) as handle:
        for line in handle:
            fields = line.replace("(", " ").replace(")", " ").split()
            if len(fields) > 6 and fields[0] == "-" and fields[2] in sizes and fields[4] in ("FIXED", "PLACED"):
                size_x, size_y = sizes[fields[2]]
                if fields[7] in ("E", "W", "FE", "FW"):
                    size_x, size_y = size_y, size_x
                x, y = float(fields[5]) / units, float(fields[6]) / units
                macros.append((x, y, x + size_x, y + size_y))
    if args.lef and not macros:
        sys.exit(f"{args.def_file}: no placed instance of the masters in {' '.join(args.lef)}")
    pitch_x, pitch_y = width / args.columns, height / args.rows

    # WINDOWS
    seen = {}
    total = 0
    for run in args.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            sys.exit(f"{run}: no window GDS files")
        keys = set()
        for path in files:
            x, y = window_centre(path, 2 * min(pitch_x, pitch_y))
            column, row = int(x // pitch_x), int(y // pitch_y)
            # A centre close to a grid line would make the count depend on rounding.
            if min(x / pitch_x - column, column + 1 - x / pitch_x) < 0.2 or \
                    min(y / pitch_y - row, row + 1 - y / pitch_y) < 0.2:
                sys.exit(f"{path}: centre ({x:.1f}, {y:.1f}) lies within a fifth of a window of a grid line")
            keys.add((column, row))
            seen.setdefault((column, row), []).append(run)
        if len(keys) != len(files):
            sys.exit(f"{run}: {len(files)} windows fall on {len(keys)} grid places")
        total += len(files)

    # REPORT
    windows = args.columns * args.rows
    missing = [(column, row) for row in range(args.rows) for column in range(args.columns)
               if (column, row) not in seen]
    print(f"{len(args.runs)} runs, {total} windows checked, {len(seen)} distinct of {windows}")
    print("not checked (column, row): " + (" ".join(f"({c},{r})" for c, r in missing) or "none"))
    if macros:
        def over_macro(column, row):
            left, bottom = column * pitch_x, row * pitch_y
            return any(left < right_edge and left + pitch_x > left_edge and bottom < top_edge
                       and bottom + pitch_y > bottom_edge
                       for left_edge, bottom_edge, right_edge, top_edge in macros)
        touching = [place for place in missing if over_macro(*place)]
        everywhere = sum(1 for row in range(args.rows) for column in range(args.columns) if over_macro(column, row))
        print(f"{len(macros)} macros touch {everywhere} windows; of the {len(missing)} not checked, "
              f"{len(touching)} touch a macro")


if __name__ == "__main__":
    main()
