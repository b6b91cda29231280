#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

# Paths run on a 0.5 um grid round the macros, since they block M1 to M4, and round a 2 um halo about each.
GRID = 0.5
HALO = 2.0
MEMBER_REACH = 5.0
WEST_BAND = 25.0
CHANNEL_GAP = (0.5, 12.0)
CHANNEL_ALIGNMENT = 1.0

MIX = {
    "SDFHx1_ASAP7_75t_R": 1,
    "NAND3x1_ASAP7_75t_R": 1,
    "NOR3x1_ASAP7_75t_R": 1,
    "XOR2xp5_ASAP7_75t_R": 1,
    "NOR2xp67_ASAP7_75t_R": 2,
    "AOI22xp5_ASAP7_75t_R": 1,
    "OAI22xp5_ASAP7_75t_R": 1,
    "BUFx2_ASAP7_75t_R": 1,
    "NAND2xp5_ASAP7_75t_R": 2,
    "INVx1_ASAP7_75t_R": 2,
    "TIEHIx1_ASAP7_75t_R": 1,
    "TIELOx1_ASAP7_75t_R": 1,
}

SPARE_MEMBER = re.compile(r"(spare\d\d)_\w+$")
# A far spare flop's clock buffer stands beside its leaf's register, not in the cluster, and is no spare.
CLOCK_BUFFER = re.compile(r"spare\d\d_clock_buffer$")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Regions and their limits, in the order of the report. A cell takes the first region that holds it.
# The formatter's queue, delay and readout storage is held to the 25 um rule, since changes land in its control.
FORMATTER_STORAGE = re.compile(r"u_formatter\.(g_queue\[\d+\]\.g_entry|g_control\[\d+\]\.entry|g_delay\[\d+\]\.entry|beat_data)")
BURST_JUDGEMENT = re.compile(
    r"u_burst\.g_channel\[\d+\]\.u_channel\.(match|judged|start_reached|below_end|above_peak|in_burst|event_held|event_end)\b")
REGIONS = [
    ("channel closed half", 40.0),
    ("channel open half", 25.0),
    ("west band", 15.0),
    ("formatter control", 15.0),
    ("burst judgement", 15.0),
    ("elsewhere", 25.0),
]


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master:
                    classes.setdefault(master, words[1])
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    units = None
    die = None
    row_west = None
    components = []
    inside = False
    placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("ROW "):
                x = float(line.split()[3]) / units
                row_west = x if row_west is None else min(row_west, x)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placement.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if die is None or row_west is None or not components:
        raise ValueError(f"{path} lacks a DIEAREA, ROWs or placed COMPONENTS")
    return die, row_west, components


