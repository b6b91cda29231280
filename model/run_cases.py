#!/usr/bin/env python3

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rmm_model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def expand_repeats(reports):
    """A report line with "repeat": {"count": n, "tod_step": p} stands for n reports of
    consecutive bins whose boundary times are p apart."""
    for report in reports:
        repeat = report.get("repeat", {"count": 1, "tod_step": 0})
        for i in range(repeat["count"]):
            header = dict(report["header"], bin=report["header"]["bin"] + i,
                          tod=report["header"]["tod"] + i * repeat["tod_step"])
            closing = dict(report["closing"], bin=report["closing"]["bin"] + i)
            yield dict(report, header=header, closing=closing)


def normal_reports(reports):
    result = []
    for report in expand_repeats(reports):
        records = []
        for record in report.get("records", []):
            classes = record["class"]
            if isinstance(classes, str):
                classes = [classes]
            streams = record["streams"] if "streams" in record else [record["stream"]]
            records.extend({"stream": stream, "frames": record["frames"],
                            "bytes": record["bytes"], "class": sorted(classes)}
                           for stream in rmm_model.stream_list(streams))
        records.sort(key=lambda record: record["stream"])
        result.append({"header": report["header"], "records": records,
                       "closing": report["closing"], "relaxed": report.get("relaxed", False),
                       "drops_free": report.get("drops_free", False)})
    return result


def normal_responses(responses):
    keys = ("address", "tag", "status", "data", "data_in", "data_range")
    return [dict({key: response[key] for key in keys if key in response},
                 optional=response.get("optional", False)) for response in responses]


def normal_bursts(bursts):
    keys = ("kind", "window", "peak", "tod")
    return {str(channel): [dict({key: event[key] for key in keys},
                                optional=event.get("optional", False)) for event in events]
            for channel, events in bursts.items() if events}


def differences(name, seen, wanted):
    """Describe where two normalized lists or dicts part."""
    if seen == wanted:
        return []
    if isinstance(seen, list) and isinstance(wanted, list):
        lines = []
        if len(seen) != len(wanted):
            lines.append(f"{name}: model gives {len(seen)}, case expects {len(wanted)}")
        for index, (one, other) in enumerate(zip(seen, wanted)):
            lines.extend(differences(f"{name}[{index}]", one, other))
        return lines
    if isinstance(seen, dict) and isinstance(wanted, dict):
        lines = []
        for key in sorted(set(seen) | set(wanted)):
            lines.extend(differences(f"{name}.{key}", seen.get(key), wanted.get(key)))
        return lines
    return [f"{name}: model gives {seen}, case expects {wanted}"]


def beat_problems(case, prediction):
    problems = []
    for check in case.get("beats", []):
        beat = int(check["hex"], 16)
        message = check["message"]
        encoded = rmm_model.encode_message(message)
        if encoded != beat:
            problems.append(f"beat of {message}: encoded {encoded:032x}, case has {beat:032x}")
        try:
            decoded = rmm_model.decode_beat(beat)
        except ValueError as error:
            problems.append(f"beat {beat:032x}: {error}")
            continue
        if decoded != [message]:
            problems.append(f"beat {beat:032x}: decoded {decoded}, case has {message}")
    if "output" in case:
        beats = [int(text, 16) for text in case["output"]]
        problems.extend("typed output: " + line
                        for line in rmm_model.check_beats(prediction, beats))
    return problems


def run_case(path):
    case = json.loads(path.read_text())
    prediction = rmm_model.predict(case)
    expect = case["expect"]
    problems = []
    problems += differences("reports", normal_reports(prediction["reports"]),
                            normal_reports(expect.get("reports", [])))
    problems += differences("responses", normal_responses(prediction["responses"]),
                            normal_responses(expect.get("responses", [])))
    problems += differences("bursts", normal_bursts(prediction["bursts"]),
                            normal_bursts(expect.get("bursts", {})))
    problems += beat_problems(case, prediction)

    problems += checker_problems(prediction)
    return problems


