#!/usr/bin/env python3
# Writes a copy of a netlist with the scan enable of every 50th scan flop tied high, so that
# those flops shift where they should capture.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
matches = list(re.finditer(r"(\n\s*SDFH\w+\s+\S+\s*\((?:(?!\);).)*?\.SE\()([^)]*)(\))", text, re.S))[::50]
if not matches:
    sys.exit(f"{source}: no scan flop with an SE connection")
pieces = []
end = 0
for match in matches:
    pieces += [text[end:match.start(2)], "1'b1"]
    end = match.end(2)
pieces.append(text[end:])
open(target, "w").write("".join(pieces))
print(f"scan enable tied high on {len(matches)} scan flops")
