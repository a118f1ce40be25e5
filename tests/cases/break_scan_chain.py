#!/usr/bin/env python3
# Writes a copy of a netlist with the scan input of one scan flop tied low, which breaks its chain.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(\n\s*SDFH\w+\s+\S+\s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", text, re.S)
if not match:
    sys.exit(f"{source}: no scan flop with an SI connection")
print(f"tied low: SI net {match.group(2).strip()}")
open(target, "w").write(text[:match.start(2)] + "1'b0" + text[match.end(2):])
