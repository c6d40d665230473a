#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : turns output ports of a netlist's top into wires
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    raise SystemExit(f"drop_ports.py: no module {args.top} in {args.netlist}")
end = text.index("endmodule", header.end())
body = text[header.end():end]

ports = [name.strip() for name in header.group(1).split(",")]
for port in args.port:
    if port not in ports:
        raise SystemExit(f"drop_ports.py: {args.top} has no port {port}")
    ports.remove(port)
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", body)
    if count != 1:
        raise SystemExit(f"drop_ports.py: {port} is not declared once as an output")

header_text = f"module {args.top}(" + ", ".join(ports) + ");"
with open(args.output, "w") as output:
    output.write(text[:header.start()] + header_text + body + text[end:])
