#!/usr/bin/env python3
"""Copy of a flat netlist without one port of its top module, which stays as a wire.

Usage: drop_port.py PORT IN.v OUT.v
"""
import re
import sys

port, source, target = sys.argv[1:]
text = open(source).read()

header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"drop_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is not a port of the top module in {source}")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
print(f"drop_port: {port} taken off {source}")
