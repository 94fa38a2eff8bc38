# DC electromigration of the supply grid against the technology LEF's limits, in openroad -python

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
FINAL_ODB = ROOT / "build/flow/results/ihp-sg13g2/epk" / os.environ.get("EPK_VARIANT", "base") / "6_final.odb"
IR_FOLDER = ROOT / "build/signoff/epk/ir"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
NEAR_UM = 1.0


def fail(message):
    print(f"em_check: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    # Layers in stack order, with their type, default width and DC limit
    if not path.is_file():
        fail(f"missing {path}")
    layers = {}
    order = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        found = re.match(r"LAYER\s+(\S+)\s*$", line)
        if found and current is None:
            current = found.group(1)
            layers[current] = {"type": None, "width": None, "limit": None}
            order.append(current)
            continue
        if current is None:
            continue
        if line == f"END {current}":
            current = None
        elif found := re.match(r"TYPE\s+(\w+)\s*;", line):
            layers[current]["type"] = found.group(1)
        elif found := re.match(r"WIDTH\s+([\d.]+)\s*;", line):
            layers[current]["width"] = float(found.group(1))
        elif line.startswith("DCCURRENTDENSITY"):
            found = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)
            if not found:
                fail(f"{path}:{number}: only the single-value form of DCCURRENTDENSITY is read: {line}")
            layers[current]["limit"] = float(found.group(1))
    return {name: layers[name] for name in order if layers[name]["type"] in ("ROUTING", "CUT")}


def file_name(net):
    return re.sub(r"[^\w.!-]", "_", net)


