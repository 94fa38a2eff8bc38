# Floorplan and scan targets of the placed block epk.
# openroad -python -exit scripts/check_floorplan.py PLACED_ODB [FLOORPLAN_ODB]

import os
import re
import sys

import odb

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.2
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
UPRIGHT = {"R0", "MY"}
CHAINS = 8
SYNC_FIRST_STAGE = re.compile(r"\.meta\$")

failures = []
listed = []

# Rows of signoff/pending whose key has no colon are the project's own misses.
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
pending_keys = set()
if os.path.exists(PENDING):
    with open(PENDING) as rows:
        pending_keys = {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}


def fail(message):
    failures.append(message)
    print("FAIL", message)


# A miss of a target that signoff/pending lists under its key is printed and
# counted apart; it does not fail the check.
def miss(key, message):
    if key in pending_keys:
        listed.append(message)
        print("MISS", message, f"(listed in signoff/pending as {key})")
    else:
        fail(message)


def load(path):
    if not os.path.exists(path):
        print("FAIL cannot read", path)
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def polygon_area(points):
    area = 0
    for i, first in enumerate(points):
        second = points[(i + 1) % len(points)]
        area += first.x() * second.y() - second.x() * first.y()
    return abs(area) / 2


def overlaps(box, rect):
    return box.xMin() < rect[2] and box.xMax() > rect[0] and box.yMin() < rect[3] and box.yMax() > rect[1]


def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


def macro_pin_edge(inst):
    box = inst.getBBox()
    pin = inst.findITerm("A_CLK").getBBox()
    if pin.xMax() == box.xMax():
        return "east"
    if pin.xMin() == box.xMin():
        return "west"
    if pin.yMin() == box.yMin():
        return "south"
    return "north"


def utilization(block, label):
    dbu = block.getDbUnitsPerMicron()
    core = polygon_area(block.getCoreAreaPolygon().getPoints()) / dbu**2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight() / dbu**2
    percent = 100.0 * used / core
    print(f"{label}: cells and macros {used:.0f} um2, L core {core:.0f} um2, utilization {percent:.1f}%")
    return percent


placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
block = load(placed_path)
dbu = block.getDbUnitsPerMicron()

# Outline
die = block.getDieArea()
die_points = block.getDieAreaPolygon().getPoints()
if len(die_points) > 1 and die_points[0].x() == die_points[-1].x() and die_points[0].y() == die_points[-1].y():
    die_points = die_points[:-1]
width = die.dx() / dbu
height = die.dy() / dbu
top_x = max(p.x() for p in die_points if p.y() == die.yMax() and p.x() < die.xMax()) if len(die_points) == 6 else die.xMax()
right_y = max(p.y() for p in die_points if p.x() == die.xMax() and p.y() < die.yMax()) if len(die_points) == 6 else die.yMax()
notch = (top_x, right_y, die.xMax(), die.yMax())
print(f"die {width:.2f} x {height:.2f} um, {len(die_points)} vertices, notch from ({top_x / dbu:.2f}, {right_y / dbu:.2f})")
if len(die_points) != 6:
    fail(f"die outline has {len(die_points)} vertices, not an L")
if abs(width / height - ASPECT) > 0.01:
    fail(f"bounding box ratio {width / height:.3f}, not {ASPECT}")
if abs((die.xMax() - top_x) / die.dx() - NOTCH_WIDTH) > 0.01 or abs((die.yMax() - right_y) / die.dy() - NOTCH_HEIGHT) > 0.01:
    fail("notch is not 35% of the width and 40% of the height")

# Utilization
if os.path.exists(floorplan_path):
    at_floorplan = utilization(load(floorplan_path), "floorplan")
    if abs(at_floorplan - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        miss("utilization", f"utilization at the floorplan {at_floorplan:.1f}%, target {UTILIZATION_PCT}%")
else:
    fail(f"no floorplan database {floorplan_path}")
utilization(block, "placed")

# Notch keep-out
for inst in block.getInsts():
    if overlaps(inst.getBBox(), notch):
        fail(f"instance {inst.getName()} in the notch")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        if any(overlaps(box, notch) for box in pin.getBoxes()):
            fail(f"pin {bterm.getName()} in the notch")
            break
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, notch):
                fail(f"{net.getName()} shape on {box.getTechLayer().getName()} in the notch")
                break

# Pin sides
sixteenth = die.dx() / 16
band_bottom = None
for bterm in block.getBTerms():
    name = bterm.getName()
    box = pin_box(bterm)
    if box is None:
        fail(f"pin {name} is not placed")
        continue
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    bus = re.match(r"(\w+)\[(\d+)\]", name)
    base = bus.group(1) if bus else name
    index = int(bus.group(2)) if bus else 0
    if base in ("seg_word", "seg_valid", "seg_credit"):
        segment = index // 32 if base == "seg_word" else index
        ok = box.yMin() == die.yMin() and segment * sixteenth <= x - die.xMin() <= (segment + 1) * sixteenth
        where = f"south edge, sixteenth {segment}"
    elif base == "seg_clk":
        ok = box.yMin() == die.yMin() and abs(x - (die.xMin() + die.xMax()) / 2) < 2 * dbu
        where = "middle of the south edge"
    elif base in ("clk_core", "rst_n", "out_data", "out_valid", "out_ready", "out_clk"):
        ok = box.xMin() == die.xMin()
        where = "west edge"
    elif base.startswith("reg_") or base in ("clk_spi", "spi_rst_n"):
        ok = box.xMax() == die.xMax() and y < right_y
        where = "east edge below the notch"
    elif base in ("test_mode", "scan_en", "scan_in", "scan_out"):
        ok = box.yMax() == die.yMax() and x < top_x
        where = "north edge west of the notch"
    elif base in ("VDD", "VSS"):
        continue
    else:
        ok = False
        where = "a known interface"
    if not ok:
        fail(f"pin {name} at ({x / dbu:.2f}, {y / dbu:.2f}) is not on the {where}")

