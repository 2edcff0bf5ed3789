#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

BENCH = "tb/reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
# Icarus reads the kit's own model of the clock gate cell, a latch and an AND.
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of kcal in Icarus.")
    parser.add_argument("--rtl-root", default=".", help="directory that holds the design's files")
    parser.add_argument("--out", default="build/checks/reset_xcheck")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"reset x-check: FAIL, {tool} is not installed")
            return 1
    if "FLOW_HOME" not in os.environ:
        print("reset x-check: FAIL, FLOW_HOME is not set, so the kit's cell models cannot be found")
        return 1
    with open("design.json") as handle:
        design = json.load(handle)
    sources = [BENCH] + [os.path.join(args.rtl_root, path) for path in design["files"]]
    sources += [f"tb/macros/{macro}.sv" for macro in design["macros"]]
    sources.append(os.path.join(os.environ["FLOW_HOME"], KIT_CELLS))
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"reset x-check: FAIL, missing {' '.join(missing)}")
        return 1

    # BUILD
    os.makedirs(args.out, exist_ok=True)
    image = os.path.join(args.out, "reset_xcheck.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP] + sources,
                           capture_output=True, text=True)
    with open(os.path.join(args.out, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        print("reset x-check: FAIL, Icarus did not build the bench")
        return 1

    # RUN
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    with open(os.path.join(args.out, "run.log"), "w") as handle:
        handle.write(log)
    lines = [line for line in log.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if run.returncode != 0:
        print(f"reset x-check: FAIL, the run ended with status {run.returncode}")
        return 1
    if "XCHECK PASS" not in lines or "XCHECK FAIL" in lines or any(line.startswith("XCHECK unknown") for line in lines):
        print("reset x-check: FAIL, a control output of kcal is unknown after reset")
        return 1
    print("reset x-check: PASS, no control output of kcal is unknown after every reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