def bins(box):
    x_low, y_low, x_high, y_high = box
    for i in range(int(x_low // BIN_UM), int(x_high // BIN_UM) + 1):
        for j in range(int(y_low // BIN_UM), int(y_high // BIN_UM) + 1):
            yield i, j


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def width_across(box, first, second):
    if first[1] == second[1] and first[0] != second[0]:
        return box[3] - box[1]
    if first[0] == second[0] and first[1] != second[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def distance(point, box):
    return max(box[0] - point[0], point[0] - box[2], 0) + max(box[1] - point[1], point[1] - box[3], 0)


def read_grid(net, dbu, layers):
    # Metal shapes by layer and via cut counts by cut layer, binned by place
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))

    def um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    for terminal in net.getITerms():
        for layer, rect in terminal.getGeometries():
            for place in bins(um(rect)):
                wires[layer.getName()][place].append(um(rect))

    shapes = [box for wire in net.getSWires() for box in wire.getWires()]
    pins = [box for port in net.getBTerms() for pin in port.getBPins() for box in pin.getBoxes()]
    for box in shapes + pins:
        if not box.isVia():
            layer = box.getTechLayer().getName()
            for place in bins(um(box)):
                wires[layer][place].append(um(box))
            continue
        via = box.getTechVia() or box.getBlockVia()
        cuts = defaultdict(int)
        if hasattr(via, "hasParams") and via.hasParams():
            parameters = via.getViaParams()
            cuts[parameters.getCutLayer().getName()] = parameters.getNumCutRows() * parameters.getNumCutCols()
        else:
            for shape in via.getBoxes():
                if shape.getTechLayer() is not None and shape.getTechLayer().getName() in layers \
                        and layers[shape.getTechLayer().getName()]["type"] == "CUT":
                    cuts[shape.getTechLayer().getName()] += 1
        for layer, count in cuts.items():
            for place in bins(um(box)):
                vias[layer][place].append((um(box), count))

        # A via's outline stands for its metal on the layers above and below,
        # which is all the metal that a via stack has on the layers between
        # the followpins and the straps
        for layer in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
            for place in bins(um(box)):
                wires[layer][place].append(um(box))
    return wires, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(FINAL_ODB))
    parser.add_argument("--ir", default=str(IR_FOLDER))
    arguments = parser.parse_args()

    layers = read_lef(TECH_LEF)
    stack = list(layers)

    odb_path = Path(arguments.odb)
    if not odb_path.is_file():
        fail(f"missing {odb_path}")
    files = sorted(Path(arguments.ir).glob("*.current.csv"))
    if not files:
        fail(f"no *.current.csv in {arguments.ir}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    supplies = {file_name(net.getName()): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}

    print(f"database    {odb_path}")
    print(f"limits      DCCURRENTDENSITY AVERAGE of {TECH_LEF.name}: mA per um of width on metal, mA per cut on vias")
    print("width       the widest supply wire, via, port or cell pin shape of the net on that layer that holds both ends of")
    print("            the segment, else one end, else the layer's default WIDTH, which overstates the density (guessed)")
    print("cuts        the cuts of the net's via at that place or within 1 um, else one (guessed)")
    print()

    violations = 0
    for path in files:
        stem = path.name[:-len(".current.csv")]
        if stem not in supplies:
            fail(f"{path}: no supply net {stem} in {odb_path}")
        wires, vias = read_grid(supplies[stem], dbu, layers)
        worst = {}
        counts = defaultdict(int)
        guessed = defaultdict(int)
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or [field.strip() for field in header] != HEADER:
                fail(f"{path}: header {header} is not {HEADER}")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != len(HEADER):
                        raise ValueError(f"{len(row)} fields")
                    first = (float(row[1]), float(row[2]))
                    second = (float(row[4]), float(row[5]))
                    milliamps = abs(float(row[6])) * 1e3
                except ValueError as error:
                    fail(f"{path}:{number}: cannot read {row} ({error})")
                if row[0] not in layers or row[3] not in layers:
                    fail(f"{path}:{number}: layer {row[0]} or {row[3]} is not in {TECH_LEF.name}")
                place = (int((first[0] + second[0]) / 2 // BIN_UM), int((first[1] + second[1]) / 2 // BIN_UM))

                if row[0] == row[3]:
                    layer = row[0]
                    boxes = wires[layer][place]
                    holding = [box for box in boxes if inside(first, box) and inside(second, box)]
                    # A segment to a cell's supply pin leaves the followpin at one end
                    holding = holding or [box for box in boxes if inside(first, box) or inside(second, box)]
                    if holding:
                        width = max(width_across(box, first, second) for box in holding)
                    else:
                        width = layers[layer]["width"]
                        guessed[layer] += 1
                    checked = [(layer, milliamps / width, f"{width:g} um wide")]
                else:
                    low, high = sorted((stack.index(row[0]), stack.index(row[3])))
                    checked = []
                    for layer in stack[low + 1:high]:
                        if layers[layer]["type"] != "CUT":
                            continue
                        cuts = sum(count for box, count in vias[layer][place] if inside(first, box))
                        if cuts == 0:
                            # The solver may put a via's node a little off its outline
                            near = [(distance(first, box), count) for box, count in vias[layer][place]]
                            cuts = min(near)[1] if near and min(near)[0] <= NEAR_UM else 0
                        if cuts == 0:
                            cuts = 1
                            guessed[layer] += 1
                        checked.append((layer, milliamps / cuts, f"{cuts} cuts"))

                for layer, density, size in checked:
                    if layers[layer]["limit"] is None:
                        fail(f"{path}:{number}: {TECH_LEF.name} gives {layer} no DCCURRENTDENSITY")
                    counts[layer] += 1
                    ratio = density / layers[layer]["limit"]
                    if ratio > 1:
                        violations += 1
                    if layer not in worst or ratio > worst[layer][0]:
                        worst[layer] = (ratio, density, milliamps, size, first)

        if not counts:
            fail(f"{path}: no segments")
        print(f"Net {stem} ({path})")
        print(f"{'layer':<10} {'segments':>8} {'guessed':>8} {'worst':>10} {'limit':>7} {'unit':<6} {'ratio':>7}  segment")
        for layer in stack:
            if layer not in counts:
                continue
            ratio, density, milliamps, size, first = worst[layer]
            unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
            print(f"{layer:<10} {counts[layer]:>8} {guessed[layer]:>8} {density:>10.4f} {layers[layer]['limit']:>7g} "
                  f"{unit:<6} {ratio:>7.3f}  {milliamps:.4f} mA, {size}, at ({first[0]:g}, {first[1]:g})"
                  f"{'  OVER' if ratio > 1 else ''}")
        print()

    if violations:
        fail(f"segments over their layer's limit: {violations}")
    print("em_check: PASS")


main()
