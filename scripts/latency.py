#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

LATENCY_MAX = 25              # core cycles from a lane's own pins
SPREAD_MAX = 1                # core cycles across power-ups, from the arrival
LANES = 4
DRAWS_PER_RUN = 10            # power-ups in one bench run
SHOWN = 20                    # failures printed
PHYSICAL_TYPES = re.compile(r"(FILLER|TAPCELL|DECAP)\w*")
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\n", re.M)

HEADER = re.compile(r"^\[\d+\] test (\S+), core period \S+ ns, seed (\d+)$")
POWER_UP = re.compile(r"^power-up (\d+): lane delays (\S+) (\S+) (\S+) (\S+) ns, latency (-?\d+) at alignment, "
                      r"(-?\d+)\.\.(-?\d+) while drifting$")
LANE = re.compile(r"^power-up (\d+) lane (\d+): edge (\S+) ns after core_clk, latency (-?\d+) from the arrival, "
                  r"(-?\d+) from its own pins$")


def fail(message):
    print(f"LATENCY FAIL: {message}")
    sys.exit(1)


# PARSING
# Every line that starts like a power-up line must parse, and a run counts
# only with the bench's own verdict BENCH PASS as its last line.
def read_run(path):
    problems = []
    if not os.path.isfile(path):
        return None, [f"{path} does not exist"]
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    seed = None
    draws = {}
    verdict = None
    for number, line in enumerate(lines, 1):
        where = f"{os.path.basename(path)}:{number}"
        header = HEADER.match(line)
        if header:
            if header.group(1) != "latency":
                problems.append(f"{where}: test {header.group(1)}, expected latency")
            seed = int(header.group(2))
            continue
        if line.startswith("power-up "):
            power_up = POWER_UP.match(line)
            lane = LANE.match(line)
            if power_up:
                index = int(power_up.group(1))
                if index in draws:
                    problems.append(f"{where}: power-up {index} printed twice")
                draws[index] = {"delays": [float(value) for value in power_up.group(2, 3, 4, 5)],
                                "alignment": int(power_up.group(6)), "lanes": {}}
            elif lane:
                index = int(lane.group(1))
                if index not in draws:
                    problems.append(f"{where}: lane line before its power-up line")
                    continue
                draws[index]["lanes"][int(lane.group(2))] = {"edge": float(lane.group(3)), "arrival": int(lane.group(4)),
                                                         "own": int(lane.group(5))}
            else:
                problems.append(f"{where}: line not understood: {line}")
        if "BENCH FAIL" in line:
            problems.append(f"{where}: {line.strip()}")
        if line.strip() == "BENCH PASS":
            verdict = number
    if verdict is None:
        problems.append(f"{path}: no BENCH PASS line")
    elif any(line.strip() for line in lines[verdict:] if not line.startswith(("- ", "%"))):
        problems.append(f"{path}: output after BENCH PASS")
    if not draws:
        problems.append(f"{path}: no power-up line")
    elif sorted(draws) != list(range(len(draws))):
        problems.append(f"{path}: power-ups {sorted(draws)} are not numbered from 0")
    return {"path": path, "seed": seed, "draws": draws}, problems


# JUDGEMENT
def judge(runs, label, draws_wanted, failures):
    rows = []
    for run in runs:
        for index, draw in sorted(run["draws"].items()):
            name = f"seed {run['seed']} power-up {index}"
            lanes = draw["lanes"]
            if sorted(lanes) != list(range(LANES)):
                failures.append(f"{name}: lanes {sorted(lanes)} printed, expected 0 to {LANES - 1}")
                continue
            arrival = [lanes[lane]["arrival"] for lane in range(LANES)]
            own = [lanes[lane]["own"] for lane in range(LANES)]
            edges = [lanes[lane]["edge"] for lane in range(LANES)]
            verdict = []
            for lane in range(LANES):
                if arrival[lane] < 0:
                    verdict.append(f"lane {lane} word not in the frame's first output word")
                if own[lane] > LATENCY_MAX:
                    verdict.append(f"lane {lane} latency {own[lane]} from its own pins is over {LATENCY_MAX}")
                if own[lane] < arrival[lane]:
                    verdict.append(f"lane {lane} latency {own[lane]} from its own pins is under {arrival[lane]} "
                                   "from the arrival")
            if len(set(arrival)) != 1:
                verdict.append("latency from the arrival differs between lanes")
            elif arrival[0] != draw["alignment"]:
                verdict.append(f"lanes give {arrival[0]} and the power-up line {draw['alignment']}")
            failures += [f"{name}: {text}" for text in verdict]
            rows.append((name, arrival[0] if len(set(arrival)) == 1 else None))
            print(f"draw {len(rows):3d} {name:24s} lane edges {' '.join(f'{edge:.3f}' for edge in edges)} ns "
                  f"after core_clk, delays {' '.join(f'{delay:.3f}' for delay in draw['delays'])} ns, "
                  f"latency from the arrival {' '.join(str(value) for value in arrival)}, "
                  f"from own pins {' '.join(str(value) for value in own)}: {'FAIL' if verdict else 'pass'}")

    if len(rows) < draws_wanted:
        failures.append(f"{len(rows)} draws measured, {draws_wanted} asked for")
    arrivals = [value for _, value in rows if value is not None]
    own_max = max((lane["own"] for run in runs for draw in run["draws"].values() for lane in draw["lanes"].values()),
                  default=None)
    if arrivals:
        low, high = min(arrivals), max(arrivals)
        if high - low > SPREAD_MAX:
            first_low = next(name for name, value in rows if value == low)
            first_high = next(name for name, value in rows if value == high)
            failures.append(f"latency from the arrival ranges over {low}..{high} across power-ups "
                            f"({first_low} and {first_high}), more than {SPREAD_MAX} cycle")
        summary = f"{len(rows)} draws, from the arrival {low}..{high}, from own pins at most {own_max}"
    else:
        summary = f"{len(rows)} draws, no latency measured"
    for failure in failures[:SHOWN]:
        print(f"LATENCY FAIL: {failure}")
    if len(failures) > SHOWN:
        print(f"LATENCY FAIL: ... {len(failures) - SHOWN} more")
    print(f"latency {label}: {summary} (limit {LATENCY_MAX}, spread at most {SPREAD_MAX}): "
          f"{'FAIL' if failures else 'PASS'}")
    return not failures