def box_of(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# CHANNELS

def find_channels(grown, die_height):
    """Gaps between grown macro boxes of one row, as (west, south, east, north, edge of the closed half)."""
    # The half at the die edge is closed, since routes enter the channel from its other end only.
    channels = []
    for west in grown:
        for east in grown:
            gap = east[0] - west[2]
            if not CHANNEL_GAP[0] <= gap <= CHANNEL_GAP[1] or abs(east[1] - west[1]) > CHANNEL_ALIGNMENT:
                continue
            south, north = max(west[1], east[1]), min(west[3], east[3])
            if south < north:
                closed = "north" if (south + north) / 2 > die_height / 2 else "south"
                channels.append((west[2], south, east[0], north, closed))
    return channels


def region_of(name, x, y, channels, west_edge):
    for west, south, east, north, closed in channels:
        if west <= x <= east and south <= y <= north:
            middle = (south + north) / 2
            return "channel closed half" if (y >= middle) == (closed == "north") else "channel open half"
    if x < west_edge + WEST_BAND:
        return "west band"
    if name.startswith("u_formatter.") and not FORMATTER_STORAGE.match(name):
        return "formatter control"
    if BURST_JUDGEMENT.match(name):
        return "burst judgement"
    return "elsewhere"


# GRID SEARCH

def spread(seeds, labels, passable):
    """Multi-source breadth-first search: steps from the nearest seed and that seed's label, -1 where none reaches."""
    steps = np.where(seeds, 0, -1)
    owner = np.where(seeds, labels, -1)
    frontier = seeds.copy()
    step = 0
    while frontier.any():
        step += 1
        reached = np.zeros_like(frontier)
        new_owner = np.full(owner.shape, -1)
        for target, source in ((np.s_[1:, :], np.s_[:-1, :]), (np.s_[:-1, :], np.s_[1:, :]),
                               (np.s_[:, 1:], np.s_[:, :-1]), (np.s_[:, :-1], np.s_[:, 1:])):
            fresh = frontier[source] & passable[target] & (steps[target] < 0) & ~reached[target]
            new_owner[target][fresh] = owner[source][fresh]
            reached[target] |= fresh
        steps[reached] = step
        owner[reached] = new_owner[reached]
        frontier = reached
    return steps, owner


class Grid:
    def __init__(self, die, blockages):
        self.columns = int(np.ceil(die[2] / GRID))
        self.lines = int(np.ceil(die[3] / GRID))
        xs = (np.arange(self.columns) + 0.5) * GRID
        ys = (np.arange(self.lines) + 0.5) * GRID
        self.free = np.ones((self.columns, self.lines), bool)
        for west, south, east, north in blockages:
            self.free[np.ix_((xs >= west) & (xs <= east), (ys >= south) & (ys <= north))] = False

        # A point on a blocked node is moved to the nearest free one.
        indices = np.arange(self.free.size).reshape(self.free.shape)
        _, self.nearest_free = spread(self.free, indices, np.ones_like(self.free))

    def node(self, x, y):
        column = np.clip((np.asarray(x) / GRID).astype(int), 0, self.columns - 1)
        line = np.clip((np.asarray(y) / GRID).astype(int), 0, self.lines - 1)
        return np.unravel_index(self.nearest_free[column, line], self.free.shape)


def main():
    parser = argparse.ArgumentParser(description="Distance of each standard cell to its nearest spare cluster")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the spare clusters")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    try:
        sizes, classes = read_lef(args.lef)
        die, west_edge, components = read_def(args.def_path)
    except (OSError, ValueError, IndexError, TypeError) as error:
        sys.exit(f"spare distance: could not run ({error})")
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        shown = ", ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
        sys.exit(f"spare distance: could not run, the LEFs lack {shown}")

    # SORT COMPONENTS
    members = defaultdict(list)
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        box = box_of(master, x, y, orient, sizes)
        spare = SPARE_MEMBER.match(name)
        if classes.get(master) == "BLOCK":
            macros.append(box)
        elif CLOCK_BUFFER.match(name):
            continue
        elif spare:
            members[spare.group(1)].append((name, master, *centre(box)))
        elif STANDARD_CELL.match(master) and not PHYSICAL_CELL.match(master):
            cells.append((name, *centre(box)))
    if not members:
        sys.exit(f"spare distance: could not run, {args.def_path} holds no spare cluster")
    failures = []

    # CLUSTERS
    places = {}
    complete = []
    print(f"{len(members)} clusters")
    for cluster in sorted(members):
        found = members[cluster]
        place = (sum(member[2] for member in found) / len(found), sum(member[3] for member in found) / len(found))
        places[cluster] = place
        counts = Counter(member[1] for member in found)
        short = [f"{counts[master]} of {count} {master}" for master, count in MIX.items() if counts[master] < count]
        reach = {member[0]: abs(member[2] - place[0]) + abs(member[3] - place[1]) for member in found}
        far = [f"{name} at {distance:.1f} um" for name, distance in sorted(reach.items()) if distance > MEMBER_REACH]
        if short:
            failures.append(f"{cluster} is incomplete, with {', '.join(short)}")
        else:
            complete.append(cluster)
        if far:
            failures.append(f"{cluster} has members beyond {MEMBER_REACH:g} um of its place: {', '.join(far)}")
        state = "incomplete" if short else "complete"
        print(f"  {cluster} at ({place[0]:.2f}, {place[1]:.2f}) {state}, {len(found)} members, "
              f"farthest {max(reach.values()):.2f} um")
    if not complete:
        for failure in failures:
            print(f"FAIL spare distance: {failure}")
        print("FAIL spare distance: no complete cluster to measure from")
        return 1

    # DISTANCES
    grown = [(west - HALO, south - HALO, east + HALO, north + HALO) for west, south, east, north in macros]
    grid = Grid(die, grown)
    seeds = np.zeros_like(grid.free)
    labels = np.full(grid.free.shape, -1)
    for index, cluster in enumerate(complete):
        node = grid.node(*places[cluster])
        seeds[node] = True
        labels[node] = index
    steps, owner = spread(seeds, labels, grid.free)
    nodes = grid.node([cell[1] for cell in cells], [cell[2] for cell in cells])
    distances = np.where(steps[nodes] >= 0, steps[nodes] * GRID, np.inf)
    nearest = owner[nodes]

    # REGIONS
    channels = find_channels(grown, die[3])
    judged = defaultdict(list)
    for index, (name, x, y) in enumerate(cells):
        judged[region_of(name, x, y, channels, west_edge)].append(index)
    for region, limit in REGIONS:
        indices = judged[region]
        if not indices:
            print(f"{region:<20} no cells")
            continue
        worst = max(indices, key=lambda index: distances[index])
        name, x, y = cells[worst]
        shown = "no path" if np.isinf(distances[worst]) else f"{distances[worst]:.1f} um"
        print(f"{region:<20} {len(indices):>6} cells, worst {name} at ({x:.2f}, {y:.2f}) {shown} "
              f"of {limit:g} um, nearest {complete[nearest[worst]] if nearest[worst] >= 0 else 'none'}")
        over = [index for index in indices if distances[index] > limit]
        if over:
            failures.append(f"{region}, {len(over)} of {len(indices)} cells beyond {limit:g} um, "
                            f"worst {name} at {shown}")

    # VERDICT
    if failures:
        for failure in failures:
            print(f"FAIL spare distance: {failure}")
        return 1
    print(f"PASS spare distance: {len(cells)} cells within their limits of {len(complete)} complete clusters, "
          f"every member within {MEMBER_REACH:g} um of its place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
