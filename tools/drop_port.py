import re
import sys

# Copies a flat netlist with one output port turned into an inner wire, so
# that the equivalence checker can leave out the scan chain ends.
netlist, top, port, out = sys.argv[1:5]
text = open(netlist).read()

module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not module:
    sys.exit(f"drop_port: no module {top} in {netlist}")
ports = [p.strip() for p in module.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {top} has no port {port}")
header = module.group(0).replace(module.group(1), ", ".join(p for p in ports if p != port))
body_start = module.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"wire\1", body)
if count != 1:
    sys.exit(f"drop_port: no single output declaration of {port} in {top}")

with open(out, "w") as handle:
    handle.write(text[:module.start()] + header + body + text[body_end:])
