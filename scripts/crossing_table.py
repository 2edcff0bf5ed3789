#!/usr/bin/env python3
import argparse
import os
import re
import sys

BOUND_PS = 700.0              # set_max_delay -ignore_clock_latency on every crossing
SPREAD_PS = 150.0             # bit to bit, within one bus, strictly under
STATIC_INPUTS = ("scan_en", "test_mode")
PLAN_CLOCKS = ("core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "cfg_clk")
PLAN_PAIRS = {("lane0_clk", "core_clk"), ("lane1_clk", "core_clk"), ("lane2_clk", "core_clk"),
              ("lane3_clk", "core_clk"), ("cfg_clk", "core_clk"), ("core_clk", "cfg_clk")}

# Rows of the crossing plan that must be present, with the number of capture
# flops where the plan fixes it. Buses are judged for arrival and spread.
EXPECTED = {}
for lane in range(4):
    EXPECTED[f"lane{lane} Gray write pointer"] = (4, True)
    EXPECTED[f"lane{lane} FIFO words"] = (None, False)
    EXPECTED[f"lane{lane} reset seen by core"] = (None, False)
EXPECTED["request level"] = (1, False)
EXPECTED["request address, write flag and write data"] = (49, True)
EXPECTED["acknowledge level"] = (1, False)
EXPECTED["read data and error"] = (33, True)

SYNCHRONIZER = re.compile(r"\.u_\w*(sync|reset)\w*\.[^.]+$")


class RefusedReport(Exception):
    pass


def plan_row(path):
    launch, capture = path["launch"], path["capture"]
    start, end = path["start"], path["end"]
    lane = re.fullmatch(r"lane([0-3])_clk", launch)
    if lane and capture == "core_clk":
        n = lane.group(1)
        if start.startswith(f"g_lane_rx[{n}].") and end.startswith(f"u_deskew.g_lane[{n}].u_buffer.u_sync.meta"):
            return f"lane{n} Gray write pointer"
        if (start == f"s_lane{n}_rst_n" or start.startswith(f"g_lane_reset[{n}].")) and SYNCHRONIZER.search(end):
            return f"lane{n} reset seen by core"
        if start.startswith(f"g_lane_rx[{n}].") and end.startswith("u_deskew.") and ".u_sync." not in end:
            return f"lane{n} FIFO words"
    if launch == "cfg_clk" and capture == "core_clk" and start.startswith("u_cfg_port."):
        if end.startswith("u_cfg_port.u_req_sync.meta"):
            return "request level"
        if end.startswith("u_cfg_port.") and not end.startswith("u_cfg_port.u_req_sync."):
            return "request address, write flag and write data"
    if launch == "core_clk" and capture == "cfg_clk" and start.startswith("u_cfg_port."):
        if end.startswith("u_cfg_port.u_ack_sync.meta"):
            return "acknowledge level"
        if end.startswith("u_cfg_port.") and not end.startswith("u_cfg_port.u_ack_sync."):
            return "read data and error"
    return None


# REPORT PARSER
# The timer's path report is read by position: a "clocked by" line belongs to
# the last Startpoint or Endpoint marker above it. Before any of it is trusted,
# the markers of every section are counted against the section's header.
NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
EXTERNAL = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[\^v]\s+input external delay$")
ARRIVAL = re.compile(rf"^\s*({NUMBER})\s+data arrival time$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
BOUND = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+max_delay$")
OTHER_TIME = re.compile(rf"^\s*(?:{NUMBER}\s+){{1,2}}[A-Za-z_][\w ()/.-]*$")
COLUMNS = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$")
MARKER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+\((.*)\))?$")
CONTINUATION = re.compile(r"^\s+\((.*)\)$")


def clock_of(description):
    match = re.search(r"clocked by (\S+)$", description or "")
    return match.group(1) if match else None


def parse(lines):
    report = {"clocks": {}, "groups": [], "static": {}, "pairs": {}, "header": {}}
    if not lines or lines[0] != "Crossing report":
        raise RefusedReport("the first line is not 'Crossing report'")
    if lines[-1] != "End of report":
        raise RefusedReport("the report does not end with 'End of report' (cut short?)")
    index = 1

    def expect_rows(count, prefix, header):
        nonlocal index
        rows = []
        while index < len(lines) and lines[index].startswith(prefix):
            rows.append(lines[index][len(prefix):])
            index += 1
        if len(rows) != count:
            raise RefusedReport(f"header '{header}' announces {count} rows and is followed by {len(rows)}")
        return rows

    for key in ("Design", "Corner", "Database", "Parasitics"):
        if index >= len(lines) or not lines[index].startswith(key + ": "):
            raise RefusedReport(f"line {index + 1} should give '{key}:'")
        report["header"][key] = lines[index][len(key) + 2:]
        index += 1

    match = re.fullmatch(r"Clocks: (\d+)", lines[index])
    if not match:
        raise RefusedReport(f"line {index + 1} should give 'Clocks: N'")
    header = lines[index]
    index += 1
    for row in expect_rows(int(match.group(1)), "Clock: ", header):
        clock = re.fullmatch(r"(\S+) period (\S+) sources (.*)", row)
        if not clock:
            raise RefusedReport(f"clock row not understood: {row}")
        report["clocks"][clock.group(1)] = {"period": float(clock.group(2)), "sources": clock.group(3)}
    if not report["clocks"]:
        raise RefusedReport("the report defines no clock")

    while index < len(lines) and lines[index].startswith("Static: "):
        match = re.fullmatch(r"Static: (\S+) case ([01X]) paths (\d+)", lines[index])
        if not match:
            raise RefusedReport(f"line {index + 1} not understood: {lines[index]}")
        name, case, header = match.group(1), match.group(2), lines[index]
        index += 1
        paths = []
        for row in expect_rows(int(match.group(3)), "Static path: ", header):
            static = re.fullmatch(rf"{re.escape(name)} -> (\S+) clock (\S+) slack ({NUMBER})", row)
            if not static:
                raise RefusedReport(f"static path row not understood: {row}")
            if static.group(2) != "none" and static.group(2) not in report["clocks"]:
                raise RefusedReport(f"clock {static.group(2)} is named in a path but not defined")
            paths.append({"end": static.group(1), "capture": static.group(2), "slack": float(static.group(3))})
        report["static"][name] = {"case": case, "paths": paths}

    while index < len(lines) and lines[index].startswith("Pair: "):
        match = re.fullmatch(r"Pair: (\S+) -> (\S+) paths (\d+)", lines[index])
        if not match:
            raise RefusedReport(f"line {index + 1} not understood: {lines[index]}")
        launch, capture, declared = match.group(1), match.group(2), int(match.group(3))
        for clock in (launch, capture):
            if clock not in report["clocks"]:
                raise RefusedReport(f"clock {clock} is named in pair '{launch} -> {capture}' but not defined")
        if (launch, capture) in report["pairs"]:
            raise RefusedReport(f"pair {launch} -> {capture} appears twice")
        index += 1
        body = []
        while index < len(lines) and not lines[index].startswith("End pair: "):
            body.append((index + 1, lines[index]))
            index += 1
        if index >= len(lines) or lines[index] != f"End pair: {launch} -> {capture}":
            raise RefusedReport(f"pair {launch} -> {capture} is not closed by its own 'End pair' line")
        index += 1
        report["pairs"][(launch, capture)] = parse_pair(launch, capture, declared, body, report["clocks"])

    match = re.fullmatch(r"Path groups: (\d+)", lines[index]) if index < len(lines) else None
    if not match:
        raise RefusedReport(f"line {index + 1} should give 'Path groups: N'")
    header = lines[index]
    index += 1
    report["groups"] = expect_rows(int(match.group(1)), "Path group: ", header)

    match = re.fullmatch(r"Total: (\d+) paths in (\d+) clock pairs", lines[index]) if index < len(lines) else None
    if not match:
        raise RefusedReport(f"line {index + 1} should give the total")
    total = sum(len(paths) for paths in report["pairs"].values())
    with_paths = sum(1 for paths in report["pairs"].values() if paths)
    if int(match.group(1)) != total or int(match.group(2)) != with_paths:
        raise RefusedReport(f"the total says {match.group(1)} paths in {match.group(2)} pairs, "
                            f"the sections hold {total} paths in {with_paths} pairs")
    index += 1
    if index != len(lines) - 1:
        raise RefusedReport(f"line {index + 1} not understood: {lines[index]}")

    defined = list(report["clocks"])
    missing = [(a, b) for a in defined for b in defined if a != b and (a, b) not in report["pairs"]]
    if missing:
        raise RefusedReport("no section for the pairs " + ", ".join(f"{a} -> {b}" for a, b in missing))
    return report


def parse_pair(launch, capture, declared, body, clocks):
    paths = []
    counts = {"Startpoint": 0, "Endpoint": 0, "clocked by": 0, "slack": 0}
    path = {}
    stage = None
    name = f"pair {launch} -> {capture}"

    def set_clock(description, number):
        clock = clock_of(description)
        if clock is None:
            return
        counts["clocked by"] += 1
        if clock not in clocks:
            raise RefusedReport(f"clock {clock} is named in a path but not defined (line {number})")
        if stage == "launch":
            path["launch"] = clock
        elif stage == "capture":
            path["capture"] = clock

    for number, line in body:
        if not line.strip() or re.fullmatch(r"-+", line) or COLUMNS.match(line):
            continue
        marker = MARKER.match(line)
        if marker:
            kind = marker.group(1)
            counts[kind] += 1
            if kind == "Startpoint":
                path = {"start": marker.group(2)}
                stage = "launch"
            else:
                path["end"] = marker.group(2)
                stage = "capture"
            set_clock(marker.group(3), number)
            continue
        continuation = CONTINUATION.match(line)
        if continuation:
            if stage is None:
                raise RefusedReport(f"{name}: line {number} continues no marker")
            set_clock(continuation.group(1), number)
            continue
        if line.startswith("Path Group: "):
            path["group"] = line[len("Path Group: "):]
            continue
        if line.startswith("Path Type: "):
            path["type"] = line[len("Path Type: "):]
            continue
        if line.startswith("Corner: "):
            continue
        external = EXTERNAL.match(line)
        if external:
            path.setdefault("origin", float(external.group(2)))
            continue
        point = POINT.match(line)
        if point:
            path.setdefault("origin", float(point.group(2)))
            if "arrival" not in path:
                path["pin"] = point.group(3)
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            path.setdefault("arrival", float(arrival.group(1)))
            continue
        bound = BOUND.match(line)
        if bound:
            path["bound"] = float(bound.group(1))
            continue
        slack = SLACK.match(line)
        if slack:
            counts["slack"] += 1
            path["slack"] = float(slack.group(1))
            for field, meaning in (("start", "Startpoint"), ("end", "Endpoint"), ("launch", "launch clock"),
                                   ("capture", "capture clock"), ("group", "path group"), ("type", "path type"),
                                   ("origin", "start time"), ("arrival", "data arrival time"), ("pin", "endpoint pin")):
                if field not in path:
                    raise RefusedReport(f"{name}: the path ending at line {number} has no {meaning}")
            if path["type"] != "max":
                raise RefusedReport(f"{name}: the path ending at line {number} is of type {path['type']}, not max")
            if (path["launch"], path["capture"]) != (launch, capture):
                raise RefusedReport(f"{name}: the path ending at line {number} runs "
                                    f"{path['launch']} -> {path['capture']}")
            path["delay"] = path["arrival"] - path["origin"]
            paths.append(path)
            path = {}
            stage = None
            continue
        if OTHER_TIME.match(line):
            continue
        raise RefusedReport(f"{name}: line {number} not understood: {line.strip()}")

    # Section 8 of the chapter: count the markers, not the lines that carry the data.
    if not (counts["Startpoint"] == counts["Endpoint"] == counts["slack"] == declared
            and counts["clocked by"] == 2 * declared):
        raise RefusedReport(f"{name} declares {declared} paths and holds {counts['Startpoint']} Startpoint, "
                            f"{counts['Endpoint']} Endpoint, {counts['slack']} slack and "
                            f"{counts['clocked by']} 'clocked by' lines")
    if path:
        raise RefusedReport(f"{name}: the last path has no slack line")
    ends = [p["pin"] for p in paths]
    if len(set(ends)) != len(ends):
        raise RefusedReport(f"{name} lists an endpoint twice")
    return paths


# JUDGEMENT
def judge(report, allow_estimate):
    failures = []
    notes = []
    if report["header"]["Parasitics"].startswith("estimated"):
        if allow_estimate:
            notes.append("parasitics are estimated from global routing, not extracted")
        else:
            failures.append("parasitics are estimated; the table is taken from extracted parasitics")
    for name in STATIC_INPUTS:
        if name not in report["static"]:
            failures.append(f"static input {name} is not reported")
    for clock in PLAN_CLOCKS:
        if clock not in report["clocks"]:
            failures.append(f"clock {clock} of the crossing plan is not defined")

    rows = {}
    for (launch, capture), paths in report["pairs"].items():
        if not paths:
            continue
        if (launch, capture) not in PLAN_PAIRS:
            failures.append(f"clock pair {launch} -> {capture} is outside the crossing plan ({len(paths)} paths)")
        for path in paths:
            path["row"] = plan_row(path)
            if path["row"] is None:
                if (launch, capture) in PLAN_PAIRS:
                    failures.append(f"{launch} -> {capture} path {path['start']} -> {path['pin']} "
                                    "matches no row of the crossing plan")
            else:
                rows.setdefault(path["row"], []).append(path)

    buses = []
    for row, (bits, is_bus) in EXPECTED.items():
        found = rows.get(row, [])
        if not found:
            failures.append(f"{row}: no timed path")
            continue
        if bits is not None and len(found) != bits:
            failures.append(f"{row}: {len(found)} capture flops, the plan has {bits}")
        if is_bus:
            delays = [p["delay"] for p in found]
            spread = max(delays) - min(delays)
            verdict = "pass"
            if max(delays) > BOUND_PS:
                failures.append(f"{row}: arrives at {max(delays):.1f} ps, over {BOUND_PS:.0f} ps")
                verdict = "FAIL"
            if spread >= SPREAD_PS:
                failures.append(f"{row}: bit-to-bit spread {spread:.1f} ps, not under {SPREAD_PS:.0f} ps")
                verdict = "FAIL"
            buses.append((row, found[0]["launch"], found[0]["capture"], len(found), min(delays), max(delays),
                           spread, verdict))
    return failures, notes, rows, buses


# TABLE
def table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def write_rst(path, report, failures, notes, buses, verdict):
    corner = report["header"]["Corner"].upper()
    title = f"Crossing table, {corner}"
    out = [title, "=" * len(title), ""]
    out.append(f"Database ``{report['header']['Database']}``, parasitics {report['header']['Parasitics']}. "
               "Every inter-clock path is listed once per endpoint, grouped by launch and capture clock. "
               "The timer files every bounded crossing under its path group ``path delay``, so the group "
               "is not the grouping used here. Delays are data path delays from the launching clock pin "
               "(or from the input delay of a port), with clock latency left out as the SDC bound counts it. "
               "Figures through the SRAM macros rest on their typical-only views and are estimates.")
    out.append("")
    out += ["Clocks", "------", ""]
    rows = []
    for clock, info in report["clocks"].items():
        launched = sum(len(p) for (a, b), p in report["pairs"].items() if a == clock)
        captured = sum(len(p) for (a, b), p in report["pairs"].items() if b == clock)
        rows.append([clock, info["sources"], f"{info['period']:.3f}",
                     "yes" if clock in report["groups"] else "none", launched, captured])
    out.append(table(["clock", "source", "period (ps)", "own path group", "paths launched", "paths captured"], rows))
    out += ["Clock pairs", "-----------", ""]
    rows = []
    for (launch, capture), paths in report["pairs"].items():
        if not paths:
            continue
        plan = "yes" if (launch, capture) in PLAN_PAIRS else "NO"
        row_names = sorted({p.get("row") or "outside the plan" for p in paths})
        rows.append([launch, capture, len(paths), plan, "; ".join(row_names),
                     f"{max(p['delay'] for p in paths):.1f}", f"{min(p['slack'] for p in paths):.1f}"])
    out.append(table(["launch", "capture", "paths", "in plan", "plan rows", "worst delay (ps)", "worst slack (ps)"],
                     rows))
    empty = [f"{a} -> {b}" for (a, b), p in report["pairs"].items() if not p]
    out.append(f"The other {len(empty)} ordered pairs of defined clocks have no path.\n")
    out += ["Buses", "-----", ""]
    out.append(f"Arrival bound {BOUND_PS:.0f} ps, spread under {SPREAD_PS:.0f} ps.\n")
    out.append(table(["bus", "launch", "capture", "bits", "min (ps)", "max (ps)", "spread (ps)", "verdict"],
                     [[b[0], b[1], b[2], b[3], f"{b[4]:.1f}", f"{b[5]:.1f}", f"{b[6]:.1f}", b[7]] for b in buses]))
    out += ["Static inputs", "-------------", ""]
    out.append("These inputs hold still in functional operation. Their paths are listed here, are not clock "
               "crossings and are not judged.\n")
    rows = []
    for name, static in report["static"].items():
        paths = static["paths"]
        clocks = sorted({p["capture"] for p in paths})
        state = "free" if static["case"] == "X" else f"held at {static['case']} by case analysis"
        rows.append([name, state, len(paths), ", ".join(clocks) or "none"])
    out.append(table(["input", "state in this mode", "timed endpoints", "capture clocks"], rows))
    out += ["Paths", "-----", ""]
    rows = []
    for (launch, capture), paths in report["pairs"].items():
        for p in sorted(paths, key=lambda p: (p.get("row") or "", p["pin"])):
            rows.append([launch, capture, p.get("row") or "OUTSIDE THE PLAN", p["start"], p["pin"],
                         f"{p['delay']:.1f}", f"{p['slack']:.1f}"])
    out.append(table(["launch", "capture", "plan row", "startpoint", "endpoint", "delay (ps)", "slack (ps)"], rows))
    out += ["Verdict", "-------", ""]
    for note in notes:
        out.append(f"- note: {note}")
    for failure in failures:
        out.append(f"- FAIL: {failure}")
    out.append("")
    out.append(verdict)
    out.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Crossing table from a one-corner crossing report.")
    parser.add_argument("report")
    parser.add_argument("--rst", help="table to write")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="accept parasitics estimated from global routing, for a trial")
    args = parser.parse_args()
    if not os.path.isfile(args.report):
        print(f"crossings: FAIL, {args.report} does not exist")
        return 1
    with open(args.report) as handle:
        lines = handle.read().splitlines()
    try:
        report = parse(lines)
    except RefusedReport as reason:
        print(f"crossings: REFUSED, {args.report}: {reason}")
        return 2

    failures, notes, rows, buses = judge(report, args.allow_estimate)
    corner = report["header"]["Corner"]
    total = sum(len(p) for p in report["pairs"].values())
    worst_spread = max((b[6] for b in buses), default=0.0)
    worst_arrival = max((b[5] for b in buses), default=0.0)
    summary = (f"{total} paths, {sum(1 for p in report['pairs'].values() if p)} clock pairs, "
               f"bus arrival at most {worst_arrival:.1f} ps, spread at most {worst_spread:.1f} ps")
    if notes:
        summary += "; " + "; ".join(notes)
    verdict = f"crossings {corner}: {'FAIL' if failures else 'PASS'}, {summary}"
    for failure in failures:
        print(f"FAIL: {failure}")
    if args.rst:
        os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
        write_rst(args.rst, report, failures, notes, buses, verdict)
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
