#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
from collections import Counter

SUPPLY_USES = {"POWER", "GROUND"}
BIT_PATTERN = re.compile(r"^(.*)\[(\d+)\]$")
TOLERANCE = 1e-6


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x1, y1, x2, y2)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = []


# LEF READER
def words_of(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split("#", 1)[0].split():
                words.append((number, word))
    return words


class Reader:
    def __init__(self, path):
        self.words = words_of(path)
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError("file ends inside a statement or block")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        # The words up to the closing ';', which the LEF writes apart or glued.
        words = []
        while True:
            line, word = self.next()
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            line, word = self.next()
            if word == "END" and self.position < len(self.words) and self.words[self.position][1] == name:
                self.position += 1
                return

    def done(self):
        return self.position >= len(self.words)


def number(line, word):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"line {line}: '{word}' is not a number")


def read_port(reader, pin):
    layer = None
    while True:
        line, word = reader.next()
        if word == "END":
            return
        words = reader.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {line}: shape of pin {pin.name} before any LAYER")
            if words and words[0] == "MASK":
                words = words[2:]
            values = [number(line, value) for value in words]
            if len(values) < 4 or len(values) % 2 or (word == "RECT" and len(values) != 4):
                raise LefError(f"line {line}: {word} of pin {pin.name} not understood")
            xs, ys = values[0::2], values[1::2]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word in ("CLASS", "WIDTH"):
            continue
        else:
            raise LefError(f"line {line}: {word} in a port of pin {pin.name} is not read")


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        line, word = reader.next()
        if word == "END":
            line, closing = reader.next()
            if closing != name:
                raise LefError(f"line {line}: pin {name} closed as {closing}")
            return pin
        if word == "PORT":
            read_port(reader, pin)
            continue
        words = reader.statement()
        if word == "USE" and words:
            pin.use = words[0]


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        line, word = reader.next()
        if word == "END":
            line, closing = reader.next()
            if closing != name:
                raise LefError(f"line {line}: macro {name} closed as {closing}")
            return macro
        if word == "PIN":
            line, pin_name = reader.next()
            macro.pins.append(read_pin(reader, pin_name))
        elif word == "OBS":
            while reader.next()[1] != "END":
                reader.statement()
        else:
            words = reader.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"line {line}: SIZE of {name} not understood")
                macro.size = (number(line, words[0]), number(line, words[2]))
            elif word == "ORIGIN":
                macro.origin = (number(line, words[0]), number(line, words[1]))


def read_lef(path):
    reader = Reader(path)
    macros = []
    while not reader.done():
        line, word = reader.next()
        if word == "MACRO":
            line, name = reader.next()
            macros.append(read_macro(reader, name))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "END":
            line, closing = reader.next()
            if closing != "LIBRARY":
                raise LefError(f"line {line}: END {closing} outside a block")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            raise LefError(f"line {line}: {word} is not read")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    macro = macros[0]
    if macro.size is None:
        raise LefError(f"macro {macro.name} has no SIZE")
    return macro


# EDGES
def edges_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    found = []
    if abs(x1) < TOLERANCE:
        found.append("west")
    if abs(x2 - width) < TOLERANCE:
        found.append("east")
    if abs(y1) < TOLERANCE:
        found.append("south")
    if abs(y2 - height) < TOLERANCE:
        found.append("north")
    return found


