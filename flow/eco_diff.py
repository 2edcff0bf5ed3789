import argparse
import glob
import hashlib
import os
import random
import re
import sys

sys.setrecursionlimit(200000)

# LIBERTY
# Cell pins and directions, and whether a cell holds state. Cells that hold
# state, macros and clock gates bound every cone.
def read_liberty(paths, macro_paths=()):
    cells = {}
    for path in list(paths) + list(macro_paths):
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"outputs": set(), "inputs": set(), "state": False, "function": {}}
                    pin = None
                    continue
                if name is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    cells[name]["outputs" if match.group(1) == "output" else "inputs"].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None:
                    cells[name]["function"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line \
                        or path in macro_paths:
                    cells[name]["state"] = True
    cells["ASSIGN"] = {"outputs": {"Y"}, "inputs": {"A"}, "state": False, "function": {"Y": "A"}}
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z0-9_$']+|[(){},;.\[\]:]")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    cells = {}
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net():
        token = take()
        base = name(token)
        if peek() == "[":
            take()
            index = take()
            take()
            return f"{base}[{index}]"
        return base

    def expression():
        if peek() == "{":
            take()
            bits = []
            while True:
                bits.append(net())
                if take() == "}":
                    return bits
        if peek() == ")":
            return []
        return [net()]

    while position < len(tokens):
        token = take()
        if token == "module":
            while take() != ";":
                pass
            continue
        if token in ("input", "output", "wire", "inout"):
            width = 1
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = high - low + 1
            declared = name(take())
            take()
            if token in ("input", "output"):
                ports[declared] = (token, width)
            continue
        if token == "endmodule":
            break
        # A continuous assignment joins two nets, as a buffer would.
        if token == "assign":
            target = net()
            take()
            source = net()
            take()
            cells[f"assign_{len(cells)}"] = ("ASSIGN", {"A": [source], "Y": [target]})
            continue
        kind = token
        instance = name(take())
        take()
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            pin = take()
            take()
            pins[pin] = expression()
            take()
        take()
        cells[instance] = (kind, pins)
    return ports, cells


# DESIGN GRAPH
class Design:
    def __init__(self, path, library):
        self.ports, self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        self.bits = {}
        for instance, (kind, pins) in list(self.cells.items()):
            # Fill and tap cells have supply pins only.
            if kind not in library and not pins:
                del self.cells[instance]
                continue
            info = self.cell_info(kind)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.bits[(instance, bit)] = net
                    if pin in info["outputs"]:
                        self.driver[net] = (instance, bit)
        self.memo = {}
        self.values = {}

    def cell_info(self, kind):
        if kind not in self.library:
            raise SystemExit(f"eco diff: cell {kind} is not in the libraries")
        return self.library[kind]

    def boundary(self, instance):
        kind = self.cells[instance][0]
        return self.cell_info(kind)["state"]

    def input_port(self, net):
        base = net.split("[")[0]
        return base in self.ports and self.ports[base][0] == "input"

    # A net's structure: leaves by name, gates by function. Buffers are
    # transparent and gates of one function but another drive or threshold
    # voltage hash alike, so the placed netlist, with its repair buffers and
    # resized cells, hashes like the netlist that synthesis wrote.
    def digest(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.memo[current] = "const0"
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.memo[current] = "const1"
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = ("port:" if self.input_port(current) else "open:") + current
                stack.pop()
                continue
            instance, pin = self.driver[current]
            kind, pins = self.cells[instance]
            if self.boundary(instance):
                self.memo[current] = f"leaf:{instance}/{pin}"
                stack.pop()
                continue
            inputs = sorted(p for p in pins if p in self.cell_info(kind)["inputs"])
            pending = [pins[p][0] for p in inputs if pins[p][0] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = cell_function(kind)
            if function in TRANSPARENT:
                self.memo[current] = self.memo[pins[inputs[0]][0]]
            else:
                text = function + "/" + pin + "(" + ",".join(f"{p}={self.memo[pins[p][0]]}" for p in inputs) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        points = {}
        for instance, (kind, pins) in self.cells.items():
            if not self.boundary(instance):
                continue
            info = self.cell_info(kind)
            for pin, nets in pins.items():
                if pin not in info["inputs"] or pin in ("SI", "SE"):
                    continue
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    points[(instance, bit)] = net
        for port, (direction, width) in self.ports.items():
            if direction != "output":
                continue
            for index in range(width):
                bit = port if width == 1 else f"{port}[{index}]"
                points[("port", bit)] = bit
        return points


TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4", "ASSIGN"}


def cell_function(kind):
    base = re.sub(r"_ASAP7_75t_[LRS]$", "", kind)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(f)?$", "", base)


# CHANGED CONES
# An endpoint whose cone differs in structure is simulated in both netlists
# on the same random leaf values with each cell's Liberty function. The
# vectors come in blocks in which a leaf is 1 with probability 1/2, 1/8,
# 7/8, 1/32, 31/32, 1/128 and 127/128, so that decoded addresses and rare
# enables are met too. A differing bit marks the endpoint changed. Cones that
# agree are taken as equal; the equivalence check of sign-off then proves the
# patched netlist against the new one.
BLOCK = 8192
BIASES = [(1, 0), (1, 0), (3, 0), (3, 1), (5, 0), (5, 1), (7, 0), (7, 1)]
VECTORS = BLOCK * len(BIASES)
MASK = (1 << VECTORS) - 1


def compile_function(text):
    python = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", text)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "MASK", python)
    return eval("lambda v: (" + python + ") & MASK", {"MASK": MASK})


FUNCTIONS = {}


def leaf_value(key):
    generator = random.Random(int(hashlib.sha1(key.encode()).hexdigest(), 16))
    value = 0
    for index, (draws, high) in enumerate(BIASES):
        block = (1 << BLOCK) - 1
        for _ in range(draws):
            word = generator.getrandbits(BLOCK)
            block &= ~word if high else word
        if high:
            block = ~block & ((1 << BLOCK) - 1)
        value |= block << (index * BLOCK)
    return value


def signature(design, net):
    values = design.values
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current in ("1'b0", "1'h0"):
            values[current] = 0
        elif current in ("1'b1", "1'h1"):
            values[current] = MASK
        elif current not in design.driver or design.boundary(design.driver[current][0]):
            values[current] = leaf_value(leaf_key(design, current))
        else:
            instance, pin = design.driver[current]
            kind, pins = design.cells[instance]
            info = design.cell_info(kind)
            inputs = [p for p in pins if p in info["inputs"]]
            pending = [pins[p][0] for p in inputs if pins[p][0] not in values]
            if pending:
                stack.extend(pending)
                continue
            key = (kind, pin)
            if key not in FUNCTIONS:
                if pin not in info["function"]:
                    raise SystemExit(f"eco diff: {kind} has no function for {pin}")
                FUNCTIONS[key] = compile_function(info["function"][pin])
            values[current] = FUNCTIONS[key]({p: values[pins[p][0]] for p in inputs})
        stack.pop()
    return values[net]


def leaf_key(design, net):
    if net in design.driver:
        instance, pin = design.driver[net]
        return f"{instance}/{pin}"
    return net


# PATCH
def odb_name(text):
    return text.replace("[", "\\[").replace("]", "\\]")


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--placed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macros, which bound every cone")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco11")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = read_liberty(args.liberty, args.macro_liberty)
    old = Design(args.old, library)
    new = Design(args.new, library)
    placed = Design(args.placed, library)

    # Changed endpoints: new ones, and those whose cone differs in structure
    # and in simulation.
    old_points = old.endpoints()
    new_points = new.endpoints()
    added = sorted(point for point in new_points if point not in old_points)
    removed = sorted(point for point in old_points if point not in new_points)
    candidates = sorted(point for point in new_points if point in old_points
                        and old.digest(old_points[point]) != new.digest(new_points[point]))
    changed = [point for point in candidates
               if signature(old, old_points[point]) != signature(new, new_points[point])]
    agreed = [point for point in candidates if point not in changed]
    removed_cells = sorted({instance for instance, _ in removed if instance != "port"})
    added_cells = sorted({instance for instance, _ in added if instance != "port"})
    if removed_cells:
        raise SystemExit(f"eco diff: registers or macros removed ({removed_cells[:5]}), which the patch does not handle")
    for instance in added_cells:
        kind = new.cells[instance][0]
        if not re.match(r"DFF[HL]QNx\d_ASAP7_75t_[LRS]$", kind):
            raise SystemExit(f"eco diff: new {kind} {instance}: only plain flops can be added")
    if any(instance == "port" for instance, _ in added + changed):
        raise SystemExit("eco diff: an output port changed, which the patch does not handle")
    for instance, pin in changed:
        if pin in ("CLK", "GCLK") or new.cells[instance][0].startswith("ICG") and pin == "CLK":
            raise SystemExit(f"eco diff: the clock of {instance} changed, which the patch does not handle")

    # Reuse: a net of the new netlist whose structure a net of the routed
    # database already has is taken from there.
    reuse = {}
    for net, (instance, pin) in placed.driver.items():
        if cell_function(placed.cells[instance][0]) in TRANSPARENT:
            continue
        reuse.setdefault(placed.digest(net), f"@pin:{odb_name(instance)}/{pin}")

    created = []
    tokens = {}

    def resolve(net):
        if net in tokens:
            return tokens[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            raise SystemExit(f"eco diff: constant {net} in a cone; synthesis ties constants by cells")
        if net not in new.driver:
            if not new.input_port(net):
                raise SystemExit(f"eco diff: net {net} has no driver")
            tokens[net] = f"@port:{net}"
            return tokens[net]
        instance, pin = new.driver[net]
        if new.boundary(instance):
            tokens[net] = f"@pin:{odb_name(instance)}/{pin}"
            return tokens[net]
        digest = new.digest(net)
        if digest in reuse:
            tokens[net] = reuse[digest]
            return tokens[net]
        kind, pins = new.cells[instance]
        name = f"{args.prefix}_{len(created)}"
        output = f"{name}_{pin}"
        tokens[net] = output
        inputs = []
        for input_pin in sorted(pins):
            if input_pin in new.cell_info(kind)["inputs"]:
                inputs.append((input_pin, None if not pins[input_pin] else pins[input_pin][0]))
        entry = [name, kind, [], pin, output]
        created.append(entry)
        for input_pin, input_net in inputs:
            entry[2].append((input_pin, resolve(input_net)))
        return output

    # Clock of a new flop: the clock gate or port behind its clock buffers.
    def clock_source(net):
        for _ in range(64):
            if net not in new.driver:
                return f"@port:{net}"
            instance, pin = new.driver[net]
            kind, pins = new.cells[instance]
            if new.boundary(instance):
                return f"@pin:{odb_name(instance)}/{pin}"
            if cell_function(kind) not in TRANSPARENT:
                raise SystemExit(f"eco diff: clock of a new flop passes {kind} {instance}")
            net = pins["A"][0]
        raise SystemExit("eco diff: clock of a new flop does not end")

    flops = []
    for instance in added_cells:
        kind, pins = new.cells[instance]
        flops.append((instance, kind, clock_source(pins["CLK"][0])))
    connections = []
    for instance, pin in sorted(set(changed) | {p for p in added if p[1] != "CLK"}):
        net = new_points[(instance, pin)]
        connections.append((instance, pin, resolve(net)))

    # REPORTS
    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# Generated by flow/eco_diff.py from the two synthesized netlists and the routed netlist.\n")
        handle.write("set eco_flops {\n")
        for instance, kind, clock in flops:
            handle.write(f"  {{{tcl(odb_name(instance))} {kind} {tcl(clock)}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name, kind, inputs, pin, output in created:
            pairs = " ".join(f"{p} {tcl(t)}" for p, t in inputs)
            handle.write(f"  {{{name} {kind} {{{pairs}}} {pin} {output}}}\n")
        handle.write("}\nset eco_connections {\n")
        for instance, pin, token in connections:
            handle.write(f"  {{{tcl(odb_name(instance))} {pin} {tcl(token)}}}\n")
        handle.write("}\n")
    with open(os.path.join(args.out, "diff.txt"), "w") as handle:
        handle.write(f"endpoints: {len(new_points)} in the new netlist, {len(old_points)} in the old\n")
        handle.write(f"new registers: {len(added_cells)}\n")
        for instance in added_cells:
            handle.write(f"  new {instance}\n")
        handle.write(f"cones of another structure: {len(candidates)}, equal over {VECTORS} random vectors "
                     f"{len(agreed)}, changed {len(changed)}\n")
        for instance, pin in changed:
            handle.write(f"  changed {instance}/{pin}\n")
        handle.write(f"cells copied from the new netlist: {len(created)}\n")
        reused = len({token for token in tokens.values() if token.startswith("@pin:")})
        handle.write(f"nets taken from the routed database: {reused}\n")
    print(open(os.path.join(args.out, "diff.txt")).read(), end="")


if __name__ == "__main__":
    main()