def checker_problems(prediction):
    """The checker must pass legal outputs of the prediction and fail broken ones."""
    messages = rmm_model.example_messages(prediction)
    problems = ["legal output: " + line for line in
                rmm_model.check_beats(prediction, rmm_model.pack_beats(messages))]

    records = [i for i, message in enumerate(messages) if message["type"] == "record"]
    exact = [i for i in records if not report_of(prediction, messages, i).get("relaxed")]
    if exact:
        # The closing is made to agree with what is left.
        broken = [dict(message) for message in messages]
        closing = next(i for i in range(exact[0], len(broken)) if broken[i]["type"] == "closing")
        broken[closing]["records"] -= 1
        del broken[exact[0]]
        if not rmm_model.check_messages(prediction, broken):
            problems.append("checker passes an output with a record missing")

    problems.extend(seen_problems(prediction, messages))

    cut = cut_short(prediction, messages)
    if cut is not None:
        counted, uncounted = cut
        problems.extend("cut-short output: " + line
                        for line in rmm_model.check_messages(prediction, counted))
        if not rmm_model.check_messages(prediction, uncounted):
            problems.append("checker passes a cut-short output whose drops are not counted")
    return problems


def seen_problems(prediction, messages):
    """From release 1.1 on, the checker must fail a burst_seen bit that is wrong, and must
    move the flag of a missing CHANNEL_STATUS read to the next read of that register."""
    problems = []
    answers = [i for i, message in enumerate(messages) if message["type"] == "response"]
    pairs = list(zip(answers, prediction["responses"]))
    exact = [index for index, response in pairs
             if "burst_seen" in response and not response.get("optional")]
    if exact:
        flipped = [dict(message) for message in messages]
        flipped[exact[0]]["data"] ^= 1 << rmm_model.SEEN_BIT
        if not rmm_model.check_messages(prediction, flipped):
            problems.append("checker passes a CHANNEL_STATUS read with burst_seen flipped")

    for number, (index, response) in enumerate(pairs):
        if not (response.get("optional") and response.get("burst_seen")):
            continue
        following = [(other, item) for other, item in pairs[number + 1:]
                     if item["address"] == response["address"]]
        if not following or following[0][1]["burst_seen"]:
            continue
        unmoved = [message for i, message in enumerate(messages) if i != index]
        moved = [dict(message) for message in messages]
        moved[following[0][0]]["data"] |= 1 << rmm_model.SEEN_BIT
        del moved[index]
        problems.extend("missing read, flag moved on: " + line
                        for line in rmm_model.check_messages(prediction, moved))
        if not rmm_model.check_messages(prediction, unmoved):
            problems.append("checker passes a missing CHANNEL_STATUS read whose flag is lost")
        break
    return problems


def report_of(prediction, messages, index):
    headers = sum(1 for message in messages[:index] if message["type"] == "header")
    return prediction["reports"][headers - 1]


def cut_short(prediction, messages):
    """Drop the last record of the first stalled report that has records and a report after
    it, and count it in that next report, as a sweep cut by the next boundary would."""
    reports = prediction["reports"]
    for number, report in enumerate(reports[:-1]):
        if not report.get("relaxed") or not report["records"]:
            continue
        closing = [i for i, message in enumerate(messages) if message["type"] == "closing"]
        victim = closing[number] - 1
        counted = [dict(message) for message in messages]
        counted[closing[number]]["records"] -= 1
        nearest = counted[closing[number + 1]]
        nearest["dropped_words"] += 1
        nearest["dropped_frames"] += counted[victim]["frames"]
        nearest["dropped_bytes"] += counted[victim]["bytes"]
        del counted[victim]
        uncounted = [dict(message) for message in messages]
        uncounted[closing[number]]["records"] -= 1
        del uncounted[victim]
        return counted, uncounted
    return None


def main():
    parser = argparse.ArgumentParser(description="run the directed cases of the model")
    parser.add_argument("--expect-fail", action="store_true",
                        help="every case must fail (default folder tests/cases/negative)")
    parser.add_argument("paths", nargs="*", type=pathlib.Path)
    arguments = parser.parse_args()

    paths = arguments.paths or [CASES / "negative" if arguments.expect_fail else CASES]
    files = []
    for path in paths:
        files.extend(sorted(path.glob("*.json")) if path.is_dir() else [path])
    missing = [path for path in files if not path.is_file()]
    if not files or missing:
        print("no cases found" if not files else f"no such case: {missing[0]}")
        return 1

    passed = 0
    failed = 0
    for path in files:
        try:
            problems = run_case(path)
        except (rmm_model.NotModeled, ValueError, KeyError, AssertionError) as error:
            problems = [f"{type(error).__name__}: {error}"]
        if arguments.expect_fail:
            good = bool(problems)
            verdict = "FAILS AS EXPECTED" if good else "PASSES BUT MUST FAIL"
        else:
            good = not problems
            verdict = "PASS" if good else "FAIL"
        print(f"{verdict} {path.name}")
        for line in problems[:20]:
            print("    " + line)
        if len(problems) > 20:
            print(f"    ... {len(problems) - 20} more")
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
