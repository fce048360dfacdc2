#!/usr/bin/env python3
import re
import sys

source, target, pin, value = sys.argv[1:]
text = open(source).read()

# the scan flop in the middle of the file
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|[\w$]+)\s*\(.*?\);", text, re.M | re.S))
flop = flops[len(flops) // 2]
statement, count = re.subn(rf"\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)", f".{pin}({value})", flop.group(0))
if count != 1:
    sys.exit(f"{flop.group(1)} has no pin {pin}")

open(target, "w").write(text[:flop.start()] + statement + text[flop.end():])
print(f"{flop.group(1)}: {pin} connected to {value}")
