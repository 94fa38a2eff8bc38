#!/usr/bin/env python3
"""Damaged copies of the hand-off views, on each of which make views-check must fail."""
import re
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1] if len(sys.argv) > 1 else "views")
target = Path(sys.argv[2] if len(sys.argv) > 2 else "build/views_cases")

for case in ("pin_moved", "arc_changed"):
    folder = target / case
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for view in [source / "epk_top.lef", *sorted(source.glob("epk_top_*.lib"))]:
        shutil.copy(view, folder / view.name)

# pin_moved: reg_ack's pin mirrored from the east edge to the west edge
lef = target / "pin_moved" / "epk_top.lef"
text = lef.read_text()
width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
pin = re.search(r"^\s*PIN reg_ack\n.*?^\s*END reg_ack\n", text, re.M | re.S)


def mirror(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f}"


moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", mirror, pin.group(0))
if moved == pin.group(0):
    sys.exit("make_views_cases: reg_ack has no RECT in the LEF")
lef.write_text(text[: pin.start()] + moved + text[pin.end():])

# arc_changed: out_ready's setup for rising data 100 ps larger, func at slow
liberty = target / "arc_changed" / "epk_top_func_slow.lib"
text = liberty.read_text()
port = text.index('pin("out_ready")')
setup = text.index("timing_type : setup_rising;", port)
values = re.compile(r'values\("([-\d.]+)"\)').search(text, setup)
if values is None or values.start() > text.index("}", text.index("rise_constraint", setup)):
    sys.exit("make_views_cases: no setup arc on out_ready in the func model")
changed = f'values("{float(values.group(1)) + 0.1:.5f}")'
liberty.write_text(text[: values.start()] + changed + text[values.end():])
print(f"make_views_cases: {target}/pin_moved and {target}/arc_changed")
