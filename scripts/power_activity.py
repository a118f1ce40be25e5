#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
HEADER = re.compile(r'^\s*\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DESIGN|DATE|VENDOR|VERSION|DIVIDER)\b.*\)\s*$')
TIMESCALE = re.compile(r"^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION\s+(\d+)\s*\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
WINDOW = re.compile(r"^POWER WINDOW start_ps=(\d+) end_ps=(\d+) cycles=(\d+) lines=(\d+)\s*$")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")
PS_PER_UNIT = {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1000000}


class ConversionError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# RTL DUMP
# The dump numbers the bits of a vector from 0 whatever its declared range, which
# matches synthesis only while every vector ends at bit 0, as all in the RTL do.
def read_rtl_saif(path, scope):
    scope_path = scope.split(".")
    stack = []
    blocks = []
    in_net = False
    closed = False
    duration = None
    ps_per_unit = None
    signals = {}
    with open_text(path) as dump:
        for number, line in enumerate(dump, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if closed:
                raise ConversionError(f"{path}:{number}: text after the end of the SAIF file")
            match = ENTRY.match(line)
            if match:
                if not in_net:
                    raise ConversionError(f"{path}:{number}: signal outside a NET block")
                if stack[:len(scope_path)] == scope_path:
                    name = ".".join(stack[len(scope_path):] + [plain(match.group(1))])
                    signals[name] = (int(match.group(3)), int(match.group(7)))
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append(plain(match.group(1)))
                blocks.append("instance")
                continue
            if text == "(NET":
                blocks.append("net")
                in_net = True
                continue
            if text == ")":
                if not blocks:
                    raise ConversionError(f"{path}:{number}: unbalanced parenthesis")
                kind = blocks.pop()
                if kind == "net":
                    in_net = False
                elif kind == "instance":
                    stack.pop()
                else:
                    closed = True
                continue
            if text == "(SAIFILE":
                blocks.append("file")
                continue
            match = TIMESCALE.match(line)
            if match:
                ps_per_unit = int(match.group(1)) * PS_PER_UNIT[match.group(2)]
                continue
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                continue
            if HEADER.match(line):
                continue
            raise ConversionError(f"{path}:{number}: line not understood: {text[:80]}")
    if not closed or blocks:
        raise ConversionError(f"{path}: ends inside {len(blocks)} open blocks, so the dump is truncated")
    if duration is None or ps_per_unit is None:
        raise ConversionError(f"{path}: no DURATION or TIMESCALE")
    if not signals:
        raise ConversionError(f"{path}: nothing under the scope {scope}")
    scaled = {name: (high * ps_per_unit, toggles) for name, (high, toggles) in signals.items()}
    return duration * ps_per_unit, scaled


# Synthesis folds the inner index of an array of vectors into the bit index. An
# inner size written [N] runs from 0 on the left, so element 0 takes the top bits:
# the station's queue_entry[4][2] of 179-bit entries becomes queue_entry[p][(1 - i) * 179 + b].
def add_folded_names(signals):
    trailing = re.compile(r"^(.*?)((?:\[\d+\])+)$")
    layer = {}
    for name in signals:
        match = trailing.match(name)
        if match and match.group(2).count("[") >= 3:
            layer[name] = [int(index) for index in re.findall(r"\d+", match.group(2))], match.group(1)
    while layer:
        widths = {}
        sizes = {}
        for indices, head in layer.values():
            key = (head, tuple(indices[:-2]))
            widths[key] = max(widths.get(key, 0), indices[-1] + 1)
            sizes[key] = max(sizes.get(key, 0), indices[-2] + 1)
        folded = {}
        for name, (indices, head) in layer.items():
            key = (head, tuple(indices[:-2]))
            flat = indices[:-2] + [(sizes[key] - 1 - indices[-2]) * widths[key] + indices[-1]]
            alias = head + "".join(f"[{index}]" for index in flat)
            if alias not in signals:
                signals[alias] = signals[name]
                if len(flat) >= 3:
                    folded[alias] = flat, head
        layer = folded


def read_window(log_path):
    with open(log_path) as log:
        for line in log:
            match = WINDOW.match(line)
            if match:
                return tuple(int(value) for value in match.groups())
    raise ConversionError(f"{log_path}: no POWER WINDOW line, so the run never closed its window")


# LIBERTY
def read_cell_outputs(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = [False, []]
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cells[cell][0] = True
                elif re.match(r"\s*direction\s*:\s*output", line) and pin and pin not in cells[cell][1]:
                    cells[cell][1].append(pin)
    return {cell: (register, outputs) for cell, (register, outputs) in cells.items()}


# NETLISTS
def read_netlist(path, module):
    instances = []
    inputs = []
    inside = False
    found = False
    with open_text(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(module)}\s*[(;]", line):
                    inside = True
                    found = True
                continue
            if re.match(r"\s*endmodule\b", line):
                inside = False
                continue
            match = PORT.match(line)
            if match:
                if match.group(1) == "input":
                    width = None if match.group(2) is None else (int(match.group(2)), int(match.group(3)))
                    inputs.append((plain(match.group(4)).strip(), width))
                continue
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "wire", "assign", "input", "output", "inout"):
                instances.append((match.group(1), plain(match.group(2)).strip()))
    if not found:
        raise ConversionError(f"{path}: no module {module}")
    return instances, inputs


# The netlists keep the RTL register names, but each level is flat: a register is
# one escaped instance (u_pipeline.s6_op[1]$_DFF_P_) and a bank below the top is
# one instance (g_row_2.u_bank_4), where the dump has a scope at every level.
class Level:
    def __init__(self, signals, prefix, duration):
        self.signals = signals
        self.prefix = prefix
        self.duration = duration
        self.entries = []
        self.registers = 0
        self.mapped = 0
        self.missing = []

    def add(self, pin, rtl_name, inverted):
        high, toggles = self.signals[rtl_name]
        if high > self.duration:
            raise ConversionError(f"{rtl_name} is high for {high} ps, longer than the {self.duration} ps window")
        if inverted:
            high = self.duration - high
        self.entries.append((pin, self.duration - high, high, toggles))

    def map_cells(self, instances, cells):
        for cell, name in instances:
            if cell not in cells:
                continue
            register, outputs = cells[cell]
            if register:
                self.registers += 1
                rtl_name = self.prefix + REGISTER_SUFFIX.sub("", name)
                if rtl_name not in self.signals:
                    self.missing.append(name)
                    continue
                self.mapped += 1
                for pin in outputs:
                    if pin not in ("Q", "QN"):
                        raise ConversionError(f"register cell {cell} has an output {pin} of unknown polarity")
                    self.add(f"{name}/{pin}", rtl_name, pin == "QN")
                continue
            # instantiated cell, under its RTL path and port names
            scope = self.prefix + name
            for pin in outputs:
                single = f"{scope}.{pin}"
                bits = [single] if single in self.signals else list(self.bus_bits(scope, pin))
                for key in bits:
                    self.add(f"{name}/{key[len(scope) + 1:]}", key, False)

    def bus_bits(self, scope, pin):
        index = 0
        while f"{scope}.{pin}[{index}]" in self.signals:
            yield f"{scope}.{pin}[{index}]"
            index += 1


def write_saif(path, duration, top_entries, banks):
    with open(path, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"cmt_top\")\n")
        out.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE cmt_top\n")

        def entries(items, indent):
            out.write(f"{indent}(NET\n")
            for pin, low, high, toggles in items:
                out.write(f"{indent}  ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))\n")
            out.write(f"{indent})\n")

        entries(top_entries, "  ")
        for bank, items in banks:
            out.write(f"  (INSTANCE {saif_name(bank)}\n")
            entries(items, "    ")
            out.write("  )\n")
        out.write(")\n)\n")


def main():
    parser = argparse.ArgumentParser(description="Map an RTL activity dump of cmt_top onto the netlists' names.")
    parser.add_argument("--saif", required=True, help="RTL SAIF from the simulator")
    parser.add_argument("--log", required=True, help="run log with the POWER WINDOW line")
    parser.add_argument("--scope", required=True, help="dotted path of cmt_top in the dump, such as cmt_tb.dut")
    parser.add_argument("--top", required=True, help="netlist of cmt_top")
    parser.add_argument("--bank", required=True, help="netlist of cmt_bank")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the registers, clock gates and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--missing", help="file for the registers with no RTL signal")
    parser.add_argument("--min-rate", type=float, help="lines per cycle the window must deliver")
    parser.add_argument("--max-lines", type=int, help="lines the window may deliver at most")
    args = parser.parse_args()

    try:
        start_ps, end_ps, cycles, lines = read_window(args.log)
        if args.min_rate is not None and lines < args.min_rate * cycles:
            raise ConversionError(f"{lines} lines in {cycles} cycles, below {args.min_rate} per cycle")
        if args.max_lines is not None and lines > args.max_lines:
            raise ConversionError(f"{lines} lines delivered in the window, more than {args.max_lines}")
        dump_end, signals = read_rtl_saif(args.saif, args.scope)
        add_folded_names(signals)
        if abs(dump_end - end_ps) > 1:
            raise ConversionError(f"the dump ends at {dump_end} ps and the window at {end_ps} ps")
        duration = end_ps - start_ps
        cells = read_cell_outputs(args.liberty)
        top_instances, top_inputs = read_netlist(args.top, "cmt_top")
        bank_instances, _ = read_netlist(args.bank, "cmt_bank")

        # TOP
        top = Level(signals, "", duration)
        top.map_cells(top_instances, cells)
        for name, width in top_inputs:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if bit not in signals:
                    raise ConversionError(f"input {bit} of cmt_top is not in the dump")
                top.add(bit, bit, False)

        # BANKS
        banks = []
        bank_levels = []
        for cell, name in top_instances:
            if cell == "cmt_bank":
                level = Level(signals, name + ".", duration)
                level.map_cells(bank_instances, cells)
                banks.append((name, level.entries))
                bank_levels.append((name, level))
        if not banks:
            raise ConversionError(f"{args.top}: no cmt_bank instance")
    except (ConversionError, OSError) as error:
        print(f"power_activity: {error}", file=sys.stderr)
        return 1

    write_saif(args.out, duration, top.entries, banks)
    print(f"window: {cycles} cycles, {duration} ps, {lines} lines delivered")
    for name, level in [("cmt_top", top)] + bank_levels:
        print(f"{name}: {level.mapped} of {level.registers} registers mapped, {len(level.entries)} pins annotated")
    if args.missing:
        with open(args.missing, "w") as missing:
            for name, level in [("cmt_top", top)] + bank_levels:
                for register in level.missing:
                    missing.write(f"{name} {register}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
