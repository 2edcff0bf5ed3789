#!/usr/bin/env python3
import os
import sys

DELAYS = [(3.451, 2.021, 3.550, 4.117), (2.806, 2.562, 3.334, 3.580), (4.881, 5.809, 4.657, 3.379),
          (4.035, 2.519, 4.219, 3.944), (2.824, 2.116, 4.653, 3.530)]
EDGES = [(0.211, 0.632, 0.303, 0.872), (0.904, 0.689, 0.548, 0.814), (0.188, 0.172, 0.895, 0.532),
         (0.244, 0.589, 0.419, 0.238), (0.011, 0.222, 0.880, 0.724)]
OWN = [(18, 20, 18, 18), (19, 19, 18, 18), (19, 18, 20, 21), (18, 20, 18, 18), (19, 20, 18, 19)]


def bench_log(arrival=None, own=None, lane_lines=True, verdict="BENCH PASS", seed=1):
    arrival = arrival or {}
    own = own or {}
    lines = [f"[0] test latency, core period 0.941176 ns, seed {seed}"]
    for draw in range(len(DELAYS)):
        lanes = [arrival.get((draw, lane), arrival.get(draw, 18)) for lane in range(4)]
        delays = " ".join(f"{value:.3f}" for value in DELAYS[draw])
        lines.append(f"power-up {draw}: lane delays {delays} ns, latency {lanes[0]} at alignment, "
                     f"{lanes[0]}..{lanes[0] + 1} while drifting")
        if lane_lines:
            for lane in range(4):
                pins = own.get((draw, lane), OWN[draw][lane] + lanes[lane] - 18)
                lines.append(f"power-up {draw} lane {lane}: edge {EDGES[draw][lane]:.3f} ns after core_clk, "
                             f"latency {lanes[lane]} from the arrival, {pins} from its own pins")
    lines.append("latency from frame arrival 18..18, from own pins at most 21")
    lines.append("FIGURE latency_cycles 21")
    lines.append("[4264000] latency: 129 frames checked, 0 skipped, 3850 valid words")
    if verdict:
        lines.append(verdict)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: latency_cases.py OUTDIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    cases = {
        "latency_good": bench_log(),
        # lane 3 of power-up 2 trails the others by five cycles at its own pins
        "latency_over": bench_log(own={(2, 3): 26}),
        # lane 1 leaves one output word after the other three
        "latency_lanes": bench_log(arrival={(3, 1): 19}),
        # power-ups 1 and 4 are two cycles apart
        "latency_spread": bench_log(arrival={1: 17, 4: 19}),
        # the bench before it printed each lane
        "latency_nolanes": bench_log(lane_lines=False),
        "latency_failed": bench_log(verdict="[2000] BENCH FAIL latency: n_valid unknown\nBENCH FAIL: 1 checks failed"),
        "latency_empty": "",
    }
    for name, text in cases.items():
        with open(os.path.join(out, f"{name}.txt"), "w") as handle:
            handle.write(text)
    print(f"latency cases: {len(cases)} bench outputs in {out}")


if __name__ == "__main__":
    main()
