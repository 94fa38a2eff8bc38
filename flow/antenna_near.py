#!/usr/bin/env python3
"""Gate pins near the metal antenna limit, from a verbose check_antennas report.

Reads the report that `check_antennas -verbose -report_file` writes (every
net, every gate pin, every layer) and prints one line "net pin layer ratio"
for each gate pin whose cumulative metal area ratio on some layer is at or
above THRESHOLD times the limit, where that layer's limit is the plain one
(no diffusion joined to the gate through that layer or a lower one, so the
required ratio is the LEF's ANTENNACUMAREARATIO). Fails on a report with no
net in it or with a line of the layer sections it cannot read.

Usage: antenna_near.py REPORT LIMIT THRESHOLD
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, limit, threshold = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    nets = 0
    net = pin = layer = None
    car = None
    worst = {}
    with open(report) as f:
        for line in f:
            s = line.strip()
            if not s:
                continue
            if s.startswith("Net:"):
                net, pin, layer, car = s.split(None, 1)[1], None, None, None
                nets += 1
            elif s.startswith("Pin:"):
                pin = s.split()[1]
            elif s.startswith("Layer:"):
                layer, car = s.split()[1], None
            elif s.startswith("Cumulative area ratio:") or s.startswith("Partial area ratio:"):
                m = re.match(r"(Cumulative|Partial) area ratio:\s+(\S+)", s)
                if not m:
                    sys.exit(f"antenna_near: cannot read {s!r}")
                car = float(m.group(2)) if m.group(1) == "Cumulative" else car
            elif s.startswith("Required ratio:"):
                m = re.match(r"Required ratio:\s+(\S+) \((.*)\)", s)
                if not m:
                    sys.exit(f"antenna_near: cannot read {s!r}")
                if m.group(2) == "Cumulative area" and car is not None and net and pin \
                        and float(m.group(1)) == limit and car >= threshold * limit:
                    key = (net, pin)
                    if key not in worst or car > worst[key][1]:
                        worst[key] = (layer, car)
            elif s.startswith(("Cumulative side", "Partial side")):
                continue
            else:
                sys.exit(f"antenna_near: unknown line {s!r}")
    if nets == 0:
        sys.exit(f"antenna_near: no net in {report}")
    for (net, pin), (layer, car) in sorted(worst.items()):
        print(net, pin, layer, f"{car:.2f}")


if __name__ == "__main__":
    main()
