#!/usr/bin/env python3
"""Broken copies of a stitched netlist, each of which scripts/scan_shift_sim.py must fail."""

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: make_scan_cases.py NETLIST OUT_DIR")
netlist = Path(sys.argv[1])
out = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
text = netlist.read_text()

# Scan flops and their pins, as OpenROAD writes them
instance = re.compile(r"^ (sg13g2_sdfrbpq?_\d) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
flops = {}
for found in instance.finditer(text):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3))}
    flops[found.group(2).strip()] = (found, pins)

# A flop whose scan input comes straight from another flop, which in turn
# takes its own from a third one
by_output = {pins.get("Q"): flop for flop, (_, pins) in flops.items()}
linked = sorted(flop for flop, (_, pins) in flops.items()
                if pins.get("SCD") in by_output and flops[by_output[pins["SCD"]]][1].get("SCD") in by_output)
if not linked:
    sys.exit(f"{netlist}: no scan flops linked directly, not a stitched netlist")
victim = linked[len(linked) // 2]
previous = by_output[flops[victim][1]["SCD"]]
found = flops[victim][0]
print(f"{len(flops)} scan flops, victim {victim} after {previous}")


def rewrite(pin, value):
    # An escaped name ends at white space
    if value.startswith("\\"):
        value += " "
    body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({value})", found.group(0))
    return text[:found.start()] + body + text[found.end():]


# Scan input left open
(out / "scan_cut.v").write_text(rewrite("SCD", ""))

# Scan input taken from the flop before the previous one, which drops that flop from its chain
(out / "scan_skip.v").write_text(rewrite("SCD", flops[previous][1]["SCD"]))

# Flop held in reset, with the chain's connections intact
(out / "scan_reset.v").write_text(rewrite("RESET_B", "1'b0"))
