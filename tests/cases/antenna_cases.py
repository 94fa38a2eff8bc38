#!/usr/bin/env python3
"""Writes the strict antenna check's self-test layouts (generator; the GDS
files are made at run time and not committed).

Each layout is one transistor gate of 0.25 um2 in the kit's drawing layers:
  bad_metal1   a 100 um2 Metal1 plate on the gate and no diode: ratio 400 at
               Metal1, which every antenna check must flag
  late_diode   a 100 um2 Metal2 plate on the gate, and a diode that joins the
               gate's wire only through Metal3: ratio 400 at Metal2 before the
               diode joins. The kit's deck passes it (it counts the diode
               whatever metal joins it); the strict check must flag it
  early_diode  as late_diode, with the diode joined on Metal1: both pass

Usage: antenna_cases.py OUTDIR
"""
import os
import sys

import klayout.db as kdb

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def write_case(path, name):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*LAYERS[layer])).insert(kdb.DBox(x1, y1, x2, y2))

    # Gate 0.5 x 0.5 um, poly contacted on the field
    box("Activ", 0.0, 0.0, 0.5, 2.0)
    box("GatPoly", -0.5, 0.75, 1.5, 1.25)
    box("Cont", 1.1, 0.84, 1.26, 1.0)
    if name == "bad_metal1":
        box("Metal1", 1.0, 0.5, 11.0, 10.5)
    else:
        box("Metal1", 1.0, 0.7, 1.4, 1.1)
        box("Via1", 1.1, 0.8, 1.29, 0.99)
        box("Metal2", 1.0, 0.5, 11.0, 10.5)
        # Diode: a contacted Activ island of 1 um2, no gate on it
        box("Activ", 20.0, 0.0, 21.0, 1.0)
        box("Cont", 20.42, 0.42, 20.58, 0.58)
        if name == "late_diode":
            box("Metal1", 20.3, 0.3, 20.7, 0.7)
            box("Via1", 20.4, 0.4, 20.59, 0.59)
            box("Metal2", 20.3, 0.3, 20.7, 10.3)
            box("Via2", 20.4, 10.0, 20.59, 10.19)
            box("Via2", 10.0, 10.0, 10.19, 10.19)
            box("Metal3", 9.9, 9.9, 20.7, 10.3)
        else:
            box("Metal1", 1.0, 0.7, 20.7, 1.1)
            box("Metal1", 20.3, 0.3, 20.7, 1.1)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name in ("bad_metal1", "late_diode", "early_diode"):
        write_case(os.path.join(out, name + ".gds"), name)
        print(os.path.join(out, name + ".gds"))


if __name__ == "__main__":
    main()
