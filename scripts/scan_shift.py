#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 16
CLOCK_TO_OUTPUT_NS = 0.05
KIT_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE")
MACRO_MODELS = {"fakeram7_128x64": "tb/macros/fakeram7_128x64.sv",
                "fakeregfile_128x64": "tb/macros/fakeregfile_128x64.sv"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# SEQUENTIAL CELL MODELS
# The kit's flop and clock gate models are built on UDP tables, which
# Verilator evaluates with blocking updates, so a chain shifts through in one
# edge. They are replaced by behavioural models whose outputs change 50 ps
# after the edge, which also keeps zero-delay clock buffers from racing data.
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= #{delay} ~(SE ? SI : D);
endmodule
"""
PLAIN_FLOP = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @({edge} CLK) QN <= #{delay} ~D;
endmodule
"""
RESET_FLOP = """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= #{delay} 1'b0;
    else if (!RESETN) QN <= #{delay} 1'b1;
    else QN <= #{delay} ~D;
endmodule
"""
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always_latch if ({level}CLK) Q = D;
endmodule
"""
EMPTY = """module {name};
endmodule
"""


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                fields = line.split()
                values = dict(zip(fields[0::2], fields[1::2]))
                current = int(values["chain"])
                chains[current] = {"domain": values["domain"], "length": int(values["length"]),
                                   "inversions": int(values["inversions"]), "flops": []}
            elif line.strip():
                if current is None:
                    fail(f"{path}: flop before the first chain line")
                chains[current]["flops"].append(line.strip())
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        if chain["length"] == 0 or chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {number} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    return chains


def netlist_cells(text):
    cells = {}
    for match in re.finditer(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            cells[match.group(2).rstrip()] = match.group(1)
    return cells


# Verilator refuses an instance named like a net, which insert_buffer makes
# when -buffer_name and -net_name are equal. Such instances are renamed in
# the simulated copy only.
def rename_clashes(text):
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(1) in KEYWORDS or match.group(2) not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)} {match.group(2)}_cell{match.group(3)}"

    text = re.sub(r"^(\s+[A-Za-z_]\w*)\s+([A-Za-z_]\w*)(\s*\()", rename, text, flags=re.M)
    return text, renamed


def kit_modules(platform):
    modules = {}
    folder = os.path.join(platform, "verilog", "stdcell")
    for group in KIT_GROUPS:
        files = [name for name in os.listdir(folder) if name.startswith(f"asap7sc7p5t_{group}_RVT")]
        if len(files) != 1:
            fail(f"no single {group} RVT model in {folder}")
        with open(os.path.join(folder, files[0])) as handle:
            text = handle.read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", match.group(0), flags=re.M | re.S)
            modules[match.group(1)] = body
    return modules


def cell_models(types, platform):
    kit = kit_modules(platform)
    models = []
    sources = []
    for cell in sorted(types):
        if cell in MACRO_MODELS:
            sources.append(MACRO_MODELS[cell])
            continue
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", cell)
        if not match:
            fail(f"no model for cell {cell}")
        base, vt = match.groups()
        fields = {"name": cell, "delay": CLOCK_TO_OUTPUT_NS}
        if re.match(r"SDF[HL]x", base):
            models.append(SCAN_FLOP.format(edge="posedge" if base[3] == "H" else "negedge", **fields))
        elif re.match(r"DFF[HL]QNx", base):
            models.append(PLAIN_FLOP.format(edge="posedge" if base[3] == "H" else "negedge", **fields))
        elif base == "DFFASRHQNx1":
            models.append(RESET_FLOP.format(**fields))
        elif base.startswith("ICG"):
            models.append(CLOCK_GATE.format(**fields))
        elif re.match(r"D[HL]Lx", base):
            models.append(LATCH.format(level="" if base[1] == "H" else "!", **fields))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
            models.append(EMPTY.format(**fields))
        elif base in kit:
            models.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", kit[base], count=1) + "\n")
        else:
            fail(f"no model for cell {cell}")
    return models, sources


# BROKEN CHAIN
# Swaps the SI nets of two flops of one chain, which cuts the chain short and
# closes the skipped flops into a loop.
def swap_scan_inputs(text, first, second):
    spans = []
    for name in (first, second):
        pattern = re.escape(verilog_name(name)) + r"\s*\((.*?)\);"
        match = re.search(pattern, text, re.S)
        if not match:
            fail(f"flop {name} not found in the netlist")
        pin = re.search(r"\.SI\(([^)]*)\)", match.group(1))
        if not pin:
            fail(f"flop {name} has no SI connection")
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
    if a_net == b_net:
        fail("the two SI pins share a net")
    return text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a kcal gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--swap", metavar="CHAIN:POSITION:POSITION",
                        help="simulate a copy with the SI nets of two flops of a chain swapped")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    os.makedirs(args.out, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    chains = read_chains(args.chains)
    with open(args.netlist) as handle:
        text = handle.read()
    cells = netlist_cells(text)
    missing = [name for chain in chains.values() for name in chain["flops"]
               if cells.get(verilog_name(name).rstrip(), "")[:3] != "SDF"]
    if missing:
        fail(f"{len(missing)} chain flops are not scan flops of the netlist, first {missing[0]}")
    # Spare flops stay off the chains, with their inputs tied, until a
    # metal-only change takes one.
    in_chains = sum(chain["length"] for chain in chains.values())
    spares = sum(1 for name, cell in cells.items() if cell.startswith("SDF") and name.startswith("spare_"))
    scan_flops = sum(1 for cell in cells.values() if cell.startswith("SDF")) - spares
    if in_chains != scan_flops:
        fail(f"the chains hold {in_chains} flops and the netlist has {scan_flops} scan flops, spares aside")
    print(f"netlist: {len(cells)} cells, {scan_flops} scan flops in {CHAINS} chains, {spares} spare flops")
    for number, chain in chains.items():
        print(f"chain {number:2d} {chain['domain']:12s} length {chain['length']:5d} inversions {chain['inversions']}")

    text, renamed = rename_clashes(text)
    if renamed:
        print(f"instances renamed after their own nets: {renamed}")
    netlist = os.path.join(args.out, "netlist.v")
    if args.swap:
        number, first, second = (int(field) for field in args.swap.split(":"))
        flops = chains[number]["flops"]
        text = swap_scan_inputs(text, flops[first], flops[second])
        netlist = os.path.join(args.out, "broken_netlist.v")
        print(f"broken copy {netlist}: SI nets of chain {number} positions {first} and {second} swapped")
    with open(netlist, "w") as handle:
        handle.write(text)
    del text

    models, sources = cell_models(set(cells.values()), platform)
    model_file = os.path.join(args.out, "cell_models.v")
    with open(model_file, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n".join(models))
    table_file = os.path.join(args.out, "chain_table.hex")
    with open(table_file, "w") as handle:
        for number in range(CHAINS):
            handle.write(f"{chains[number]['length']:08x}\n{chains[number]['inversions']:08x}\n")

    # BUILD
    # Verilator compiles the generated code without optimisation. At 70,000
    # cells that halves the build, and the shift still takes under a minute.
    # Icarus is four-state, so it also shows an unknown value on a chain, but
    # takes about five minutes to shift.
    files = ["tb/scan_shift_tb.sv", model_file, *sources, netlist]
    if args.simulator == "verilator":
        build = os.path.join(args.out, "obj_dir")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--Mdir", build, "-o", "scan_shift_tb", *files]
        run = [os.path.join(build, "scan_shift_tb"), f"+chains={table_file}"]
    else:
        image = os.path.join(args.out, "scan_shift_tb.vvp")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, *files]
        run = ["vvp", "-n", image, f"+chains={table_file}"]
    start = time.time()
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"{args.simulator} build failed, see {log.name}")
    built = time.time()
    print(f"build: {built - start:.0f} s ({args.simulator})")

    # SHIFT
    result = subprocess.run(run, capture_output=True, text=True)
    shifted = time.time()
    output = result.stdout + result.stderr
    with open(os.path.join(args.out, "shift.log"), "w") as log:
        log.write(output)
    for line in output.splitlines():
        if line.startswith(("SCAN", "chain", "FIGURE")) or "SCAN FAIL" in line:
            print(line)
    print(f"shift: {shifted - built:.1f} s")
    if result.returncode != 0 or "SCAN PASS" not in output:
        print("SCAN FAIL: shift simulation")
        sys.exit(1)


if __name__ == "__main__":
    main()
