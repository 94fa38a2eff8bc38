#!/usr/bin/env python3
"""Copies of a folder of *.current.csv files that scripts/em_check.py must fail."""

import csv
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: make_em_cases.py IR_FOLDER OUT_FOLDER")
source = Path(sys.argv[1])
out = Path(sys.argv[2])
files = sorted(source.glob("*.current.csv"))
if not files:
    sys.exit(f"no *.current.csv in {source}")

for case in ("over", "garbled"):
    (out / case).mkdir(parents=True, exist_ok=True)
    for path in files:
        (out / case / path.name).write_text(path.read_text())

# 10 mA along the first Metal1 wire segment, at least 20 times the limit of 1 mA/um on any rail
rows = list(csv.reader(open(files[0], newline="")))
segment = next(n for n, row in enumerate(rows) if n > 0 and row[0] == row[3] == "Metal1" and row[1:3] != row[4:6])
rows[segment][6] = "1.000e-02"
with open(out / "over" / files[0].name, "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
print(f"over: {files[0].name} line {segment + 1} carries 10 mA")

# A row cut short halfway through the file
lines = files[0].read_text().splitlines(keepends=True)
middle = len(lines) // 2
lines[middle] = ",".join(lines[middle].split(",")[:4]) + "\n"
(out / "garbled" / files[0].name).write_text("".join(lines))
print(f"garbled: {files[0].name} line {middle + 1} has four fields")
