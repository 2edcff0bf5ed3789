#!/usr/bin/env python3
import argparse
import os
import re
import sys

SKEW_MAX_PS = 80.0
INSERTION_PS = 350.0
INSERTION_TOLERANCE_PS = 25.0
JUDGED_TREES = ("core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk")
REPORTED_TREES = ("cfg_clk",)
NUMBER = r"-?\d+(?:\.\d+)?"


class RefusedReport(Exception):
    pass


def parse(path):
    if not os.path.isfile(path):
        raise RefusedReport(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "Clock tree report":
        raise RefusedReport("the first line is not 'Clock tree report'")
    if lines[-1] != "End of report":
        raise RefusedReport("the report does not end with 'End of report' (cut short?)")
    header = {}
    index = 1
    for key in ("Design", "Corner", "Database", "Parasitics"):
        if not lines[index].startswith(key + ": "):
            raise RefusedReport(f"line {index + 1} should give '{key}:'")
        header[key] = lines[index][len(key) + 2:]
        index += 1
    match = re.fullmatch(r"Trees: (\d+)", lines[index])
    if not match:
        raise RefusedReport(f"line {index + 1} should give 'Trees: N'")
    declared = int(match.group(1))
    index += 1

    trees = {}
    tree = None
    for number in range(index, len(lines) - 1):
        line = lines[number]
        match = re.fullmatch(rf"Tree: (\S+) port (\S+) port_arrival ({NUMBER}) driving_cell ({NUMBER}) "
                             rf"registers (\d+) macro_pins (\d+)", line)
        if match:
            tree = {"port": match.group(2), "port_arrival": float(match.group(3)),
                    "driving_cell": float(match.group(4)), "declared_registers": int(match.group(5)),
                    "declared_macros": int(match.group(6)), "registers": [], "macros": []}
            if match.group(1) in trees:
                raise RefusedReport(f"tree {match.group(1)} appears twice")
            trees[match.group(1)] = tree
            continue
        match = re.fullmatch(rf"Register: (\S+) ({NUMBER})", line)
        if match and tree is not None:
            tree["registers"].append(float(match.group(2)) - tree["port_arrival"])
            continue
        match = re.fullmatch(rf"Macro pin: (\S+) ({NUMBER}) inputs (\d+) drivers (\d+) driver_mean ({NUMBER})", line)
        if match and tree is not None:
            tree["macros"].append({"pin": match.group(1), "arrival": float(match.group(2)) - tree["port_arrival"],
                                   "inputs": int(match.group(3)), "drivers": int(match.group(4)),
                                   "driver_mean": float(match.group(5)) - tree["port_arrival"]})
            continue
        raise RefusedReport(f"line {number + 1} not understood: {line[:120]}")

    if len(trees) != declared:
        raise RefusedReport(f"header 'Trees: {declared}' is followed by {len(trees)} trees")
    for name, tree in trees.items():
        if len(tree["registers"]) != tree["declared_registers"]:
            raise RefusedReport(f"tree {name} declares {tree['declared_registers']} registers and lists "
                                f"{len(tree['registers'])}")
        if len(tree["macros"]) != tree["declared_macros"]:
            raise RefusedReport(f"tree {name} declares {tree['declared_macros']} macro pins and lists "
                                f"{len(tree['macros'])}")
    return header, trees


def statistics(values):
    return min(values), max(values), sum(values) / len(values), max(values) - min(values)


def judge(corner, trees, failures):
    rows = []
    macro_rows = []
    for name in JUDGED_TREES + REPORTED_TREES:
        if name not in trees:
            failures.append(f"{corner}: tree {name} is not in the report")
            continue
        tree = trees[name]
        if not tree["registers"]:
            failures.append(f"{corner}: tree {name} has no register")
            continue
        low, high, mean, skew = statistics(tree["registers"])
        # The driver outside the port belongs to the top, as in the timing views.
        insertion = mean - tree["driving_cell"]
        verdict = "reported"
        if corner == "ss" and name in JUDGED_TREES:
            verdict = "pass"
            if skew > SKEW_MAX_PS:
                failures.append(f"{corner}: {name} skew {skew:.1f} ps is over {SKEW_MAX_PS:.0f} ps")
                verdict = "FAIL"
            if abs(insertion - INSERTION_PS) > INSERTION_TOLERANCE_PS:
                failures.append(f"{corner}: {name} mean insertion {insertion:.1f} ps is not within "
                                f"{INSERTION_TOLERANCE_PS:.0f} ps of {INSERTION_PS:.0f} ps")
                verdict = "FAIL"
        rows.append([name, len(tree["registers"]), f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}", f"{skew:.1f}",
                     f"{tree['driving_cell']:.1f}", f"{insertion:.1f}", verdict])
        for macro in tree["macros"]:
            verdict = "reported"
            if macro["drivers"] == 0:
                failures.append(f"{corner}: no register was found driving {macro['pin']}")
                verdict = "FAIL"
            elif corner == "ss":
                verdict = "pass"
                if macro["arrival"] > macro["driver_mean"]:
                    failures.append(f"{corner}: {macro['pin']} is clocked {macro['arrival'] - macro['driver_mean']:.1f}"
                                    " ps after the registers that drive it")
                    verdict = "FAIL"
            macro_rows.append([macro["pin"], name, f"{macro['arrival']:.1f}", macro["drivers"],
                               f"{macro['driver_mean']:.1f}", f"{macro['arrival'] - macro['driver_mean']:+.1f}",
                               verdict])
    return rows, macro_rows


