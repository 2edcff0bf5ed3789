#!/usr/bin/env python3
import os
import sys

CLOCKS = [("core_clk", 941.176, "core_clk")] + [(f"lane{n}_clk", 1882.352, f"s_lane{n}_clk") for n in range(4)] \
    + [("cfg_clk", 8000.0, "w_clk")]
GROUPS = [name for name, _, _ in CLOCKS] + ["asynchronous", "path delay", "gated clock", "unconstrained"]


def path_text(start, end, launch, capture, delay):
    arrival = 60.0 + delay
    return f"""Startpoint: {start}
            (rising edge-triggered flip-flop clocked by {launch})
Endpoint: {end}
          (rising edge-triggered flip-flop clocked by {capture})
Path Group: path delay
Path Type: max

 Delay   Time   Description
-------------------------------------------------------
   0.0    0.0 ^ {start}/CLK (SDFHx1_ASAP7_75t_L)
  60.0   60.0 v {start}/QN (SDFHx1_ASAP7_75t_L)
{delay:6.1f} {arrival:6.1f} v {end}/D (SDFHx1_ASAP7_75t_L)
       {arrival:6.1f}   data arrival time

 700.0  700.0   max_delay
 -25.0  675.0   library setup time
        675.0   data required time
-------------------------------------------------------
        675.0   data required time
       {-arrival:6.1f}   data arrival time
-------------------------------------------------------
       {675.0 - arrival:6.1f}   slack (MET)

"""


def good_paths():
    paths = {}
    for n in range(4):
        lane = paths.setdefault((f"lane{n}_clk", "core_clk"), [])
        for bit in range(4):
            lane.append((f"g_lane_rx[{n}].u_lane_rx.wr_gray_{bit}", f"u_deskew.g_lane[{n}].u_buffer.u_sync.meta_{bit}",
                         20.0 + bit))
        lane.append((f"g_lane_rx[{n}].u_lane_rx.words_0", f"u_deskew.g_lane[{n}].u_buffer.head_0", 300.0))
        lane.append((f"g_lane_reset[{n}].u_lane_reset.stable", f"g_lane_reset[{n}].u_lane_core_sync.meta", 30.0))
    request = paths.setdefault(("cfg_clk", "core_clk"), [])
    request.append(("u_cfg_port.cfg_req_q", "u_cfg_port.u_req_sync.meta", 25.0))
    for bit in range(49):
        request.append((f"u_cfg_port.cfg_bundle_{bit}", f"u_cfg_port.core_bundle_{bit}", 40.0 + bit))
    response = paths.setdefault(("core_clk", "cfg_clk"), [])
    response.append(("u_cfg_port.core_ack_q", "u_cfg_port.u_ack_sync.meta", 25.0))
    for bit in range(33):
        response.append((f"u_cfg_port.core_response_{bit}", f"u_cfg_port.cfg_response_{bit}", 40.0 + bit))
    return paths


def report(paths, clocks=CLOCKS, total_offset=0):
    names = [name for name, _, _ in clocks]
    lines = ["Crossing report", "Design: kcal", "Corner: ss", "Database: tests/cases/crossing_table_cases.py",
             "Parasitics: extracted, generated case", f"Clocks: {len(CLOCKS)}"]
    lines += [f"Clock: {name} period {period:.3f} sources {source}" for name, period, source in clocks]
    lines += ["Static: scan_en case 0 paths 0", "Static: test_mode case 0 paths 0"]
    body = ""
    total = 0
    for launch in names:
        for capture in names:
            if launch == capture:
                continue
            pair = paths.get((launch, capture), [])
            body += f"Pair: {launch} -> {capture} paths {len(pair)}\n"
            body += "".join(path_text(start, end, launch, capture, delay) for start, end, delay in pair)
            body += f"End pair: {launch} -> {capture}\n"
            total += len(pair)
    tail = [f"Path groups: {len(GROUPS)}"] + [f"Path group: {group}" for group in GROUPS]
    tail += [f"Total: {total + total_offset} paths in {sum(1 for p in paths.values() if p)} clock pairs",
             "End of report"]
    return "\n".join(lines) + "\n" + body + "\n".join(tail) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    cases = {"good": report(good_paths())}

    # A lane-to-lane path, a pair outside the crossing plan.
    paths = good_paths()
    paths[("lane0_clk", "lane1_clk")] = [("g_lane_rx[0].u_lane_rx.running", "g_lane_rx[1].u_lane_rx.running", 90.0)]
    cases["pair"] = report(paths)

    # One Gray pointer bit 200 ps later than the others.
    paths = good_paths()
    start, end, delay = paths[("lane2_clk", "core_clk")][3]
    paths[("lane2_clk", "core_clk")][3] = (start, end, delay + 200.0)
    cases["spread"] = report(paths)

    # One Endpoint marker line lost, its continuation line kept.
    text = report(good_paths())
    marker = "Endpoint: u_cfg_port.core_bundle_7\n"
    cases["noend"] = text.replace(marker, "", 1)

    # A path captured by a clock that the report does not define.
    cases["undefined"] = text.replace("clocked by cfg_clk)\nPath Group", "clocked by clk_ddr)\nPath Group", 1)

    # A header that announces six clocks and is followed by five.
    cases["norows"] = text.replace("Clock: cfg_clk period 8000.000 sources w_clk\n", "", 1)

    # An endpoint with no clock.
    cases["noclock"] = text.replace("Endpoint: u_cfg_port.core_bundle_7\n          (rising edge-triggered flip-flop "
                                    "clocked by core_clk)", "Endpoint: u_cfg_port.core_bundle_7\n"
                                    "          (internal path endpoint)", 1)

    # A line of a kind the parser does not know.
    cases["unparsed"] = text.replace("Path Type: max\n", "Path Type: max\nWarning: path report cut short\n", 1)

    # No crossing path at all.
    cases["empty"] = report({})

    # A total that does not add up.
    cases["total"] = report(good_paths(), total_offset=1)

    for name, content in cases.items():
        with open(os.path.join(folder, f"crossing_table_{name}.rpt"), "w") as handle:
            handle.write(content)


if __name__ == "__main__":
    main()
