#!/usr/bin/env python3
"""Time per deck part, per rule and per step of the sign-off's DRC and LVS, for one run or two."""

import argparse
import datetime
import os
import re
import sys

LINE = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d) [+-]\d{4}: Memory Usage \((\d+)K\) : (.*)$")
POLYGONS = re.compile(r"^(\w+) has (\d+) polygons$")
COMPLETED = re.compile(r"completed in ([\d.]+) seconds")
LISTED_RULE = re.compile(r"^Rule (\S+): \d+ error")


def fail(message):
    print(f"deck_times: {message}", file=sys.stderr)
    sys.exit(2)


def stamp(text):
    return datetime.datetime.strptime(text, "%Y-%m-%d %H:%M:%S").replace(tzinfo=datetime.timezone.utc).timestamp()


def step_name(message):
    """Name of the step that a log line starts, or None for a line inside one."""
    rule = re.match(r"Executing rule (\S+)", message)
    if rule:
        return "rule " + rule.group(1)
    derivation = re.match(r"Starting (.+ derivations)", message)
    if derivation:
        return derivation.group(1)
    table = re.match(r"Starting ([\d.]+\.? .+)", message)
    if table:
        return "table " + table.group(1)
    if message == "Read in polygons from layers.":
        return "reading layers"
    if message.startswith("Loading database to memory"):
        return "setup"
    if message.startswith("Total no. of polygons"):
        return "setup after reading"
    return None


def deck_log(path):
    """A part's steps with their seconds, its rules, polygons per layer, times and peak memory."""
    part = {"steps": {}, "rules": [], "polygons": {}, "total": None, "peak": 0, "start": None, "end": None}
    current, since = "start", None
    with open(path, errors="replace") as stream:
        for text in stream:
            text = text.rstrip("\n")
            listed = LISTED_RULE.match(text)
            if listed:
                part["rules"].append(listed.group(1))
                continue
            match = LINE.match(text)
            if not match:
                continue
            time, memory, message = stamp(match.group(1)), int(match.group(2)), match.group(3).strip()
            part["peak"] = max(part["peak"], memory)
            if since is None:
                since = part["start"] = time
            count = POLYGONS.match(message)
            if count:
                part["polygons"][count.group(1)] = int(count.group(2))
            done = COMPLETED.search(message)
            if done:
                part["total"] = float(done.group(1))
            name = step_name(message)
            if name:
                part["steps"][current] = part["steps"].get(current, 0) + time - since
                current, since = name, time
                if name.startswith("rule "):
                    part["rules"].append(name[5:])
            part["end"] = time
    if since is None:
        fail(f"no timed line in {path}")
    if part["total"] is None:
        fail(f"{path} has no completion line, so the part did not finish")
    part["steps"][current] = part["steps"].get(current, 0) + part["end"] - since
    # The extra rules log no time per rule, so their whole run shows as one step
    if set(part["steps"]) <= {"start", "setup"} and part["rules"]:
        part["steps"] = {"rules, untimed": sum(part["steps"].values())}
    with open(path + ".cmd") as stream:
        threads = re.search(r"-rd threads=(\d+)", stream.read())
    part["threads"] = int(threads.group(1)) if threads else None
    return part


def lvs_times(folder):
    """Extraction steps from the files' times, since Magic's log carries none."""
    command = os.path.join(folder, "extract.log.cmd")
    log = os.path.join(folder, "extract.log")
    if not os.path.isdir(folder):
        fail(f"{folder} is missing")
    names = os.listdir(folder)
    masters = [os.path.join(folder, name) for name in names if re.match(r"master\d+x\.ext$", name)]
    tops = [os.path.join(folder, name) for name in names if name.endswith(".ext") and not name.startswith("master")]
    if not (os.path.exists(command) and os.path.exists(log) and len(tops) == 1):
        fail(f"{folder} lacks the extraction's command, log or top .ext file")
    with open(log, errors="replace") as stream:
        if "SCRIPT FINISHED" not in stream.read():
            fail(f"{log} did not finish")
    start = os.path.getmtime(command)
    top = os.path.getmtime(tops[0])
    end = os.path.getmtime(log)
    # The cells' own .ext files can be missing from a run, and then only the whole is known
    cells = max(os.path.getmtime(path) for path in masters) if masters else None
    return {
        "start": start,
        "reading and cell extraction": cells - start if cells else None,
        "top-level extraction": top - cells if cells else None,
        "whole extraction": end - start,
        "end": end,
    }


