#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"drop_outputs: no port {' '.join(missing)} in {source}")
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                          rf"\1wire\2{name};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {name} in {source}")

open(target, "w").write(text)