def place_pins(macro):
    failures = []
    # Shapes are moved by the macro's origin, so that they count from its corner.
    origin_x, origin_y = macro.origin
    for pin in macro.pins:
        pin.shapes = [(layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
                      for layer, x1, y1, x2, y2 in pin.shapes]
        if not pin.shapes:
            failures.append(f"pin {pin.name} has no shape")

    signals = [pin for pin in macro.pins if pin.use not in SUPPLY_USES and pin.shapes]
    pin_edges = {pin.name: {edge for shape in pin.shapes for edge in edges_of(shape, macro.size)}
                 for pin in signals}
    counts = Counter(edge for edges in pin_edges.values() for edge in edges)
    if not counts:
        failures.append("no signal pin is on an edge")
        return None, [], failures
    edge = counts.most_common(1)[0][0]
    if edge not in ("east", "west"):
        failures.append(f"the pins are on the {edge} edge, not on the east or west edge")
        return edge, [], failures

    rows = []
    for pin in signals:
        if edge not in pin_edges[pin.name]:
            where = " and ".join(sorted(pin_edges[pin.name])) or "no"
            failures.append(f"pin {pin.name} is on the {where} edge, the others on the {edge} edge")
            continue
        on_edge = [shape for shape in pin.shapes if edge in edges_of(shape, macro.size)]
        low = min(shape[2] for shape in on_edge)
        high = max(shape[4] for shape in on_edge)
        layers = sorted({shape[0] for shape in on_edge})
        rows.append((round((low + high) / 2, 4), pin.name, layers))
    rows.sort(key=lambda row: (row[0], row[1]))
    return edge, rows, failures


# BUSES
def group_bits(rows):
    groups = []
    for offset, name, layers in rows:
        match = BIT_PATTERN.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups and bit is not None:
            last = groups[-1]
            step = bit - last["bits"][-1] if last["base"] == base and last["bits"][-1] is not None else 0
            if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][1] - last["bits"][0]):
                last["bits"].append(bit)
                last["offsets"].append(offset)
                last["layers"].update(layers)
                continue
        groups.append({"base": base, "bits": [bit], "offsets": [offset], "layers": set(layers)})
    return groups


def group_name(group):
    bits = group["bits"]
    if bits[0] is None:
        return group["base"]
    if len(bits) == 1:
        return f"{group['base']}[{bits[0]}]"
    return f"{group['base']}[{bits[0]}:{bits[-1]}]"


# TABLE
def layer_key(layer):
    match = re.match(r"^[A-Za-z]+(\d+)$", layer)
    return (int(match.group(1)) if match else 0, layer)


def table(macro, edge, rows, groups):
    title = "cornett-cmt bank pins"
    width, height = macro.size
    supplies = [pin.name for pin in macro.pins if pin.use in SUPPLY_USES]
    layers = sorted({layer for group in groups for layer in group["layers"]}, key=layer_key)
    summary = (
        f"``{macro.name}`` is {width:.3f} x {height:.3f} um and has {len(rows):,} signal pins, all on its "
        f"{edge} edge on {' and '.join(layers)}. The table lists them from south to north, with the offset "
        "of each pin's centre from the bank's south edge. Bits of a bus that sit next to each other in "
        "this order are given as one row with the offsets of its first and last bit."
    )
    placement = (
        "In the top the banks of the west column are placed in orientation N and those of the east "
        "column in FN, mirrored about the y axis. The pins then face the spine in both columns and keep "
        "this order from the south."
    )
    lines = [
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"Generated by ``make bank-pin-order`` from the final abstract of ``{macro.name}``.",
        "",
        textwrap.fill(summary, 79),
        "",
        textwrap.fill(placement, 79),
    ]
    if supplies:
        names = " and ".join(f"``{name}``" for name in supplies)
        lines += ["", textwrap.fill(f"The supply pins {names} are straps of the bank's grid and are not listed.", 79)]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 40 16 14 30",
        "",
        "   * - pin",
        "     - layer",
        "     - edge",
        "     - offset (um)",
    ]
    for group in groups:
        offsets = group["offsets"]
        if len(offsets) == 1:
            offset = f"{offsets[0]:.3f}"
        else:
            offset = f"{offsets[0]:.3f} to {offsets[-1]:.3f}"
        lines += [
            f"   * - ``{group_name(group)}``",
            f"     - {', '.join(sorted(group['layers'], key=layer_key))}",
            f"     - {edge}",
            f"     - {offset}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", help="table to write, standard output if not given")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
    except (OSError, LefError) as error:
        print(f"FAIL: cannot read {arguments.lef}: {error}", file=sys.stderr)
        return 2

    edge, rows, failures = place_pins(macro)
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}", file=sys.stderr)
        print(f"bank_pin_order {arguments.lef}: {len(failures)} failures", file=sys.stderr)
        return 1

    groups = group_bits(rows)
    text = table(macro, edge, rows, groups)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"bank_pin_order {arguments.lef}: {len(rows)} pins in {len(groups)} rows on the {edge} edge",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
