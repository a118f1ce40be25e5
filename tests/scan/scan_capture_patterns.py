#!/usr/bin/env python3
# Writes a load pattern, fixed functional inputs and the expected unload of one capture for the
# stitched netlists, from the cell functions of the kit's Liberty files.
import argparse
import collections
import gzip
import os
import random
import re
import sys

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--lengths", help="stitched chain lengths, one hex number a line")
parser.add_argument("--unload-extra", type=int, default=16)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", required=True)
args = parser.parse_args()

rng = random.Random(args.seed)


def fail(message):
    sys.exit(f"scan capture patterns: {message}")


# CELL FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def conjunction():
        node = primary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = disjunction()
    if position != len(tokens):
        fail(f"unparsed function {text}")
    return node


def pins_of(node, found):
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            pins_of(child, found)
    return found


def evaluate(node, values):
    # Three-valued, with None for unknown, as the simulator's operators take it.
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


functions = {}
sequential = set()
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
            if match:
                cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = parse_function(match.group(1))


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.cells = {}              # instance -> (cell type, {pin: net})
        self.driver = {}             # net -> (instance, pin)
        self.loads = collections.defaultdict(list)


def expand_bus(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
    if not match:
        return [declaration.strip()]
    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",")]
    return [expression] if expression else []


modules = {}
for path in args.netlist:
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1))
        body = match.group(2)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\s+(.*)$", statement, re.S)
            if head:
                nets = expand_bus(head.group(2))
                if head.group(1) == "input":
                    module.inputs += nets
                elif head.group(1) == "output":
                    module.outputs += nets
                continue
            cell = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                continue
            cell_type, instance, pins_text = cell.groups()
            connections = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins_text):
                connections[pin_match.group(1)] = split_nets(pin_match.group(2))
            module.cells[instance] = (cell_type, connections)
        modules[module.name] = module

if args.top not in modules:
    fail(f"no module {args.top} in {' '.join(args.netlist)}")


def bus_width(module_name, port):
    module = modules[module_name]
    return sum(1 for net in module.inputs + module.outputs if re.sub(r"\[\d+\]$", "", net) == port)


def pin_bits(module_name, pin, nets):
    # A bus pin lists its nets from the top bit down.
    if module_name in modules:
        width = bus_width(module_name, pin)
        if width > 1 or len(nets) > 1:
            if width != len(nets):
                fail(f"{module_name}.{pin} has {width} bits, {len(nets)} connected")
            return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]
    elif len(nets) > 1:
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
    return [(pin, nets[0])] if nets else []


MACRO_OUTPUTS = {"rd_out"}
for module in modules.values():
    for instance, (cell_type, connections) in module.cells.items():
        base = base_name(cell_type)
        flat = {}
        for pin, nets in connections.items():
            for bit_pin, net in pin_bits(cell_type, pin, nets):
                flat[bit_pin] = net
        module.cells[instance] = (cell_type, flat)
        if cell_type in modules:
            outputs = set(modules[cell_type].outputs)
        elif base.startswith("ICG"):
            outputs = {"GCLK"}
        elif base in functions:
            outputs = set(functions[base])
        elif base.startswith("fakeram"):
            outputs = {pin for pin in flat if re.sub(r"\[\d+\]$", "", pin) in MACRO_OUTPUTS}
        elif flat:
            fail(f"{module.name}: no function for {cell_type} {instance}")
        else:
            outputs = set()
        for pin, net in flat.items():
            if pin in outputs:
                module.driver[net] = (instance, pin)
            else:
                module.loads[net].append((instance, pin))


# HIERARCHY
# A node is (path, net), path being the tuple of child instances from the top.
modules_at = {}


def module_at(path):
    return modules[args.top] if not path else modules[modules_at[path]]



def walk(path, module):
    for instance, (cell_type, _) in module.cells.items():
        if cell_type in modules:
            child = path + (instance,)
            modules_at[child] = cell_type
            walk(child, modules[cell_type])


walk((), modules[args.top])


def is_scan_flop(cell_type):
    return base_name(cell_type).startswith("SDFH")


