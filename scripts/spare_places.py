import argparse
import random
import re
import sys

import numpy as np

# Distances are Manhattan paths on a 1 um grid. Macros and their halos block M1 to M4, so grid nodes inside them
# carry no path. The planner keeps a margin of one grid step, so that the finer check of the routed layout passes.
GRID = 1.0
HALO = 2.0
MARGIN = 1.0
CANDIDATE_PITCH = 2
RESTARTS = 30

# Units of the 15 um rule outside the west band. The formatter's queue and delay storage and the readout data
# take the 25 um rule, since a change of function lands in its control.
FORMATTER_STORAGE = re.compile(r"u_formatter\.(g_queue\[\d+\]\.g_entry|g_control\[\d+\]\.entry|g_delay\[\d+\]\.entry|beat_data)")
BURST_JUDGEMENT = re.compile(
    r"u_burst\.g_channel\[\d+\]\.u_channel\.(match|judged|start_reached|below_end|above_peak|in_burst|event_held|event_end)\b")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    rows = []
    components = []
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((float(fields[3]) / units, float(fields[4]) / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line.strip() + " "
                if statement.rstrip().endswith(";"):
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        components.append((match.group(1).replace("\\", ""), match.group(2),
                                           float(match.group(3)) / units, float(match.group(4)) / units, match.group(5)))
                    statement = ""
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, rows, components


class Floor:
    def __init__(self, die, rows, components, sizes):
        self.width, self.height = die[2], die[3]
        self.core_west = min(x for x, _ in rows)
        self.columns = int(self.width / GRID) + 1
        self.lines = int(self.height / GRID) + 1
        self.blocked = np.zeros((self.columns, self.lines), bool)
        self.macros = []
        for name, master, x, y, orient in components:
            if "_ASAP7_" in master:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x - HALO, y - HALO, x + width + HALO, y + height + HALO)
            self.macros.append((name, box))
            self.blocked[self.node_span(box[0], box[2]), self.node_span(box[1], box[3])] = True
        self.channels = self.find_channels()

    def node_span(self, low, high):
        return slice(int(np.ceil(low / GRID - 0.5)), int(np.floor(high / GRID - 0.5)) + 1)

    # A channel is the gap between two facing macros of one row that is narrower than 12 um.
    def find_channels(self):
        channels = []
        for _, west in self.macros:
            for _, east in self.macros:
                gap = east[0] - west[2]
                if 0.5 < gap < 12.0 and abs(west[1] - east[1]) < 1.0:
                    low, high = max(west[1], east[1]), min(west[3], east[3])
                    closed_north = self.height - high < low
                    channels.append((west[2], low, east[0], high, closed_north))
        return channels

    def node(self, x, y):
        column = min(max(int(round(x / GRID - 0.5)), 0), self.columns - 1)
        line = min(max(int(round(y / GRID - 0.5)), 0), self.lines - 1)
        if not self.blocked[column, line]:
            return column, line
        free = [(abs(dx) + abs(dy), column + dx, line + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                if not self.blocked[column + dx, line + dy]]
        return min(free)[1:]

    def in_channel(self, x, y):
        for channel in self.channels:
            if channel[0] <= x <= channel[2] and channel[1] <= y <= channel[3]:
                return channel
        return None

    def rule(self, name, x, y):
        channel = self.in_channel(x, y)
        if channel:
            low, high, closed_north = channel[1], channel[3], channel[4]
            closed_half = y > (low + high) / 2 if closed_north else y < (low + high) / 2
            return 40.0 if closed_half else 25.0
        if x < self.core_west + 25.0:
            return 15.0
        if name.startswith("u_formatter.") and not FORMATTER_STORAGE.match(name):
            return 15.0
        if BURST_JUDGEMENT.match(name):
            return 15.0
        return 25.0

    def distances(self, column, line, reach):
        distance = np.full((self.columns, self.lines), np.inf)
        distance[column, line] = 0.0
        for _ in range(int(reach / GRID)):
            step = distance.copy()
            step[1:, :] = np.minimum(step[1:, :], distance[:-1, :] + GRID)
            step[:-1, :] = np.minimum(step[:-1, :], distance[1:, :] + GRID)
            step[:, 1:] = np.minimum(step[:, 1:], distance[:, :-1] + GRID)
            step[:, :-1] = np.minimum(step[:, :-1], distance[:, 1:] + GRID)
            step[self.blocked] = np.inf
            distance = step
        return distance


# GREEDY COVER
# Half of the restarts take the place that covers most open cells, the other half first take the open cell that
# fewest places reach. Places that a solution no longer needs are dropped, and the smallest solution wins.
def cover(places, reach, demand, seed):
    rng = random.Random(seed)
    best = None
    for restart in range(RESTARTS):
        open_nodes = demand.copy()
        chosen = []
        while open_nodes.any():
            if restart % 2 == 0:
                gains = reach[:, open_nodes].sum(1)
                pick = rng.choice(list(np.flatnonzero(gains == gains.max())))
            else:
                reached = reach[:, open_nodes].sum(0)
                nodes = np.flatnonzero(open_nodes)
                node = rng.choice(list(nodes[reached == reached.min()]))
                options = np.flatnonzero(reach[:, node])
                gains = reach[options][:, open_nodes].sum(1)
                pick = options[rng.choice(list(np.flatnonzero(gains == gains.max())))]
            if reach[pick, open_nodes].sum() == 0:
                sys.exit(f"no place reaches {open_nodes.sum()} grid nodes of cells")
            chosen.append(int(pick))
            open_nodes &= ~reach[pick]
        dropped = True
        while dropped:
            dropped = False
            for pick in sorted(chosen, key=lambda index: reach[index, demand].sum()):
                rest = [index for index in chosen if index != pick]
                if reach[rest][:, demand].any(0).sum() == demand.sum():
                    chosen = rest
                    dropped = True
                    break
        if best is None or len(chosen) < len(best):
            best = chosen
    return [places[index] for index in best]


def main():
    parser = argparse.ArgumentParser(description="Places of the spare cell clusters on a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    die, rows, components = read_def(args.def_file)
    floor = Floor(die, rows, components, read_sizes(args.lef))

    # CELLS AND THEIR RULES
    need = np.full((floor.columns, floor.lines), np.inf)
    sizes = read_sizes(args.lef)
    for name, master, x, y, orient in components:
        if "_ASAP7_" not in master or master.startswith(PHYSICAL):
            continue
        width, height = sizes[master]
        centre_x, centre_y = x + width / 2, y + height / 2
        column, line = floor.node(centre_x, centre_y)
        need[column, line] = min(need[column, line], floor.rule(name, centre_x, centre_y))
    demand = np.isfinite(need).ravel()
    need = need.ravel()

    # PLACES
    # Clusters go on the rows, outside macros, halos and channels.
    row_low = min(y for _, y in rows)
    row_high = max(y for _, y in rows) + 0.27
    places = []
    for column in range(2, floor.columns - 2, CANDIDATE_PITCH):
        for line in range(2, floor.lines - 2, CANDIDATE_PITCH):
            x, y = (column + 0.5) * GRID, (line + 0.5) * GRID
            if floor.blocked[column, line] or floor.in_channel(x, y) or not row_low + 1 < y < row_high - 1:
                continue
            if x < floor.core_west + 1 or x > floor.width - 1:
                continue
            places.append((column, line))
    reach = np.zeros((len(places), floor.columns * floor.lines), bool)
    for index, (column, line) in enumerate(places):
        reach[index] = (floor.distances(column, line, 40.0).ravel() + MARGIN <= need) & demand

    chosen = sorted(cover(places, reach, demand, args.seed), key=lambda place: (place[0], place[1]))

    # OUTPUT
    with open(args.output, "w") as handle:
        for index, (column, line) in enumerate(chosen):
            x, y = (column + 0.5) * GRID, (line + 0.5) * GRID
            handle.write(f"spare{index:02d} {x:.3f} {y:.3f}\n")
    print(f"{len(chosen)} clusters for {int(demand.sum())} grid nodes of cells, {len(places)} places tried")


if __name__ == "__main__":
    main()
