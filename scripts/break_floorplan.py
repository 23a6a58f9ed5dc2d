# ============================================================================
# break_floorplan.py : a placed database with one floorplan target missed
# ============================================================================
import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--gap", nargs=3, metavar=("FIXED", "MOVED", "WIDTH"),
                    help="move MOVED until the gap between FIXED and MOVED is WIDTH um, instead of turning "
                         "the first macro R90")
parser.add_argument("--add-area", type=float, metavar="UM2",
                    help="add buffers of at least UM2 um2 in all instead of turning the first macro R90")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.source)
block = design.getBlock()

# Macro orientation
if arguments.gap is None and arguments.add_area is None:
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        sys.exit("no macro in " + arguments.source)
    turned = macros[0]
    turned.setPlacementStatus("PLACED")
    turned.setOrient("R90")
    print("turned", turned.getName(), "to R90")

# Moved partition, for the channel widths
elif arguments.gap is not None:
    fixed_name, moved_name, width = arguments.gap
    fixed = block.findInst(fixed_name)
    moved = block.findInst(moved_name)
    if fixed is None or moved is None:
        sys.exit("no instance " + (moved_name if fixed else fixed_name) + " in " + arguments.source)
    a = fixed.getBBox()
    b = moved.getBBox()
    wanted = round(float(width) * block.getDefUnits())
    dx = dy = 0
    if min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
        dx = wanted - (b.xMin() - a.xMax()) if b.xMin() >= a.xMax() else (a.xMin() - b.xMax()) - wanted
    elif min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
        dy = wanted - (b.yMin() - a.yMax()) if b.yMin() >= a.yMax() else (a.yMin() - b.yMax()) - wanted
    else:
        sys.exit(fixed_name + " and " + moved_name + " do not face each other")
    x, y = moved.getLocation()
    status = moved.getPlacementStatus()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x + dx, y + dy)
    moved.setPlacementStatus(status)
    print("moved", moved_name, "by", dx, dy, "database units: gap to", fixed_name, width, "um")

# Extra cells, for the utilization
else:
    master = design.getDb().findMaster("BUFx24_ASAP7_75t_R")
    if master is None:
        sys.exit("no master BUFx24_ASAP7_75t_R")
    dbu = block.getDefUnits()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    core = block.getCoreArea()
    added = 0
    while added * size < arguments.add_area:
        inst = odb.dbInst_create(block, master, "extra_buffer_%d" % added)
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
        added += 1
    print("added", added, "buffers,", round(added * size, 1), "um2")

design.writeDb(arguments.target)