def is_buffer(cell_type):
    base = base_name(cell_type)
    if base not in functions or base in sequential or len(functions[base]) != 1:
        return None
    (pin, node), = functions[base].items()
    if node == ("pin", "A"):
        return (pin, 0)
    if node == ("not", ("pin", "A")):
        return (pin, 1)
    return None


# SCAN CHAINS
def successors(path, net, parity):
    """Scan inputs and chain ends reached from a net through buffers, inverters and ports."""
    found = []
    pending = [(path, net, parity)]
    seen = set()
    while pending:
        path, net, parity = pending.pop()
        if (path, net) in seen:
            continue
        seen.add((path, net))
        module = module_at(path)
        if net in module.outputs:
            if not path:
                if net.startswith("scan_out["):
                    found.append(("end", int(net[9:-1]), parity))
                continue
            parent_path, instance = path[:-1], path[-1]
            parent_net = module_at(parent_path).cells[instance][1].get(net)
            if parent_net:
                pending.append((parent_path, parent_net, parity))
        for instance, pin in module.loads.get(net, []):
            cell_type, connections = module.cells[instance]
            if cell_type in modules:
                pending.append((path + (instance,), pin, parity))
            elif is_scan_flop(cell_type):
                if pin == "SI":
                    found.append(("flop", (path, instance), parity))
            else:
                buffer = is_buffer(cell_type)
                if buffer and pin == "A" and buffer[0] in connections:
                    pending.append((path, connections[buffer[0]], parity ^ buffer[1]))
    return found


top = modules[args.top]
chain_count = sum(1 for net in top.inputs if net.startswith("scan_in["))
chains = []
for chain in range(chain_count):
    flops = []                    # (flop, inversions on the path into its SI)
    path, net, parity = (), f"scan_in[{chain}]", 0
    end_parity = None
    while True:
        found = successors(path, net, 0)
        if len(found) != 1:
            fail(f"chain {chain} after {len(flops)} flops: {len(found)} successors {found[:4]}")
        kind, target, parity = found[0]
        if kind == "end":
            if target != chain:
                fail(f"chain {chain} ends at scan_out[{target}]")
            end_parity = parity
            break
        flops.append((target, parity))
        path, instance = target
        net = module_at(path).cells[instance][1].get("QN")
        if net is None:
            fail(f"scan flop {instance} has no QN")
        if len(flops) > 100000:
            fail(f"chain {chain} does not end")
    chains.append((flops, end_parity))

if args.lengths:
    stitched = [int(line, 16) for line in open(args.lengths) if line.strip()]
    traced = [len(flops) for flops, _ in chains]
    if stitched != traced:
        fail(f"traced lengths {traced} differ from the stitch record {stitched}")

scan_flops = {}
for chain, (flops, _) in enumerate(chains):
    for position, (flop, _) in enumerate(flops):
        scan_flops[flop] = (chain, position)
total_scan_flops = sum(1 for path in [()] + list(modules_at)
                       for cell_type, _ in module_at(path).cells.values() if is_scan_flop(cell_type))
if total_scan_flops != len(scan_flops):
    fail(f"{len(scan_flops)} flops on the chains, the netlist has {total_scan_flops} scan flops")

# STATE AND INPUTS
loaded = {flop: rng.randint(0, 1) for flop in scan_flops}
inputs = {}
for net in top.inputs:
    name = re.sub(r"\[\d+\]$", "", net)
    if name.startswith("clk_") or name.startswith("scan_"):
        continue
    inputs[net] = 1 if name.startswith("rst_") else rng.randint(0, 1)
fixed = {"scan_en": 0, "scan_mode": 1}

# CONE EVALUATION
# A value is (bit or None, domains). None stands for an unknown source (a macro output, a plain
# flop or latch, a clock, an open net), and domains names the clocks of every scan flop in the cone.
X = (None, frozenset())


