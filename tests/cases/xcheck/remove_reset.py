#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_shift import Netlist

source, target, port = sys.argv[1:]
netlist = Netlist(source)
netlist.set_outputs({cell: {"Y", "QN", "H", "L", "GCLK"} for cell in netlist.cells()})

# the flop behind the output port, through its buffers
net = port
while True:
    net, (name, pin) = netlist.driver(net)
    cell, pins = netlist.instances[name]
    if pin == "QN":
        break
    net = pins["A"]

# Its D takes its own output, so it never leaves the unknown state.
text = Path(source).read_text()
flop = re.search(rf"^\s*{re.escape(cell)}\s+{re.escape(name)}\s*\(.*?\);", text, re.M | re.S)
statement, count = re.subn(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)", f".D({pins['QN']})", flop.group(0))
if count != 1:
    sys.exit(f"{name} has no pin D")
Path(target).write_text(text[:flop.start()] + statement + text[flop.end():])
print(f"{name}: D connected to its own QN")
