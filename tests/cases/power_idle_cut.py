#!/usr/bin/env python3

import sys

source, target = sys.argv[1:3]
banks = 0
with open(source) as full, open(target, "w") as cut:
    for line in full:
        if line.startswith("  (INSTANCE "):
            banks += 1
            if banks > 1:
                break
        cut.write(line)
    cut.write(")\n)\n")
if banks < 2:
    sys.exit(f"{source}: fewer than two bank blocks, nothing to cut")