def clock_root(path, net):
    """Clock port and clock gates between a flop's clock pin and the top."""
    gates = []
    while True:
        module = module_at(path)
        if net in module.inputs:
            if not path:
                return net, gates
            parent_path, instance = path[:-1], path[-1]
            net = module_at(parent_path).cells[instance][1].get(net)
            path = parent_path
            if net is None:
                return None, gates
            continue
        driver = module.driver.get(net)
        if driver is None:
            return None, gates
        instance, pin = driver
        cell_type, connections = module.cells[instance]
        if cell_type in modules:
            path, net = path + (instance,), pin
            continue
        base = base_name(cell_type)
        if base.startswith("ICG"):
            gates.append((path, connections.get("ENA"), connections.get("SE")))
            net = connections.get("CLK")
            continue
        buffer = is_buffer(cell_type)
        if buffer is None or buffer[1]:
            return None, gates
        net = connections.get("A")


memo = {}


def value_of(path, net):
    stack = [(path, net)]
    while stack:
        node = stack[-1]
        if node in memo:
            stack.pop()
            continue
        path, net = node
        module = module_at(path)
        if net in ("1'b0", "1'b1"):
            memo[node] = (int(net[-1]), frozenset())
            stack.pop()
            continue
        if net in module.inputs and net not in module.driver:
            if not path:
                if net in fixed:
                    memo[node] = (fixed[net], frozenset())
                elif net in inputs:
                    memo[node] = (inputs[net], frozenset())
                else:
                    memo[node] = X
                stack.pop()
                continue
            parent_path, instance = path[:-1], path[-1]
            parent_net = module_at(parent_path).cells[instance][1].get(net)
            if parent_net is None:
                memo[node] = X
                stack.pop()
                continue
            parent = (parent_path, parent_net)
            if parent not in memo:
                stack.append(parent)
                continue
            memo[node] = memo[parent]
            stack.pop()
            continue
        driver = module.driver.get(net)
        if driver is None:
            memo[node] = X
            stack.pop()
            continue
        instance, pin = driver
        cell_type, connections = module.cells[instance]
        if cell_type in modules:
            child = (path + (instance,), pin)
            if child not in memo:
                stack.append(child)
                continue
            memo[node] = memo[child]
            stack.pop()
            continue
        base = base_name(cell_type)
        if is_scan_flop(cell_type) and pin == "QN":
            flop = (path, instance)
            memo[node] = (1 - loaded[flop], frozenset([clock_of[flop]]))
            stack.pop()
            continue
        if base in sequential or base not in functions:
            memo[node] = X
            stack.pop()
            continue
        function = functions[base][pin]
        operands = [(path, connections.get(input_pin, "")) for input_pin in sorted(pins_of(function, set()))]
        missing = [operand for operand in operands if operand not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {}
        domains = frozenset()
        for input_pin, operand in zip(sorted(pins_of(function, set())), operands):
            values[input_pin], operand_domains = memo[operand]
            domains |= operand_domains
        memo[node] = (evaluate(function, values), domains)
        stack.pop()
    return memo[(path, net)]


clock_of = {}
gates_of = {}
for flop in scan_flops:
    path, instance = flop
    root, gates = clock_root(path, module_at(path).cells[instance][1].get("CLK"))
    clock_of[flop] = root or "unknown"
    gates_of[flop] = gates

# CAPTURE
# A flop is predicted when its clock gates and its D have known values and its cone holds no
# flop of the other clock, since the two clocks have no hold check between them.
captured = {}
reasons = collections.Counter()
for flop in scan_flops:
    path, instance = flop
    domain = clock_of[flop]
    if domain == "unknown":
        captured[flop] = None
        reasons["clock not traced to a port"] += 1
        continue
    enabled = 1
    sources = frozenset()
    for gate_path, enable, test_enable in gates_of[flop]:
        enable_value, enable_sources = value_of(gate_path, enable) if enable else X
        test_value, test_sources = value_of(gate_path, test_enable) if test_enable else (0, frozenset())
        sources |= enable_sources | test_sources
        if enable_value == 1 or test_value == 1:
            continue
        enabled = None if enabled is None or enable_value is None or test_value is None else 0
        if enabled == 0:
            break
    data, data_sources = value_of(path, module_at(path).cells[instance][1].get("D"))
    if enabled is None:
        captured[flop] = None
        reasons["clock gate enable unknown"] += 1
    elif sources - {domain}:
        captured[flop] = None
        reasons["clock gate reads a flop of the other clock"] += 1
    elif enabled == 0:
        captured[flop] = loaded[flop]
        reasons["clock gated off, holds its load"] += 1
    elif data_sources - {domain}:
        captured[flop] = None
        reasons["reads a flop of the other clock"] += 1
    elif data is None:
        captured[flop] = None
        reasons["D unknown (macro output, plain flop or open input)"] += 1
    else:
        captured[flop] = data
        reasons["captures its D logic"] += 1

# PATTERNS
# A bit shifted in reaches position p of a chain through p + 1 scan paths, and each flop inverts.
lengths = [len(flops) for flops, _ in chains]
load_cycles = max(lengths)
unload_cycles = load_cycles + args.unload_extra
load_bits = [[0] * chain_count for _ in range(load_cycles)]
unload_in = [[rng.randint(0, 1) for _ in range(chain_count)] for _ in range(unload_cycles)]
expect = [[0] * chain_count for _ in range(unload_cycles)]
care = [[0] * chain_count for _ in range(unload_cycles)]
for chain, (flops, end_parity) in enumerate(chains):
    length = len(flops)
    into = [0] * length           # state at position p = bit shifted in ^ into[p]
    parity = 0
    for position, (_, path_parity) in enumerate(flops):
        parity ^= path_parity ^ (1 if position else 0)
        into[position] = parity
    out_from = [0] * length       # scan_out = state at position p after moving to the end ^ out_from[p]
    parity = 1 ^ end_parity
    for position in range(length - 1, -1, -1):
        out_from[position] = parity
        if position:
            parity ^= flops[position][1] ^ 1
    for position, (flop, _) in enumerate(flops):
        load_bits[load_cycles - 1 - position][chain] = loaded[flop] ^ into[position]
    for cycle in range(unload_cycles):
        if cycle < length:
            position = length - 1 - cycle
            value = captured[flops[position][0]]
            if value is not None:
                expect[cycle][chain] = value ^ out_from[position]
                care[cycle][chain] = 1
        else:
            expect[cycle][chain] = unload_in[cycle - length][chain] ^ into[length - 1] ^ out_from[length - 1]
            care[cycle][chain] = 1

os.makedirs(args.out, exist_ok=True)


def write_words(name, rows):
    with open(os.path.join(args.out, name), "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")


write_words("load.mem", load_bits)
write_words("unload_in.mem", unload_in)
write_words("expect.mem", expect)
write_words("care.mem", care)

# DESIGN INSTANCE
connections = []
ports = collections.OrderedDict()
for net in top.inputs + top.outputs:
    ports.setdefault(re.sub(r"\[\d+\]$", "", net), []).append(net)
for port, nets in ports.items():
    if port in ("clk_core", "clk_cfg", "scan_en", "scan_mode", "scan_in", "scan_out"):
        connections.append(f"    .{port}({port})")
    elif nets[0] in top.outputs:
        connections.append(f"    .{port}()")
    else:
        bits = "".join(str(inputs[net]) for net in nets)
        connections.append(f"    .{port}({len(nets)}'b{bits})")
with open(os.path.join(args.out, "design.svh"), "w") as handle:
    handle.write(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n")

with open(os.path.join(args.out, "settings"), "w") as handle:
    handle.write(f"+chains={chain_count} +load_cycles={load_cycles} +unload_cycles={unload_cycles}\n")

checked = sum(1 for value in captured.values() if value is not None)
print(f"{args.top}: {chain_count} chains, {len(scan_flops)} scan flops, lengths {min(lengths)} to {load_cycles}")
for reason, count in sorted(reasons.items(), key=lambda item: -item[1]):
    print(f"  {count:6d} {reason}")
print(f"{checked} of {len(scan_flops)} captured values predicted")
