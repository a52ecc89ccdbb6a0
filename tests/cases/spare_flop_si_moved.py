#!/usr/bin/env python3
"""Netlist with one spare flop's SI, or another of its pins, on a design net"""

import re
import sys
from pathlib import Path

netlist, output = sys.argv[1:3]
pin = sys.argv[3] if len(sys.argv) > 3 else "SI"
text = Path(netlist).read_text()

# Find the first spare flop and the net of the first design flop that the
# moved pin takes: its clock for CLK, its output for any other pin
source_pin = "CLK" if pin == "CLK" else "QN"
flop = re.compile(r"\bSDFH\w*\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
spare = None
design_net = None
for match in flop.finditer(text):
    name = match.group(1).strip()
    if spare is None and re.match(r"spare_c\d+_", name):
        spare = match
    elif design_net is None and not name.startswith("spare_"):
        found = re.search(rf"\.{source_pin}\(\s*(\\\S+\s|[^\s)]+)\s*\)", match.group(2))
        design_net = found.group(1) if found else None
if spare is None or design_net is None:
    sys.exit(f"spare case: no spare flop or no design flop in {netlist}")

# Move the pin from the tie net to that design net
pins = spare.group(2)
tie = re.search(rf"\.{pin}\(\s*([^\s)]+)\s*\)", pins)
if tie is None:
    sys.exit(f"spare case: {spare.group(1).strip()} has no {pin} connection")
moved = pins[:tie.start()] + f".{pin}({design_net})" + pins[tie.end():]
start, end = spare.span(2)
Path(output).write_text(text[:start] + moved + text[end:])
print(f"Moved {spare.group(1).strip()}/{pin} from {tie.group(1)} to {design_net.strip()}")