# Macros
queue = {}
fifo = None
for inst in block.getInsts():
    if inst.getMaster().getName() != SRAM:
        continue
    if "fifo" in inst.getName().lower():
        fifo = inst
    else:
        bank = re.search(r"bank[^0-9]*(\d+)", inst.getName())
        queue[int(bank.group(1)) if bank else -1] = inst
if sorted(queue) != list(range(8)) or fifo is None:
    fail(f"expected queue SRAMs 0 to 7 and one FIFO SRAM, found {sorted(queue)} and {fifo is not None}")
else:
    row_y = {queue[b].getBBox().yMin() for b in queue}
    if len(row_y) != 1:
        fail("queue SRAMs are not in one row")
    for b, inst in sorted(queue.items()):
        if inst.getOrient() not in ROTATED:
            fail(f"queue SRAM {b} orientation {inst.getOrient()}, not in the R90 family")
    for p in range(4):
        west = queue[2 * p]
        east = queue[2 * p + 1]
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        centre = (west.getBBox().xMin() + east.getBBox().xMax()) / 2 - die.xMin()
        print(f"pair {p}: pin edges {macro_pin_edge(west)} and {macro_pin_edge(east)}, channel {channel:.2f} um")
        if macro_pin_edge(west) != "east" or macro_pin_edge(east) != "west":
            fail(f"pair {p} pin edges do not face the channel")
        if not 4 * p * sixteenth <= centre <= 4 * (p + 1) * sixteenth:
            fail(f"pair {p} is not over segments {4 * p} to {4 * p + 3}")
    fifo_box = fifo.getBBox()
    core = block.getCoreArea()
    print(f"FIFO SRAM {fifo.getOrient()} at ({fifo_box.xMin() / dbu:.2f}, {fifo_box.yMin() / dbu:.2f}), pin edge {macro_pin_edge(fifo)}")
    if fifo.getOrient() not in UPRIGHT or macro_pin_edge(fifo) != "south":
        fail("FIFO SRAM pin edge is not down")
    if fifo_box.xMin() - core.xMin() > 2 * dbu or core.yMax() - fifo_box.yMax() > 2 * dbu:
        fail("FIFO SRAM is not in the north-west corner")

# Scan chains
scan_flops = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("sg13g2_sdfrbp"):
        scan_flops.add(inst.getName())
    elif master.isSequential() and not master.isBlock() and "gcp" not in master.getName() and not inst.getName().startswith("scan_lockup"):
        fail(f"register {inst.getName()} ({master.getName()}) is not a scan flop")



def chain_successor(net):
    # Next scan flop or lockup latch on a net, through the buffers that repair added
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD" or inst.getName().startswith("scan_lockup"):
            return inst
        if inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            found = chain_successor(inst.findITerm("X").getNet())
            if found:
                return found
    return None


def passes(iterm):
    # A buffer, or the test_mode gate at a scan_out port, from its data input
    inst = iterm.getInst()
    if inst.getMaster().getName().startswith("sg13g2_buf_"):
        return True
    return inst.getName().startswith("scan_out_gate_") and iterm.getMTerm().getName() == "A"


def drives(net, bterm):
    # True where the net reaches the port, directly or through buffers
    if net is None:
        return False
    if any(b.getId() == bterm.getId() for b in net.getBTerms()):
        return True
    return any(drives(it.getInst().findITerm("X").getNet(), bterm) for it in net.getITerms()
               if it.isInputSignal() and passes(it))


chained = set()
complete = 0
for c in range(CHAINS):
    net = block.findBTerm(f"scan_in[{c}]").getNet()
    end = block.findBTerm(f"scan_out[{c}]")
    length = 0
    last = None
    while net is not None:
        inst = chain_successor(net)
        if inst is None:
            break
        if inst.getName() in chained:
            fail(f"chain {c} loops at {inst.getName()}")
            break
        if inst.getName() in scan_flops:
            chained.add(inst.getName())
            length += 1
            last = inst.getName()
        net = inst.findITerm("Q").getNet()
        if drives(net, end):
            complete += 1
            break
    print(f"chain {c}: {length} flops, ends on {last}")
    if last and SYNC_FIRST_STAGE.search(last):
        fail(f"chain {c} ends on a synchronizer's first stage {last}")
if complete != CHAINS or chained != scan_flops:
    fail(f"{complete} of {CHAINS} chains reach scan_out, {len(chained)} of {len(scan_flops)} scan flops chained")

# Routing layers
config = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk")).read()
layers = dict(re.findall(r"export (M(?:IN|AX)_ROUTING_LAYER) = (\w+)", config))
print(f"routing layers {layers.get('MIN_ROUTING_LAYER')} to {layers.get('MAX_ROUTING_LAYER')}")
if layers.get("MAX_ROUTING_LAYER") != "Metal5" or layers.get("MIN_ROUTING_LAYER") != "Metal2":
    fail("signal routing is not Metal2 to Metal5")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                supply_layers.add(box.getTechLayer().getName())
    else:
        for swire in net.getSWires():
            fail(f"signal net {net.getName()} has special wiring")
            break
print(f"supply layers {sorted(supply_layers)}")
if "TopMetal2" in supply_layers:
    fail("supply shapes on TopMetal2")
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
    if pin_layers != {"TopMetal1"}:
        fail(f"{name} block pins on {sorted(pin_layers)}, not TopMetal1")

print("FAILED" if failures else "PASSED", f"({len(failures)} failures, {len(listed)} listed misses)")
sys.exit(1 if failures else 0)
