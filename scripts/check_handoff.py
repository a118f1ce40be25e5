#!/usr/bin/env python3
"""Checks the hand-off set of both levels before it goes to chip integration."""

import argparse
import hashlib
import pathlib
import re
import sys

LEVELS = {"cmt_bank": ["clk_core"], "cmt_top": ["clk_core", "clk_cfg"]}
CORNERS = ["fast", "typical", "slow"]
MODES = {"func": "0", "shift": "1"}
SUPPLY_PINS = {"VDD", "VSS"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def lef_pins(path, level):
    text = path.read_text()
    macro = re.search(rf"^MACRO {level}\b(.*?)^END {level}\b", text, re.S | re.M)
    if not macro:
        fail(f"{path.name} has no macro {level}")
        return set()
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", macro.group(1), re.M):
        fail(f"{path.name} gives {level} no size")
    return set(re.findall(r"^\s*PIN (\S+)", macro.group(1), re.M)) - SUPPLY_PINS


def liberty_arcs(path, level, corner):
    """Returns the pins and the worst clock-to-output delay of each output."""
    text = path.read_text()
    name = re.search(r"^library \((\S+)\)", text, re.M)
    if not name or name.group(1) != f"{level}_{corner}":
        fail(f"{path.name} names its library {name.group(1) if name else 'nothing'}, not {level}_{corner}")
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    delays = {}
    for block in re.split(r'^\s*pin\("', text, flags=re.M)[1:]:
        pin = block.split('"', 1)[0]
        if "direction : output;" not in block:
            continue
        values = []
        for arc in re.finditer(r"timing_type : rising_edge;(.*?)cell_(?:rise|fall)\(\S+\) \{\s*values\(\"([^\"]+)\"", block, re.S):
            values.append(float(arc.group(2).split(",")[0]))
        if values:
            delays[pin] = max(values)
    if not delays:
        fail(f"{path.name} has no clock-to-output arc")
    return pins, delays


def check_level(folder, level, clocks):
    paths = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v", "spef": f"{level}.spef"}
    paths.update({corner: f"{level}_{corner}.lib" for corner in CORNERS})
    paths.update({mode: f"{level}_{mode}.sdc" for mode in MODES})
    for key, name in paths.items():
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{level}: {name} is missing or empty")
            return

    # ABSTRACT AGAINST TIMING VIEWS
    pins = lef_pins(folder / paths["lef"], level)
    delays = {}
    for corner in CORNERS:
        lib_pins, delays[corner] = liberty_arcs(folder / paths[corner], level, corner)
        if lib_pins != pins:
            fail(f"{level}: {paths[corner]} and the abstract differ in {len(lib_pins ^ pins)} pins")

    # CORNER ORDER
    # A view written with several corners loaded takes the slow delays into the
    # fast one, so each output must be faster at each faster corner.
    for faster, slower in zip(CORNERS, CORNERS[1:]):
        shared = delays[faster].keys() & delays[slower].keys()
        if len(shared) != len(delays[slower]):
            fail(f"{level}: {faster} and {slower} views differ in their output arcs")
        out_of_order = sorted(pin for pin in shared if delays[faster][pin] >= delays[slower][pin])
        if out_of_order:
            fail(f"{level}: {len(out_of_order)} outputs are not faster at {faster} than at {slower}, first {out_of_order[0]}")
    worst = {corner: max(delays[corner].values(), default=0.0) for corner in CORNERS}
    print(f"{level}: {len(pins)} pins; worst clock to output, fast {worst['fast']:.1f} ps, "
          f"typical {worst['typical']:.1f} ps, slow {worst['slow']:.1f} ps")

    # MODE CONSTRAINTS
    for mode, scan_value in MODES.items():
        text = (folder / paths[mode]).read_text()
        for clock in clocks:
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                fail(f"{level}: {paths[mode]} creates no clock {clock}")
        if not re.search(rf"^set_case_analysis {scan_value} \[get_ports {{scan_en}}\]", text, re.M):
            fail(f"{level}: {paths[mode]} does not hold scan_en at {scan_value}")
        if "at_mean_arrival" in text or re.search(r"^source ", text, re.M):
            fail(f"{level}: {paths[mode]} still calls a script")


def check_manifest(folder):
    manifest = folder / "MANIFEST.sha256"
    if not manifest.is_file():
        fail("MANIFEST.sha256 is missing")
        return
    listed = set()
    for line in manifest.read_text().splitlines():
        digest, name = line.split(None, 1)
        name = name.lstrip("*").removeprefix("./")
        listed.add(name)
        path = folder / name
        if not path.is_file():
            fail(f"the manifest lists {name}, which is missing")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            fail(f"{name} differs from its manifest entry")
    present = {str(p.relative_to(folder)) for p in folder.rglob("*") if p.is_file()} - {"MANIFEST.sha256"}
    for name in sorted(present - listed):
        fail(f"{name} is not in the manifest")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()
    for level, clocks in LEVELS.items():
        check_level(args.folder / level, level, clocks)
    if not list((args.folder / "flat_timing").glob("flat_*_setup_*.rpt")):
        fail("the flat timing reports are missing")
    check_manifest(args.folder)
    if failures:
        print(f"handoff: {len(failures)} failures")
        return 1
    print("handoff: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
