import argparse
import re
import sys

LOAD_FF = 5.0                 # the output load of the constraints

# PORT ARCS
# Every data input has setup and hold on its clock, a reset input the setup
# of its release, every output a clock-to-output arc and every clock pin its
# tree latency. Scan and test pins are left out, since the view is functional.
LANES = range(4)
PORTS = [(f"s_lane{lane}_data", 48, "input", f"s_lane{lane}_clk") for lane in LANES]
PORTS += [(f"s_lane{lane}_frame", 1, "input", f"s_lane{lane}_clk") for lane in LANES]
PORTS += [("w_req", 1, "input", "w_clk"), ("w_write", 1, "input", "w_clk"), ("w_addr", 16, "input", "w_clk"),
          ("w_wdata", 32, "input", "w_clk")]
PORTS += [(f"s_lane{lane}_rst_n", 1, "reset", f"s_lane{lane}_clk") for lane in LANES]
PORTS += [("core_rst_n", 1, "reset", "core_clk"), ("w_rst_n", 1, "reset", "w_clk")]
PORTS += [("n_data", 128, "output", "core_clk"), ("n_valid", 1, "output", "core_clk"),
          ("n_frame", 1, "output", "core_clk"), ("s_tone_en", 1, "output", "core_clk")]
PORTS += [(f"s_lane{lane}_trim", 10, "output", "core_clk") for lane in LANES]
PORTS += [("w_ack", 1, "output", "w_clk"), ("w_err", 1, "output", "w_clk"), ("w_rdata", 32, "output", "w_clk")]
PORTS += [(clock, 1, "clock", None) for clock in ["core_clk", "w_clk"] + [f"s_lane{lane}_clk" for lane in LANES]]
ARCS = {"input": ("setup_rising", "hold_rising"), "reset": ("setup_rising",), "output": ("rising_edge",),
        "clock": ("min_clock_tree_path", "max_clock_tree_path")}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    root = Group("file", path)
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif re.fullmatch(r"\}\s*;?", line):
            if len(stack) == 1:
                raise ValueError(f"line {number} closes a group that was never opened")
            stack.pop()
        elif match := re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line):
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
        elif match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line):
            stack[-1].attributes[match.group(1)] = match.group(2)
        else:
            raise ValueError(f"line {number} is not understood: {line[:60]}")
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups are still open at the end of the file")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def table_value(table, load=None):
    """A scalar table's value, or a load table's value at the load."""
    values = numbers(table.attributes.get("values", ""))
    if not values:
        raise ValueError(f"table {table.kind} has no values")
    if "index_1" not in table.attributes or load is None:
        return max(values)
    index = numbers(table.attributes["index_1"])
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise ValueError(f"load {load} is outside the table index {index}")


def main():
    parser = argparse.ArgumentParser(description="Port arcs of the block's timing view.")
    parser.add_argument("liberty")
    parser.add_argument("--cell", default="kcal")
    args = parser.parse_args()
    try:
        libraries = read_liberty(args.liberty).find("library")
    except (OSError, ValueError) as error:
        print(f"view: FAIL, {args.liberty} cannot be read: {error}")
        return 1
    cells = [cell for library in libraries for cell in library.find("cell") if cell.name == args.cell]
    if len(cells) != 1:
        print(f"view: FAIL, {args.liberty} holds {len(cells)} cells named {args.cell}")
        return 1
    library = libraries[0]
    cell = cells[0]
    pins = {pin.name: pin for pin in cell.find("pin")}
    pins.update({pin.name: pin for bus in cell.find("bus") for pin in bus.find("pin")})
    print(f"{args.liberty}: library {library.name}, {library.attributes.get('nom_voltage')} V, "
          f"{library.attributes.get('nom_temperature')} C, {len(pins)} pins")

    # ARCS AND VALUES
    failures = []
    rows = []
    for port, width, kind, clock in PORTS:
        names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        worst = {}
        missing = []
        for name in names:
            if name not in pins:
                missing.append(f"{name} (no pin)")
                continue
            timings = pins[name].find("timing")
            for arc in ARCS[kind]:
                found = [timing for timing in timings if timing.attributes.get("timing_type") == arc
                         and timing.attributes.get("related_pin", clock) == clock]
                if not found:
                    missing.append(f"{name} {arc}")
                    continue
                for timing in found:
                    # A tree latency is given for the rising clock, which every register uses.
                    kinds = ("cell_rise",) if kind == "clock" else ("rise_constraint", "fall_constraint",
                                                                    "cell_rise", "cell_fall")
                    tables = [table for table in timing.groups if table.kind in kinds]
                    if not tables:
                        missing.append(f"{name} {arc} (no table)")
                        continue
                    value = max(table_value(table, LOAD_FF if kind == "output" else None) for table in tables)
                    worst[arc] = max(worst.get(arc, value), value)
        if missing:
            failures.append(f"{port}: {len(missing)} arcs missing, {', '.join(missing[:4])}"
                            + (" ..." if len(missing) > 4 else ""))
        rows.append((port, width, clock or "", ", ".join(f"{arc} {value:.1f}" for arc, value in worst.items())))

    print(f"{'port':<16} {'bits':>4}  {'clock':<12} largest value over the bits, rise and fall (ps; outputs at "
          f"{LOAD_FF:g} fF, clock pins rise only)")
    for port, width, clock, values in rows:
        print(f"{port:<16} {width:>4}  {clock:<12} {values}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"view: {'FAIL' if failures else 'PASS'}, {library.name}, {len(PORTS)} port groups, "
          f"{len(failures)} with arcs missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
