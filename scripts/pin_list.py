#!/usr/bin/env python3
# ============================================================================
# pin_list.py : pin table of a level's database as RST
# ============================================================================
import argparse
import math
import os
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# One tab-separated line a pin shape: PIN name direction use layer x0 y0 x1 y1.
DUMP_TCL = r"""
if {[catch { read_db $::env(PIN_ODB) } message]} {
  puts "PINFAIL cannot read $::env(PIN_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   [open $::env(PIN_DUMP) w]
puts $out [join [list DESIGN [$block getName] $dbu] \t]
puts $out [join [list DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach bterm [$block getBTerms] {
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list PIN [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      incr shapes
    }
  }
  if {!$shapes} {
    puts $out [join [list NOSHAPE [$bterm getName]] \t]
  }
}
close $out
puts "PINDONE"
"""

EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class PinError(Exception):
    pass


def shown_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    return absolute


def dump(odb):
    if not os.path.isfile(odb):
        raise PinError("missing database " + odb)
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        listing = os.path.join(scratch, "pins.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        environment = dict(os.environ, PIN_ODB=os.path.abspath(odb), PIN_DUMP=listing)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                    env=environment, capture_output=True, text=True, timeout=900)
        except FileNotFoundError:
            raise PinError("openroad not found")
        except subprocess.TimeoutExpired:
            raise PinError("openroad timed out reading " + odb)
        if result.returncode != 0 or "PINDONE" not in result.stdout:
            lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
            raise PinError("openroad could not list the pins of %s: %s" % (odb, " | ".join(lines[-4:])))
        with open(listing) as handle:
            return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def edge_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    touching = [name for name, hit in (("west", x0 == dx0), ("east", x1 == dx1),
                                       ("south", y0 == dy0), ("north", y1 == dy1)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def along(edge, x, y):
    return y if edge in ("west", "east") else x


def build(records):
    design, dbu, die = None, None, None
    signals, supplies, missing = [], {}, []
    for record in records:
        kind = record[0]
        if kind == "DESIGN":
            design, dbu = record[1], int(record[2])
        elif kind == "DIE":
            die = tuple(int(value) for value in record[1:5])
        elif kind == "NOSHAPE":
            missing.append(record[1])
        elif kind == "PIN":
            name, direction, use, layer = record[1:5]
            box = tuple(int(value) for value in record[5:9])
            if use in ("POWER", "GROUND"):
                supplies.setdefault((name, layer), []).append(box)
                continue
            edge = edge_of(box, die)
            if edge is None:
                raise PinError("pin %s on %s does not lie on exactly one die edge" % (name, layer))
            if direction not in DIRECTIONS:
                raise PinError("pin %s has direction %s" % (name, direction))
            x = (box[0] + box[2]) / 2.0 / dbu
            y = (box[1] + box[3]) / 2.0 / dbu
            signals.append({"name": name, "direction": DIRECTIONS[direction], "edge": edge, "layer": layer,
                            "x": x, "y": y, "width": (box[2] - box[0]) / dbu,
                            "height": (box[3] - box[1]) / dbu})
        else:
            raise PinError("unparsed line: " + " ".join(record))
    if design is None or die is None:
        raise PinError("the dump holds no design or die")
    if missing:
        raise PinError("%d pins have no shape: %s" % (len(missing), " ".join(sorted(missing)[:10])))
    if not signals:
        raise PinError("no signal pins in " + design)
    signals.sort(key=lambda pin: (EDGE_ORDER[pin["edge"]], along(pin["edge"], pin["x"], pin["y"]), pin["name"]))
    return design, dbu, die, signals, supplies


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write(path, odb, revision, design, dbu, die, signals, supplies):
    digits = max(3, int(math.ceil(math.log10(dbu))))
    number = "%." + str(digits) + "f"
    die_w = (die[2] - die[0]) / dbu
    die_h = (die[3] - die[1]) / dbu
    title = "Gyantse-GRD pins, %s revision" % revision
    if design != "gyantse_grd":
        title = "Gyantse-GRD %s pins, %s revision" % (design, revision)
    counts = {}
    for pin in signals:
        counts[pin["edge"]] = counts.get(pin["edge"], 0) + 1

    summary = (
        "``%s`` is %s x %s um in the %s revision, with its origin at the lower left corner of the die. "
        "It has %d signal pins, %s. Coordinates give the centre of each pin shape and sizes its width (x) and "
        "height (y), in um. Pins are listed by edge, west, south, east and north, and along each edge from "
        "its lower or left end." % (
            design, number % die_w, number % die_h, revision, len(signals),
            "all on the %s edge" % next(iter(counts)) if len(counts) == 1 else
            ", ".join("%d on the %s edge" % (counts[edge], edge) for edge in sorted(counts, key=EDGE_ORDER.get))))
    lines = [
        ".. Generated by scripts/pin_list.py from %s." % shown_path(odb),
        ".. Do not edit: run the script again on the new database.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ] + textwrap.wrap(summary, 115) + [""]

    lines += ["1 Signal pins", "=============", "", "The table lists every signal pin.", ""]
    rows = [[pin["name"], pin["direction"], pin["edge"], pin["layer"], number % pin["x"], number % pin["y"],
             number % pin["width"], number % pin["height"]] for pin in signals]
    lines += table(["Pin", "Dir", "Edge", "Layer", "x", "y", "Width", "Height"], rows)
    lines.append("")

    if supplies:
        lines += ["2 Supply pins", "=============", ""]
        lines += textwrap.wrap(
            "The table summarizes the supply pin shapes by net and layer: the most common size, the range of the "
            "shape centres in x and y, and the most common pitch along the axis on which the centres vary.", 115)
        lines.append("")
        rows = []
        for (name, layer), boxes in sorted(supplies.items()):
            sizes = [((box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu) for box in boxes]
            size = max(set(sizes), key=sizes.count)
            xs = sorted(set(round((box[0] + box[2]) / 2.0 / dbu, digits) for box in boxes))
            ys = sorted(set(round((box[1] + box[3]) / 2.0 / dbu, digits) for box in boxes))
            axis = xs if len(xs) >= len(ys) else ys
            steps = [round(b - a, digits) for a, b in zip(axis, axis[1:])]
            pitch = number % max(set(steps), key=steps.count) if steps else "single"
            span = lambda values: (", ".join(number % value for value in values) if len(values) <= 2
                                   else "%s to %s" % (number % values[0], number % values[-1]))
            rows.append([name, layer, str(len(boxes)), "%s x %s" % (number % size[0], number % size[1]),
                         span(xs), span(ys), pitch])
        lines += table(["Net", "Layer", "Shapes", "Size", "Centre x", "Centre y", "Pitch"], rows)
        lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Pin table of a level's database as RST")
    parser.add_argument("--odb", required=True, help="final or floorplan database")
    parser.add_argument("--revision", default="base")
    parser.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()
    try:
        records = dump(args.odb)
        design, dbu, die, signals, supplies = build(records)
        write(args.out, args.odb, args.revision, design, dbu, die, signals, supplies)
    except PinError as error:
        print("PINS FAIL %s" % error)
        return 1
    print("PINS DONE %s: %d signal pins, %d supply shapes" % (
        args.out, len(signals), sum(len(boxes) for boxes in supplies.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