def table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock tree report at SS and FF.")
    parser.add_argument("--ss", required=True, help="clock tree report at SS")
    parser.add_argument("--ff", required=True, help="clock tree report at FF")
    parser.add_argument("--rst", help="report to write")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="accept parasitics estimated from global routing, for a trial")
    args = parser.parse_args()

    reports = {}
    for corner, path in (("ss", args.ss), ("ff", args.ff)):
        try:
            reports[corner] = parse(path)
        except RefusedReport as reason:
            print(f"clock tree: REFUSED, {path}: {reason}")
            return 2
        if reports[corner][0]["Corner"] != corner:
            print(f"clock tree: REFUSED, {path} is a report of corner {reports[corner][0]['Corner']}, not {corner}")
            return 2
    if reports["ss"][0]["Database"] != reports["ff"][0]["Database"]:
        print("clock tree: REFUSED, the two corners come from different databases")
        return 2

    failures = []
    notes = []
    sections = []
    for corner in ("ss", "ff"):
        header, trees = reports[corner]
        if header["Parasitics"].startswith("estimated"):
            if args.allow_estimate:
                notes.append(f"{corner}: parasitics estimated from global routing, not extracted")
            else:
                failures.append(f"{corner}: parasitics are estimated; the report is taken from extracted parasitics")
        sections.append((corner, header, *judge(corner, trees, failures)))

    summary = []
    for corner, header, rows, macro_rows in sections:
        if corner == "ss":
            for row in rows:
                if row[0] in JUDGED_TREES:
                    summary.append(f"{row[0]} skew {row[5]} mean {row[4]}")
    verdict = f"clock tree: {'FAIL' if failures else 'PASS'} at SS, " + ", ".join(summary)
    if notes:
        verdict += "; parasitics estimated"
    for failure in failures:
        print(f"FAIL: {failure}")

    if args.rst:
        out = ["Clock tree report", "=================", ""]
        out.append(f"Database ``{reports['ss'][0]['Database']}``. Arrivals are nominal (the SDC's OCV derates "
                   "are taken out) and propagated, counted from the clock edge at the port to the clock pins of "
                   "the tree's flip-flops. The SDC models the driver outside each clock port by a driving cell, "
                   "whose delay is listed on its own and taken out of the judged insertion, because it belongs to the "
                   "top and the timing views are written without it. Core and lane trees are "
                   f"judged at SS against {SKEW_MAX_PS:.0f} ps of skew and a mean insertion of "
                   f"{INSERTION_PS:.0f} ps within {INSERTION_TOLERANCE_PS:.0f} ps. cfg_clk is reported only. "
                   "Each SRAM clock pin must be clocked no later than the mean of the registers that drive its "
                   "inputs. SRAM views are typical only, so no timing through them is given here.\n")
        for corner, header, rows, macro_rows in sections:
            title = f"{corner.upper()}, parasitics {header['Parasitics']}"
            out += [title, "-" * len(title), ""]
            out.append(table(["tree", "registers", "min (ps)", "max (ps)", "mean (ps)", "skew (ps)",
                              "driving cell (ps)", "insertion from the pin (ps)", "verdict"], rows))
            out.append(table(["SRAM clock pin", "tree", "arrival (ps)", "driving registers",
                              "their mean (ps)", "difference (ps)", "verdict"], macro_rows))
        out += ["Verdict", "-------", ""]
        out += [f"- note: {note}" for note in notes]
        out += [f"- FAIL: {failure}" for failure in failures]
        out += ["", verdict, ""]
        os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
        with open(args.rst, "w") as handle:
            handle.write("\n".join(out))
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
