#!/usr/bin/env python3
# Copies a gate netlist with the D pin of one register tied to its own QN, so
# the register never leaves X: the reset check must fail on the copy.
import re
import sys

source, target, register = sys.argv[1:4]
text = open(source).read()

header = re.compile(r"^[ \t]*\w+[ \t]+\\" + re.escape(register) + r"\S*[ \t]*\(", re.M)
found = list(header.finditer(text))
if len(found) != 1:
    sys.exit(f"{len(found)} registers named {register} in {source}, expected one")

start = found[0].end()
end = text.index(");", start)
pins = text[start:end]
output = re.search(r"\.QN\(([^()]+)\)", pins)
data = re.search(r"\.D\(([^()]+)\)", pins)
if not output or not data:
    sys.exit(f"{register} in {source} has no D and QN pins")

pins = pins[:data.start()] + f".D({output.group(1)})" + pins[data.end():]
open(target, "w").write(text[:start] + pins + text[end:])
print(f"{register}: D moved from {data.group(1).strip()} to {output.group(1).strip()}")
