# ============================================================================
# compare_pins.py : top pins of the narrowed revision against the base
# ============================================================================
"""West, east and south pins keep name, layer and shape; north pins keep
their order, layers and shapes and move with the north edge.

usage: openroad -exit -no_init -no_splash -python scripts/compare_pins.py [BASE.odb NARROWED.odb]

Prints one line a finding and ends with PINS PASS or PINS FAIL (exit 1).
"""
import os
import sys

import odb

DEFAULT = "build/gyantse_grd/results/asap7/gyantse_grd/{}/6_final.odb"
SIDES = ("west", "east", "south", "north")


def fail(message):
    print(f"PINS FAIL {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"missing database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return block


# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
# Each signal pin as its sorted shapes (layer, x0, y0, x1, y1 in dbu) and the
# one die edge that they touch.
def pins_of(block, path):
    die = block.getDieArea()
    pins = {}
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not shapes:
            problems.append(f"{path}: {name} has no pin shape")
            continue
        touched = set()
        for _, x0, y0, x1, y1 in shapes:
            if x0 <= die.xMin():
                touched.add("west")
            if x1 >= die.xMax():
                touched.add("east")
            if y0 <= die.yMin():
                touched.add("south")
            if y1 >= die.yMax():
                touched.add("north")
        if len(touched) != 1:
            problems.append(f"{path}: {name} touches {sorted(touched) or 'no'} die edge")
            continue
        pins[name] = (touched.pop(), sorted(shapes))
    return pins, die, problems


def along(shapes):
    return min(shape[1] for shape in shapes)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
arguments = sys.argv[1:]
if len(arguments) not in (0, 2):
    fail("usage: compare_pins.py [BASE.odb NARROWED.odb]")
base_path, narrowed_path = arguments or (DEFAULT.format("base"), DEFAULT.format("narrowed"))

base, base_die, problems = pins_of(read_block(base_path), base_path)
narrowed, narrowed_die, more = pins_of(read_block(narrowed_path), narrowed_path)
problems += more
if not base:
    fail(f"no signal pin in {base_path}")

for name in sorted(set(base) ^ set(narrowed)):
    owner = base_path if name in base else narrowed_path
    problems.append(f"{name} is only in {owner}")

shared = sorted(set(base) & set(narrowed))
for name in shared:
    base_edge, base_shapes = base[name]
    narrowed_edge, narrowed_shapes = narrowed[name]
    if base_edge != narrowed_edge:
        problems.append(f"{name} moved from the {base_edge} to the {narrowed_edge} edge")
        continue
    if base_edge == "north":
        # The same shape, as far below the north edge as in the base
        shift = narrowed_die.yMax() - base_die.yMax()
        expected = sorted((layer, x0, y0 + shift, x1, y1 + shift) for layer, x0, y0, x1, y1 in base_shapes)
        if narrowed_shapes != expected:
            problems.append(f"{name} (north) is {narrowed_shapes}, expected {expected}")
    elif narrowed_shapes != base_shapes:
        problems.append(f"{name} ({base_edge}) is {narrowed_shapes}, was {base_shapes}")

north_base = sorted((name for name in shared if base[name][0] == "north"), key=lambda name: along(base[name][1]))
north_narrowed = sorted((name for name in shared if narrowed[name][0] == "north"),
                        key=lambda name: along(narrowed[name][1]))
if north_base != north_narrowed:
    problems.append("north pin order differs")

counts = {side: sum(1 for name in shared if base[name][0] == side) for side in SIDES}
print(f"base     {base_path}: die {base_die.dx()} x {base_die.dy()} dbu, {len(base)} pins")
print(f"narrowed {narrowed_path}: die {narrowed_die.dx()} x {narrowed_die.dy()} dbu, {len(narrowed)} pins")
print("compared " + ", ".join(f"{counts[side]} {side}" for side in SIDES))
for problem in problems:
    print(f"  {problem}")
if problems:
    fail(f"{len(problems)} pin differences")
print("PINS PASS")
