#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = ("R", "L", "SL")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic and are all RVT. They are counted
# apart and left out of the share, so that the share is not diluted by them.
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_PRIMITIVES = {
    "and", "nand", "or", "nor", "xor", "xnor", "buf", "not",
    "bufif0", "bufif1", "notif0", "notif1", "pullup", "pulldown",
}
DECLARATION_WORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
    "integer", "genvar", "specparam",
}
INSTANCE_PATTERN = re.compile(
    r"^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def is_def(text):
    return re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M) is not None or \
        re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None


# DEF
def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if section is None:
        if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
            return Counter()
        raise ParseError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = Counter()
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            raise ParseError(f"component entry not understood: {entry[:80]}")
        masters[fields[2]] += 1
    found = sum(masters.values())
    if found != declared:
        raise ParseError(f"COMPONENTS declares {declared} entries, {found} found")
    return masters


# VERILOG
def verilog_modules(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    # Escaped names may hold any character, ';' too, and are never masters.
    text = re.sub(r"\\\S+", "escaped_name ", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement:
            if statement.startswith("endmodule"):
                if current is None:
                    raise ParseError("endmodule outside a module")
                current = None
                statement = statement[len("endmodule"):].strip()
                continue
            break
        if not statement:
            continue

        header = re.match(r"^module\s+([A-Za-z_][\w$]*)", statement)
        if header:
            if current is not None:
                raise ParseError(f"module {header.group(1)} inside module {current}")
            current = header.group(1)
            modules[current] = Counter()
            continue
        if current is None:
            raise ParseError(f"text outside a module: {statement[:80]}")

        first = re.match(r"^[A-Za-z_][\w$]*", statement)
        if first and first.group(0) in DECLARATION_WORDS:
            continue
        instance = INSTANCE_PATTERN.match(statement)
        if instance is None:
            raise ParseError(f"statement not understood in module {current}: {statement[:80]}")
        modules[current][instance.group(1)] += 1

    if current is not None:
        raise ParseError(f"module {current} has no endmodule")
    return modules


def flatten(modules, top):
    """Leaf master counts below top, with each submodule counted once per instance."""
    totals = {}

    def expand(name, path):
        if name in totals:
            return totals[name]
        if name in path:
            raise ParseError(f"module {name} instantiates itself")
        counts = Counter()
        for master, number in modules[name].items():
            if master in modules:
                for leaf, leaf_number in expand(master, path + [name]).items():
                    counts[leaf] += number * leaf_number
            else:
                counts[master] += number
        totals[name] = counts
        return counts

    return expand(top, [])


def verilog_masters(text, top):
    modules = verilog_modules(text)
    if not modules:
        raise ParseError("no module")
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ParseError(f"top module not clear ({', '.join(roots) or 'none'}), give --top")
        top = roots[0]
    if top not in modules:
        raise ParseError(f"no module {top}")
    return flatten(modules, top)


# COUNT
def classify(masters):
    by_flavour = Counter()
    physical = 0
    macros = Counter()
    for master, number in masters.items():
        flavour = CELL_PATTERN.search(master)
        if flavour and PHYSICAL_PATTERN.match(master):
            physical += number
        elif flavour:
            by_flavour[flavour.group(1)] += number
        else:
            macros[master] += number
    return by_flavour, physical, macros


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage and check the SLVT share.")
    parser.add_argument("design", help="Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent (default 25)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
    except OSError as error:
        print(f"slvt_share: cannot read {args.design}: {error.strerror}", file=sys.stderr)
        return 2

    try:
        if is_def(text):
            kind = "DEF"
            masters = def_masters(text)
        else:
            kind = "Verilog"
            masters = verilog_masters(text, args.top)
    except ParseError as error:
        print(f"slvt_share: {args.design}: {error}", file=sys.stderr)
        return 2

    by_flavour, physical, macros = classify(masters)
    cells = sum(by_flavour.values())

    print(f"{args.design} ({kind})")
    print(f"{'flavour':<10} {'cells':>10} {'share':>8}")
    for flavour in FLAVOURS:
        share = 100.0 * by_flavour[flavour] / cells if cells else 0.0
        print(f"{FLAVOUR_NAMES[flavour]:<10} {by_flavour[flavour]:>10} {share:>7.2f}%")
    print(f"{'total':<10} {cells:>10}")
    print(f"{'physical':<10} {physical:>10}  (taps, fillers, decaps; not in the share)")
    print(f"{'macros':<10} {sum(macros.values()):>10}  (not in the share)")
    for master, number in sorted(macros.items()):
        print(f"  {master:<30} {number:>6}")

    if cells == 0:
        print("slvt_share: FAIL, no standard cells found")
        return 2
    share = 100.0 * by_flavour["SL"] / cells
    if share > args.limit:
        print(f"slvt_share: FAIL, SLVT share {share:.2f}% is over the limit of {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS, SLVT share {share:.2f}% within the limit of {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
