import os
import shutil
import sys

import odb

# The top joined each lane's M6 straps only through the one M7 strap pair in
# the middle of each gap between the reserved M7 bands, and sign-off read a
# static drop of 3.29% at the lanes against the top's 2.0% once each lane drew
# its own run's power. This stage adds M7 strap pairs on both sides of the
# middle pair, over the lanes only and clear of the top's M7 wires, and M8
# straps halfway between the top's M8 straps over each lane, with via arrays
# of the grid's own kinds at every crossing of one net.

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
# The top starts from its hold recast (flow/pnr/eco_hold.tcl), a lane from its trim.
source = os.path.join(build_dir, "7_hold.odb" if level == "bbfb" else "7_trim.odb")
target = os.path.join(build_dir, "7_grid.odb")

if level != "bbfb":
    shutil.copyfile(source, target)
    sys.exit(0)

# offsets of the added M7 pairs from the middle pair, and their clearance to
# the top's M7 wires, in um
M7_OFFSETS = (-8.0, -4.0, 4.0, 8.0)
CLEARANCE = 0.3

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
m7 = tech.findLayer("M7")
m8 = tech.findLayer("M8")


def um(value):
    return int(round(value * dbu))


def via_master(prefix):
    found = [via for via in block.getVias() if via.getName().startswith(prefix)]
    if not found:
        raise SystemExit(f"grid eco: no via {prefix}* in the grid")
    return found[0]


via_m6_m7 = via_master("via6_7_544_288")
via_m7_m8 = via_master("via7_8_544_1600")
via_m8_m9 = via_master("via8_9_1600_1600")

# the grid as built
straps = {}
for name in ("VDD", "VSS"):
    shapes = {"M7": [], "M8": [], "M9": []}
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in shapes:
                shapes[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    straps[name] = shapes
pair_width = um(0.544)
pair_space = um(0.544)

# the top's own M7 wires and the reserved bands
blocked = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia() and shape.getTechLayer().getName() == "M7":
                blocked.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
bands = sorted((box.xMin(), box.xMax()) for box in (obstruction.getBBox() for obstruction in block.getObstructions())
               if box.getTechLayer().getName() == "M7")
if len(bands) < 2:
    raise SystemExit("grid eco: the reserved M7 bands are missing")
for x0, x1 in bands:
    blocked.append((x0, block.getDieArea().yMin(), x1, block.getDieArea().yMax()))
for name in straps:
    blocked.extend(straps[name]["M7"])

clearance = um(CLEARANCE)


def clear(x0, y0, x1, y1):
    return not any(bx0 < x1 + clearance and bx1 > x0 - clearance and by0 < y1 + clearance and by1 > y0 - clearance
                   for bx0, by0, bx1, by1 in blocked)


def lane_pins(inst, name):
    if inst.getOrient() != "R0":
        raise SystemExit(f"grid eco: {inst.getName()} is not placed R0")
    x, y = inst.getLocation()
    boxes = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getName() != name:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "M6":
                    boxes.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    if not boxes:
        raise SystemExit(f"grid eco: {inst.getName()} has no {name} pin on M6")
    return boxes


lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "bbfb_lane"),
               key=lambda inst: inst.getName())
if len(lanes) != 4:
    raise SystemExit(f"grid eco: {len(lanes)} lanes found")

wires = {name: odb.dbSWire_create(block.findNet(name), "ROUTED") for name in ("VDD", "VSS")}
added = {"M7": 0, "M8": 0, "V6": 0, "V7": 0, "V8": 0}
skipped = 0
for lane in lanes:
    box = lane.getBBox()
    y0, y1 = box.yMin() + um(0.2), box.yMax() - um(0.2)
    pins = {name: lane_pins(lane, name) for name in ("VDD", "VSS")}

    # M7 pairs beside each middle pair over the lane
    middles = sorted(x0 for x0, _, _, _ in straps["VDD"]["M7"] if box.xMin() < x0 < box.xMax())
    new_m7 = {"VDD": [], "VSS": []}
    for middle in middles:
        for offset in M7_OFFSETS:
            vdd_x0 = middle + um(offset)
            vss_x0 = vdd_x0 - pair_width - pair_space
            if vss_x0 < box.xMin() + um(1.0) or vdd_x0 + pair_width > box.xMax() - um(1.0) \
                    or not clear(vss_x0, y0, vdd_x0 + pair_width, y1):
                skipped += 1
                continue
            for name, x0 in (("VDD", vdd_x0), ("VSS", vss_x0)):
                x1 = x0 + pair_width
                odb.dbSBox_create(wires[name], m7, x0, y0, x1, y1, "STRIPE")
                new_m7[name].append((x0, y0, x1, y1))
                added["M7"] += 1
                xc = (x0 + x1) // 2
                for _, py0, _, py1 in pins[name]:
                    odb.dbSBox_create(wires[name], via_m6_m7, xc, (py0 + py1) // 2, "STRIPE")
                    added["V6"] += 1
                for _, sy0, _, sy1 in straps[name]["M8"]:
                    if y0 <= sy0 and sy1 <= y1:
                        odb.dbSBox_create(wires[name], via_m7_m8, xc, (sy0 + sy1) // 2, "STRIPE")
                        added["V7"] += 1

    # M8 straps halfway between the top's own over the lane
    for name in ("VDD", "VSS"):
        rows = sorted({(sy0, sy1) for _, sy0, _, sy1 in straps[name]["M8"]})
        pitch = rows[1][0] - rows[0][0]
        columns = [(x0, x1) for x0, _, x1, _ in straps[name]["M7"] + new_m7[name]
                   if box.xMin() < x0 and x1 < box.xMax()]
        for sy0, sy1 in rows:
            my0, my1 = sy0 + pitch // 2, sy1 + pitch // 2
            if my0 < y0 + um(0.3) or my1 > y1 - um(0.3):
                continue
            x0, x1 = box.xMin() + um(0.2), box.xMax() - um(0.2)
            odb.dbSBox_create(wires[name], m8, x0, my0, x1, my1, "STRIPE")
            added["M8"] += 1
            yc = (my0 + my1) // 2
            for cx0, cx1 in columns:
                odb.dbSBox_create(wires[name], via_m7_m8, (cx0 + cx1) // 2, yc, "STRIPE")
                added["V7"] += 1
            for nx0, _, nx1, _ in straps[name]["M9"]:
                if x0 <= nx0 and nx1 <= x1:
                    odb.dbSBox_create(wires[name], via_m8_m9, (nx0 + nx1) // 2, yc, "STRIPE")
                    added["V8"] += 1

print(f"grid eco: {added['M7']} M7 straps ({skipped} places left out), {added['M8']} M8 straps, "
      f"{added['V6']} M6-M7, {added['V7']} M7-M8 and {added['V8']} M8-M9 via arrays")
odb.write_db(db, target)
