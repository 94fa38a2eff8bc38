#!/usr/bin/env python3
"""RTL copies with one register's reset removed, each of which scripts/xcheck must fail."""

import re
import sys
from pathlib import Path

CASES = [
    ("rtl/epk_reg_port.sv", "reg_ack"),
    ("rtl/epk_frontend.sv", "credit_store"),
]

if len(sys.argv) != 2:
    sys.exit("usage: make_xcheck_cases.py OUT_DIR")
root = Path(__file__).resolve().parents[2]
out = Path(sys.argv[1])

for source, register in CASES:
    lines = (root / source).read_text().splitlines(keepends=True)

    # The first assignment of the register stands in its reset branch
    assignment = re.compile(rf"^\s*{register}\s*<=")
    number = next((n for n, line in enumerate(lines) if assignment.match(line)), None)
    if number is None or "if (!rst_n)" not in "".join(lines[max(0, number - 6):number]):
        sys.exit(f"{source}: no reset assignment of {register}")
    del lines[number]

    folder = out / register
    folder.mkdir(parents=True, exist_ok=True)
    (folder / Path(source).name).write_text("".join(lines))
    print(folder / Path(source).name)
