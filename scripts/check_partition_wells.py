#!/usr/bin/env python3
# ============================================================================
# check_partition_wells.py : well taps inside the top GDS's partitions
# ============================================================================
"""Counts the n-wells of each hardened partition in a GDS, and of the top
around them, that reach no tap cell.

usage: $PYTHON_EXE scripts/check_partition_wells.py [--gds FILE] [--cells A,B] [--top CELL] [--drop-taps CELL]

--drop-taps CELL deletes that partition's tap cells first, which must fail.
"""
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("WELLS FAIL the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

WELL_LAYER = (1, 0)
TAP_PREFIX = "TAPCELL_"
DEFAULT_GDS = "build/gyantse_grd/results/asap7/gyantse_grd/base/6_final.gds"
DEFAULT_CELLS = "grd_lane,grd_kernel"


def fail(message):
    print(f"WELLS FAIL {message}")
    sys.exit(1)


def tap_boxes(layout, cell, skipped=()):
    boxes = db.Region()
    count = 0
    iterator_root = cell.begin_instances_rec()
    for name in skipped:
        iterator_root.unselect_cells(name)
    for iterator in iterator_root:
        child = layout.cell(iterator.inst_cell().cell_index())
        if child.name.startswith(TAP_PREFIX):
            box = child.bbox().transformed(iterator.trans() * iterator.inst_trans())
            boxes.insert(box)
            count += 1
    return boxes, count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", default=DEFAULT_GDS)
    parser.add_argument("--cells", default=DEFAULT_CELLS)
    parser.add_argument("--top", default="gyantse_grd")
    parser.add_argument("--drop-taps", default="")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"missing GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    well = layout.find_layer(*WELL_LAYER)
    if well is None:
        fail(f"no layer {WELL_LAYER[0]}/{WELL_LAYER[1]} in {args.gds}")

    # Bad input
    if args.drop_taps:
        if not layout.has_cell(args.drop_taps):
            fail(f"no cell {args.drop_taps} to drop taps from")
        parent = layout.cell(layout.cell_by_name(args.drop_taps))
        doomed = [inst for inst in parent.each_inst() if inst.cell.name.startswith(TAP_PREFIX)]
        for inst in doomed:
            inst.delete()
        print(f"dropped {len(doomed)} tap cells from {args.drop_taps}")

    partitions = [cell.strip() for cell in args.cells.split(",") if cell.strip()]
    for name in partitions:
        if not layout.has_cell(name):
            fail(f"no cell {name} in {args.gds}")
    if not layout.has_cell(args.top):
        fail(f"no top cell {args.top} in {args.gds}")

    # Partitions, then the top without them
    untapped_total = 0
    for name in partitions + [args.top]:
        cell = layout.cell(layout.cell_by_name(name))
        skipped = partitions if name == args.top else ()
        shapes = cell.begin_shapes_rec(well)
        for partition in skipped:
            shapes.unselect_cells(partition)
        wells = db.Region(shapes)
        wells.merge()
        if wells.count() == 0:
            fail(f"{name} has no n-well")
        taps, tap_count = tap_boxes(layout, cell, skipped)
        untapped = wells.not_interacting(taps)
        untapped_total += untapped.count()
        where = ""
        if untapped.count():
            first = next(iter(untapped.each())).bbox().center()
            where = f", first at {first.x * layout.dbu:.3f},{first.y * layout.dbu:.3f} um (cell coordinates)"
        print(f"{name:12s} {wells.count():5d} n-wells, {tap_count:5d} tap cells, {untapped.count():5d} without a tap{where}")

    if untapped_total:
        fail(f"{untapped_total} n-wells reach no tap")
    print("WELLS PASS every n-well of the partitions and the top reaches a tap cell")


if __name__ == "__main__":
    main()
