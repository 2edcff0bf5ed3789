#!/usr/bin/env python3
import os
import sys

TREES = [("core_clk", "core_clk", 350.0), ("lane0_clk", "s_lane0_clk", 352.0), ("lane1_clk", "s_lane1_clk", 348.0),
         ("lane2_clk", "s_lane2_clk", 355.0), ("lane3_clk", "s_lane3_clk", 345.0), ("cfg_clk", "w_clk", 150.0)]


def report(corner, centre_shift=None, late_register=None, late_macro=None, short_tree=None):
    lines = ["Clock tree report", "Design: kcal", f"Corner: {corner}", "Database: tests/cases/clock_tree_cases.py",
             "Parasitics: extracted, generated case", f"Trees: {len(TREES)}"]
    for name, port, centre in TREES:
        centre += (centre_shift or {}).get(name, 0.0)
        registers = [centre - 20.0, centre - 5.0, centre, centre + 5.0, centre + 20.0]
        if late_register == name:
            registers[-1] = centre + 70.0
        macros = []
        if name == "core_clk":
            arrival = centre - 10.0 + (40.0 if late_macro else 0.0)
            macros = [f"Macro pin: u_table/rclk {arrival:.1f} inputs 8 drivers 8 driver_mean {centre:.1f}"]
        declared = len(registers) + (1 if short_tree == name else 0)
        lines.append(f"Tree: {name} port {port} port_arrival 0.0 driving_cell 20.0 registers {declared} "
                     f"macro_pins {len(macros)}")
        lines += [f"Register: {name}_register_{i}/CLK {arrival:.1f}" for i, arrival in enumerate(registers)]
        lines += macros
    lines.append("End of report")
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    cases = {
        "good_ss": report("ss"),
        "ff": report("ff", centre_shift={name: -150.0 for name, _, _ in TREES}),
        "skew_ss": report("ss", late_register="core_clk"),
        "insertion_ss": report("ss", centre_shift={"lane1_clk": 60.0}),
        "macro_ss": report("ss", late_macro=True),
        "count_ss": report("ss", short_tree="lane2_clk"),
        "cut_ss": report("ss").replace("End of report\n", ""),
    }
    for name, content in cases.items():
        with open(os.path.join(folder, f"clock_tree_{name}.rpt"), "w") as handle:
            handle.write(content)


if __name__ == "__main__":
    main()
