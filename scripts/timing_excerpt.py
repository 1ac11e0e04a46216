#!/usr/bin/env python3
"""Worst setup and hold of each mode from a sign-off run's timing reports.

python3 scripts/timing_excerpt.py SIGNOFF_DIR OUTPUT.rst --run NAME
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "mbist"]
CHECKS = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]
PATH_TYPE = {"setup": "max", "hold": "min"}

NUMBER = r"(-?\d+\.\d+)"
DRIVER = re.compile(rf"^\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[v^]\s+(\S+)\s+\((\S+)\)$")
PIN = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[v^]\s+(\S+)\s+\((\S+)\)$")
EDGE = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
STEP = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+(?:[v^]\s+)?(\S.*?)\s*$")
TOTAL = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
RULE = re.compile(r"^-+$")
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]

CLOCK_STEPS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
BOUNDS = {"max_delay", "min_delay"}
CHECK_STEPS = {"clock uncertainty", "inter-clock uncertainty", "clock reconvergence pessimism",
               "library setup time", "library hold time", "library recovery time",
               "library removal time", "output external delay"}

# Report times have four decimals, so a sum may be off by two roundings
ROUNDING = 0.00015


def fail(message):
    print(f"FAIL timing excerpt: {message}")
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0]


def read_step(line, where):
    match = DRIVER.match(line)
    if match:
        return {"kind": "driver", "delay": float(match.group(4)), "time": float(match.group(5)),
                "pin": match.group(6), "cell": match.group(7)}
    match = PIN.match(line)
    if match:
        return {"kind": "pin", "delay": float(match.group(2)), "time": float(match.group(3)),
                "pin": match.group(4), "cell": match.group(5)}
    match = EDGE.match(line)
    if match:
        return {"kind": "edge", "delay": float(match.group(1)), "time": float(match.group(2)),
                "clock": match.group(3), "edge": match.group(4)}
    match = STEP.match(line)
    if match and match.group(3) in CLOCK_STEPS | BOUNDS | CHECK_STEPS | {"input external delay"}:
        return {"kind": match.group(3), "delay": float(match.group(1)), "time": float(match.group(2))}
    fail(f"{where}: unparsed line: {line.strip()}")


def read_section(rows, total):
    """Steps of the arrival or required section, up to its total."""
    steps = []
    time = 0.0
    offset = 0.0
    for where, line in rows:
        match = TOTAL.match(line)
        if match:
            if match.group(2) != total:
                fail(f"{where}: {match.group(2)} where {total} was due")
            value = float(match.group(1))
            if abs(value - time) > ROUNDING:
                fail(f"{where}: {total} {value} is not the last step's time {time}")
            return steps, value
        if RULE.match(line) or "slack (" in line:
            fail(f"{where}: no {total} before this line")
        step = read_step(line, where)
        due = time + step["delay"]

        # The launch clock of an input port's path is printed from zero after
        # its source latency, and the external delay adds the edge back
        restart = steps and steps[-1]["kind"] == "clock source latency" and step["kind"] in ("pin", "driver")
        if abs(step["time"] + offset - due) <= ROUNDING:
            pass
        elif offset and step["kind"] == "input external delay" and abs(step["time"] - due) <= ROUNDING:
            offset = 0.0
        elif restart and total == "data arrival time" and abs(step["time"] - step["delay"]) <= ROUNDING:
            offset = due - step["time"]
        else:
            fail(f"{where}: the time does not add up: {line.strip()}")
        time = step["time"] + offset
        step["at"] = time
        steps.append(step)
    fail(f"{rows[-1][0] if rows else 'end of report'}: the report ends before the {total}")


def launch(steps, start, where):
    """Launch clock arrival, data path steps and stage count of the arrival section."""
    edge = steps[0] if steps and steps[0]["kind"] == "edge" else None
    external = [n for n, step in enumerate(steps) if step["kind"] == "input external delay"]
    if external:
        first = external[0]
        arrival = steps[first]["at"] - steps[first]["delay"]
        data = steps[first + 1:]
    else:
        own = [n for n, step in enumerate(steps) if step["kind"] in ("pin", "driver") and instance(step["pin"]) == start]
        if not own or steps[own[0]]["kind"] != "pin":
            fail(f"{where}: no clock pin of the startpoint {start}")
        arrival = steps[own[0]]["at"]
        data = steps[own[0] + 1:]
    if any(step["kind"] not in ("pin", "driver") for step in data):
        fail(f"{where}: a clock step inside the data path")
    stages = [step for step in data if step["kind"] == "driver"]
    if not stages:
        fail(f"{where}: no stage between the startpoint and the endpoint")
    clock = {"clock": edge["clock"], "edge": edge["edge"], "at": edge["time"], "arrival": arrival} if edge else None
    return clock, stages


def capture(steps, where):
    """Capture clock arrival of the required section, or its bound when it has no clock."""
    if not steps or steps[0]["kind"] not in {"edge"} | BOUNDS:
        fail(f"{where}: the required time starts with neither a clock edge nor a bound")
    checks = [n for n, step in enumerate(steps) if step["kind"] in CHECK_STEPS]
    clock_path = steps[:checks[0]] if checks else steps
    if any(step["kind"] not in CHECK_STEPS for step in steps[len(clock_path):]):
        fail(f"{where}: a clock step after the checks of the required time")
    first = steps[0]
    if first["kind"] in BOUNDS:
        if len(clock_path) != 1:
            fail(f"{where}: a clock path after the {first['kind']} bound")
        return {"bound": first["kind"], "at": first["time"]}
    return {"clock": first["clock"], "edge": first["edge"], "at": first["time"], "arrival": clock_path[-1]["at"]}


def read_path(rows, report, check):
    """One path from Startpoint to slack, every line accounted for."""
    rows = [(where, line) for where, line in rows if line.strip()]
    head = {}
    field = None
    position = 0
    for position, (where, line) in enumerate(rows):
        if line.startswith("Startpoint:") or line.startswith("Endpoint:"):
            field = "start" if line.startswith("Startpoint:") else "end"
            head[field] = line.split(":", 1)[1].strip()
        elif re.match(r"^\s+\(.*\)$", line) and field:
            head[field] += " " + line.strip()
        elif line.startswith("Path Group:"):
            head["group"] = line.split(":", 1)[1].strip()
            field = None
        elif line.startswith("Path Type:"):
            head["type"] = line.split(":", 1)[1].strip()
        elif line.split() == COLUMNS:
            break
        else:
            fail(f"{where}: unparsed line in a path's head: {line.strip()}")
    where = rows[0][0]
    for key in ["start", "end", "group", "type"]:
        if key not in head:
            fail(f"{where}: a path without its {key}")
    if head["type"] != PATH_TYPE[check]:
        fail(f"{where}: a {head['type']} path in a {check} report")
    if position + 1 >= len(rows) or not RULE.match(rows[position + 1][1]):
        fail(f"{where}: no rule under the column names")
    rest = rows[position + 2:]

    arrival_steps, arrival = read_section(rest, "data arrival time")
    rest = rest[len(arrival_steps) + 1:]
    required_steps, required = read_section(rest, "data required time")
    rest = rest[len(required_steps) + 1:]

    # Summary: the two totals between rules, then the slack
    expected = [("rule", None), ("data required time", required), ("data arrival time", -arrival), ("rule", None)]
    if len(rest) != len(expected) + 1:
        fail(f"{where}: the summary has {len(rest)} lines, not {len(expected) + 1}")
    for (line_where, line), (kind, value) in zip(rest, expected):
        match = TOTAL.match(line)
        if kind == "rule" and RULE.match(line):
            continue
        if not match or match.group(2) != kind or abs(float(match.group(1)) - value) > ROUNDING:
            fail(f"{line_where}: unparsed summary line: {line.strip()}")
    slack_where, slack_line = rest[-1]
    match = SLACK.match(slack_line)
    if not match:
        fail(f"{slack_where}: unparsed slack line: {slack_line.strip()}")
    slack = float(match.group(1))
    margin = required - arrival if check == "setup" else arrival - required
    if abs(slack - margin) > ROUNDING:
        fail(f"{slack_where}: slack {slack} is not the margin {margin:.4f} of the required and arrival times")

    start = head["start"].split(" ")[0]
    launch_clock, stages = launch(arrival_steps, start, where)
    return {"start": head["start"], "end": head["end"], "group": head["group"], "slack": slack,
            "launch": launch_clock, "capture": capture(required_steps, where),
            "arrival": arrival, "required": required, "stages": stages}


def read_paths(report, check):
    if not report.is_file():
        fail(f"no report {report}")
    paths = []
    rows = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{number}"
        if line.startswith("Startpoint:"):
            if rows is not None:
                fail(f"{where}: a path starts before the last one has its slack")
            rows = []
        if rows is None:
            # The timer's warnings stand between paths
            if line.strip() and not line.startswith("[WARNING "):
                fail(f"{where}: unparsed line between paths: {line.strip()}")
            continue
        rows.append((where, line))
        if "slack (" in line:
            paths.append(read_path(rows, report, check))
            rows = None
    if rows is not None:
        fail(f"{report}: the last path has no slack")
    if not paths:
        fail(f"{report}: no path")
    return paths


def clock_text(clock):
    if "bound" in clock:
        return f"none, {clock['bound']} of {clock['at'] * 1000:.1f} ps"
    return f"{clock['arrival'] * 1000:.1f} ps ({clock['clock']} {clock['edge']} edge at {clock['at'] * 1000:.1f} ps)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--command", default="make timing-paths", help="the command that makes the output, for its first line")
    args = parser.parse_args()

    summary = []
    excerpts = []
    for mode in MODES:
        row = [mode]
        worst = {}
        for check, corner in CHECKS:
            paths = read_paths(args.signoff_dir / "timing" / mode / corner / f"{check}.rpt", check)
            path = min(paths, key=lambda p: p["slack"])
            row.append(f"{path['slack'] * 1000:+.1f}")
            if check not in worst or path["slack"] < worst[check][0]["slack"]:
                worst[check] = (path, corner)
        summary.append(row)
        for check in ["setup", "hold"]:
            path, corner = worst[check]
            excerpts.append((mode, check, corner, path))

    lines = [
        f".. Generated by scripts/timing_excerpt.py ({args.command}) from the timing reports of {args.run}. Do not edit.",
        "",
        "Worst paths by mode",
        "===================",
        "",
        f"Slack in ps from {args.run}, each mode and corner timed on its own with sign-off's extraction.",
        "Each path gives the arrival of its launch and capture clocks with the edge that each follows, and its",
        "stages, one for each cell or input port that drives a net of the data path.",
        "",
        "======  ==========  =========  =========",
        "mode    setup (SS)  hold (SS)  hold (FF)",
        "======  ==========  =========  =========",
    ]
    for row in summary:
        lines.append(f"{row[0]:<6}  {row[1]:>10}  {row[2]:>9}  {row[3]:>9}")
    lines += ["======  ==========  =========  =========", ""]
    for mode, check, corner, path in excerpts:
        title = f"{mode}, worst {check} ({corner})"
        lines += [title, "-" * len(title), "", "::", ""]
        lines.append(f"    Startpoint: {path['start']}")
        lines.append(f"    Endpoint:   {path['end']}")
        lines.append(f"    Path group: {path['group']}")
        lines.append(f"    Slack:      {path['slack'] * 1000:+.1f} ps")
        lines.append(f"    Launch clock arrival:  {clock_text(path['launch']) if path['launch'] else 'none'}")
        lines.append(f"    Capture clock arrival: {clock_text(path['capture'])}")
        lines.append(f"    Data arrival time:     {path['arrival'] * 1000:.1f} ps")
        lines.append(f"    Data required time:    {path['required'] * 1000:.1f} ps")
        lines.append(f"    Stages:                {len(path['stages'])}")
        lines.append("    Largest stage delays:")
        for stage in sorted(path["stages"], key=lambda s: s["delay"], reverse=True)[:3]:
            lines.append(f"      {stage['delay'] * 1000:6.1f} ps  {stage['pin']} ({stage['cell']})")
        lines.append("")
    args.output.write_text("\n".join(lines))
    print(f"PASS timing excerpt: {len(excerpts)} paths written to {args.output}")


if __name__ == "__main__":
    main()
