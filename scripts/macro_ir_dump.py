# ============================================================================
# macro_ir_dump.py : supply wiring, macro and cell pins from a database
# ============================================================================
import os
import sys

import odb


def fail(message):
    print(f"macro_ir_dump: {message}", file=sys.stderr)
    sys.exit(1)


def corners(transform, x0, y0, x1, y1):
    low = odb.Point(x0, y0)
    high = odb.Point(x1, y1)
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()),
            max(low.x(), high.x()), max(low.y(), high.y()))


def box_text(box):
    return " ".join(str(value) for value in box)


def supply_pins(inst, record):
    records = []
    transform = inst.getTransform()
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        net_name = net.getName() if net is not None else "-"
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is None:
                    continue
                box = corners(transform, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                records.append(f"{record}\t{inst.getName()}\t{mterm.getName()}\t{net_name}\t"
                               f"{shape.getTechLayer().getName()}\t{box_text(box)}")
    return records


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
odb_path = os.environ.get("MACRO_IR_ODB", "")
out_path = os.environ.get("MACRO_IR_OUT", "")
nets = os.environ.get("MACRO_IR_NETS", "VDD VSS").split()
if not odb_path or not out_path:
    fail("MACRO_IR_ODB and MACRO_IR_OUT must be set")
if not os.path.isfile(odb_path):
    fail(f"no database {odb_path}")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"no block in {odb_path}")
block = chip.getBlock()
tech = db.getTech()
lines = []

# ----------------------------------------------------------------------------
# Technology and die
# ----------------------------------------------------------------------------
lines.append(f"dbu\t{tech.getDbUnitsPerMicron()}")
die = block.getDieArea()
lines.append(f"die\t{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")
for layer in tech.getLayers():
    lines.append(f"layer\t{layer.getName()}\t{layer.getType()}")

# ----------------------------------------------------------------------------
# Special wiring and top pins
# ----------------------------------------------------------------------------
for name in nets:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                lines.append(f"wire\t{name}\t{sbox.getTechLayer().getName()}\t"
                             f"{sbox.xMin()} {sbox.yMin()} {sbox.xMax()} {sbox.yMax()}\t"
                             f"{sbox.getWireShapeType()}")
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            if via is None:
                fail(f"via without a definition on {name} at {sbox.getViaXY()}")
            x, y = sbox.getViaXY()
            metal = {}
            cut_layer = None
            cut_box = None
            cuts = {}
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                box = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                if layer.getType() == "CUT":
                    size = f"{shape.xMax() - shape.xMin()}x{shape.yMax() - shape.yMin()}"
                    cuts[size] = cuts.get(size, 0) + 1
                    cut_layer = layer.getName()
                    cut_box = box if cut_box is None else (
                        min(cut_box[0], box[0]), min(cut_box[1], box[1]),
                        max(cut_box[2], box[2]), max(cut_box[3], box[3]))
                else:
                    metal[layer.getName()] = box
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if not cuts or bottom not in metal or top not in metal:
                fail(f"via {via.getName()} on {name} has no cut or enclosure")
            sizes = ",".join(f"{size}*{count}" for size, count in sorted(cuts.items()))
            lines.append(f"via\t{name}\t{via.getName()}\t{bottom}\t{cut_layer}\t{top}\t{sizes}\t"
                         f"{box_text(cut_box)}\t{box_text(metal[bottom])}\t{box_text(metal[top])}")
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                lines.append(f"source\t{name}\t{box.getTechLayer().getName()}\t"
                             f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")

# ----------------------------------------------------------------------------
# Macro supply pins in top coordinates
# ----------------------------------------------------------------------------
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    bbox = inst.getBBox()
    lines.append(f"macro\t{inst.getName()}\t{master.getName()}\t"
                 f"{bbox.xMin()} {bbox.yMin()} {bbox.xMax()} {bbox.yMax()}")
    lines.extend(supply_pins(inst, "pin"))

# ----------------------------------------------------------------------------
# Standard cells and their supply pins
# ----------------------------------------------------------------------------
# A cell without signal pins (tap, filler, decap) is marked physical.
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    logic = any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
    bbox = inst.getBBox()
    lines.append(f"cell\t{inst.getName()}\t{master.getName()}\t{'logic' if logic else 'physical'}\t"
                 f"{inst.getPlacementStatus()}\t{bbox.xMin()} {bbox.yMin()} {bbox.xMax()} {bbox.yMax()}")
    lines.extend(supply_pins(inst, "cellpin"))

with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"macro_ir_dump: {len(lines)} records to {out_path}")
