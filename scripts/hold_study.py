import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

HOLD_NAME = re.compile(r"^(eco1_)?hold\d+$")
ENDPOINT = re.compile(r"^u_burst\.g_channel\\?\[(\d+)\\?\]\.u_channel\.event_time\\?\[(\d+)\\?\][^/]*/D$")


def picoseconds(value):
    return value * 1e12


def main():
    parser = argparse.ArgumentParser(description="Tabulate the hold paths into the channels' event_time registers.")
    parser.add_argument("report", help="report_checks -path_delay min -format json of those endpoints")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the flow's repair, in ps")
    args = parser.parse_args()

    text = open(args.report).read()
    if '{"checks"' not in text:
        sys.exit(f"{args.report}: no checks in the report")
    checks = json.loads(text[text.index('{"checks"'):])["checks"]
    if not checks:
        sys.exit(f"{args.report}: empty list of checks")

    # PATHS
    rows = defaultdict(list)
    cells = set()
    launches = Counter()
    for check in checks:
        match = ENDPOINT.match(check["endpoint"])
        if not match:
            sys.exit(f"unexpected endpoint {check['endpoint']}")
        source, data, target = check["source_clock_path"], check["source_path"], check["target_clock_path"]
        holds = [step["instance"] for step in data if HOLD_NAME.match(step["instance"]) and step["pin"].endswith("/A")]
        cells.update(holds)
        first = next((step for step in data if HOLD_NAME.match(step["instance"]) and step["pin"].endswith("/A")), None)
        required = picoseconds(check["required_time"])
        before_cells = picoseconds(first["arrival"]) if first else picoseconds(check["data_arrival_time"])
        shared = 0
        for launch_step, capture_step in zip(source, target):
            if launch_step["pin"] != capture_step["pin"]:
                break
            shared += 1
        split = source[shared - 1]["pin"] if shared else "none"
        launches[re.sub(r"(\\?\[\d+\\?\])?\$.*", "", check["startpoint"].split("/")[0].split(".")[-1])] += 1
        rows[int(match.group(1))].append(dict(
            cells=len(holds), skew=picoseconds(target[-1]["arrival"] - source[-1]["arrival"]),
            crpr=picoseconds(check["crpr"]), split=split, slack=picoseconds(check["slack"]),
            without=before_cells - required))

    # TABLE
    print(f"{len(checks)} endpoints, {len(cells)} hold cells in front of them, launched from "
          + ", ".join(f"{name} ({count})" for name, count in launches.most_common()))
    print(f"{'ch':>3} {'regs':>5} {'with':>5} {'cells':>6} {'split of launch and capture clocks':<34} "
          f"{'CRPR':>6} {'skew':>6} {'slack without cells':>20} {'with cells, >= margin':>22}")
    padded = 0
    for channel in sorted(rows):
        entries = rows[channel]
        with_cells = [entry for entry in entries if entry["cells"]]
        splits = Counter(entry["split"] for entry in entries).most_common(1)[0][0]
        crpr = statistics.median(entry["crpr"] for entry in entries)
        skew = statistics.median(entry["skew"] for entry in entries)
        without = [entry["without"] for entry in entries]
        already = sum(1 for entry in with_cells if entry["without"] >= args.margin)
        padded += already
        print(f"{channel:>3} {len(entries):>5} {len(with_cells):>5} {sum(e['cells'] for e in entries):>6} "
              f"{splits.split('/')[0]:<34} {crpr:>6.1f} {skew:>6.1f} "
              f"{min(without):>9.1f} / {statistics.median(without):>6.1f} {already:>22}")
    needing = sum(1 for entries in rows.values() for entry in entries if entry["without"] < 0)
    print(f"endpoints that miss hold without their cells: {needing}; with cells though {args.margin:g} ps of margin "
          f"is met without them: {padded}")


if __name__ == "__main__":
    main()