# BUILD
def kit_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read()))
    return cells


def cell_models(types, platform, out):
    try:
        models, sources = scan_shift.cell_models(types, platform)
    except SystemExit:
        fail("no simulation model for every cell")
    path = os.path.join(out, "cell_models.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n".join(models))
    return [path, *sources]


def netlist_sources(netlist, platform, out):
    if not os.path.isfile(netlist):
        fail(f"{netlist} does not exist")
    with open(netlist) as handle:
        text = handle.read()
    cells = scan_shift.netlist_cells(text)
    if not any(cell.startswith(("DFF", "SDF")) for cell in cells.values()):
        fail(f"{netlist} has no flip-flop")
    # Fill, tap and decap cells have no pins, and dropping them from the
    # simulated copy shortens the build.
    text, physical = PHYSICAL_CELLS.subn("", text)
    text, renamed = scan_shift.rename_clashes(text)
    print(f"netlist {netlist}: {len(cells) - physical} cells simulated, {physical} fill and tap cells left out"
          + (f", {renamed} instances renamed after their own nets" if renamed else ""))
    copy = os.path.join(out, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    types = {cell for cell in cells.values() if not PHYSICAL_TYPES.fullmatch(cell)}
    return [*cell_models(types, platform, out), copy]


def rtl_sources(design, platform, out):
    files = design["files"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    types = kit_cells(files) | set(design.get("macros") or [])
    print(f"RTL: {len(files)} files, kit cells and macros {' '.join(sorted(types))}")
    return [*cell_models(types, platform, out), *files]


def build(sources, bench, top, out, threads):
    obj = os.path.join(out, "obj_dir")
    # The generated code is compiled without optimisation and in small
    # functions. An optimised build of the RTL takes a quarter of an hour on
    # two threads, and a run still takes seconds without it.
    flags = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--output-split-cfuncs", "1000"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", *flags,
               "--Mdir", obj, "-o", top, bench, *sources]
    start = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"verilator build failed, see {log.name}")
    print(f"build: {time.time() - start:.0f} s")
    return os.path.join(obj, top)


def main():
    parser = argparse.ArgumentParser(description="Latency over randomized lane phases, in RTL or netlist simulation.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    source.add_argument("--netlist", help="simulate this gate-level netlist with the kit's cell models")
    source.add_argument("--logs", nargs="+", help="judge bench logs that were already written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--draws", type=int, default=20, help=f"lane phase draws, {DRAWS_PER_RUN} a bench run")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--bench", default="tb/kcal_tb.sv")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if args.logs:
        label = "logs"
        logs = args.logs
        draws_wanted = 1
        problems = []
    else:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        for path in (args.bench, args.design):
            if not os.path.isfile(path):
                fail(f"{path} does not exist")
        with open(args.design) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
        if args.rtl:
            label = "rtl"
            sources = rtl_sources(design, platform, args.out)
        else:
            label = os.path.basename(args.netlist)
            sources = netlist_sources(args.netlist, platform, args.out)
        binary = build(sources, args.bench, design["bench"]["top"], args.out, args.threads)

        # RUNS
        # The bench draws the lane delays and the common phase from its seed,
        # so each seed gives another set of power-ups.
        draws_wanted = args.draws
        logs = []
        problems = []
        for seed in range(args.first_seed, args.first_seed + math.ceil(args.draws / DRAWS_PER_RUN)):
            log = os.path.join(args.out, f"seed{seed}.log")
            start = time.time()
            with open(log, "w") as handle:
                status = subprocess.run([binary, "+test=latency", f"+seed={seed}", f"+period_ns={period}"],
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            print(f"run seed {seed}: {time.time() - start:.1f} s, exit {status}, {log}")
            if status != 0:
                problems.append(f"{log}: the simulation exited with {status}")
            logs.append(log)

    runs = []
    for log in logs:
        run, trouble = read_run(log)
        problems += trouble
        if run:
            runs.append(run)
    sys.exit(0 if judge(runs, label, draws_wanted, problems) else 1)


if __name__ == "__main__":
    main()