def run(folder):
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        fail(f"{drc} is missing")
    parts = {}
    for name in ["front", "back", "wells"] + sorted(
            name[:-4] for name in os.listdir(drc) if re.match(r"extra\d+\.log$", name)):
        path = os.path.join(drc, name + ".log")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        parts[name] = deck_log(path)
    marker = os.path.join(folder, ".signoff")
    begin = os.path.getmtime(marker) if os.path.exists(marker) else None
    checked = os.path.join(drc, "checked.gds")
    written = os.path.getmtime(checked) if os.path.exists(checked) else None
    return {"parts": parts, "lvs": lvs_times(os.path.join(folder, "lvs")), "begin": begin, "checked": written}


def seconds(value, width=7):
    return f"{value:{width}.0f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders (with drc/ and lvs/), old first")
    parser.add_argument("--top", type=int, default=15, help="slowest steps to list")
    args = parser.parse_args()
    if len(args.runs) > 2:
        parser.error("one or two runs")
    results = [run(folder) for folder in args.runs]
    for at, folder in enumerate(args.runs, 1):
        print(f"run {at}: {folder}")

    print("\nParts: start and end after the run's start, the deck's own seconds, threads, "
          "rules, peak memory (s, GB)")
    for at, result in enumerate(results, 1):
        begin = result["begin"] or min(part["start"] for part in result["parts"].values())
        if result["checked"]:
            print(f"  run {at} {'checked.gds':8} written at {result['checked'] - begin:5.0f}")
        for name, part in result["parts"].items():
            rules = len(part["rules"])
            listed = " ".join(part["rules"]) if rules <= 3 else f"{part['rules'][0]} ... {part['rules'][-1]}"
            print(f"  run {at} {name:8} {part['start'] - begin:5.0f} {part['end'] - begin:5.0f} "
                  f"{part['total']:7.1f} {part['threads']} thr {rules:4d} rules "
                  f"{part['peak'] / 1048576:5.2f} GB  {listed}")
        lvs = result["lvs"]
        print(f"  run {at} {'lvs':8} {lvs['start'] - begin:5.0f} {lvs['end'] - begin:5.0f} "
              f"{lvs['whole extraction']:7.1f} (Magic's extraction, from the files' times; cells "
              f"{seconds(lvs['reading and cell extraction'], 0)}, top {seconds(lvs['top-level extraction'], 0)})")

    print("\nPolygons per layer as the front part reads them")
    fronts = [result["parts"]["front"]["polygons"] for result in results]
    for layer in sorted({layer for front in fronts for layer in front}, key=lambda layer: -fronts[-1].get(layer, 0)):
        counts = [front.get(layer) for front in fronts]
        if not any(counts):
            continue
        row = " | ".join(f"{count:10,}" if count is not None else f"{'-':>10}" for count in counts)
        change = f"  {100.0 * (counts[1] - counts[0]) / counts[0]:+6.1f}%" if len(counts) == 2 and counts[0] else ""
        print(f"  {layer:18} {row}{change}")

    print("\nSlowest timed steps of the last run, with the first run's (s)")
    timed = []
    for name, part in results[-1]["parts"].items():
        for step, spent in part["steps"].items():
            before = results[0]["parts"].get(name, {}).get("steps", {}).get(step) if len(results) == 2 else None
            timed.append((spent, name, step, before))
    timed.sort(key=lambda entry: -entry[0])
    for spent, name, step, before in timed[:args.top]:
        print(f"  {name:8} {step:50} {seconds(before) if len(results) == 2 else ''} {spent:7.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
