#!/usr/bin/env python3
"""Turn one output port of a flat netlist into a plain wire."""
import re
import sys

port, source, target = sys.argv[1:4]
print(f"drop_port: {port} from {source}")
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_port: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is not a port")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text)
if count != 1:
    sys.exit(f"drop_port: found {count} declarations of {port}")
open(target, "w").write(text)
