#!/usr/bin/env python3

import re
import sys

CLOCK_NET = re.compile(r"^(clk_core|clknet_\S*)$")

source, target = sys.argv[1:3]
clock_keys = set()
dropped = 0
skipping = False
with open(source) as full, open(target, "w") as cut:
    for line in full:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and CLOCK_NET.match(fields[1]):
            clock_keys.add(fields[0])
        elif line.startswith("*D_NET "):
            skipping = fields[1] in clock_keys or bool(CLOCK_NET.match(fields[1]))
            dropped += skipping
        if not skipping:
            cut.write(line)
        elif line.startswith("*END"):
            skipping = False
if dropped < 2:
    sys.exit(f"{source}: {dropped} clock nets found, nothing to drop")
print(f"{target}: {dropped} clock nets dropped")
