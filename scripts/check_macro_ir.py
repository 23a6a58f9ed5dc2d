#!/usr/bin/env python3
# ============================================================================
# check_macro_ir.py : top-level static drop at cells and macro pins
# ============================================================================
import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tomllib

# The vector sums run on one thread: the machine is shared with flow runs.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DEFAULT_ODB       = "build/gyantse_grd/results/asap7/gyantse_grd/base/6_final.odb"
DEFAULT_LIMITS    = "signoff/gyantse_grd.limits.toml"
DEFAULT_SIGNOFF   = "build/signoff"
DEFAULT_SCRATCH   = "build/macro_ir"
TOP_REPORTS       = "gyantse_grd{suffix}"
INSTANCE_TABLE    = "power/instances.tsv"
PARTITION_REPORTS = {
    "grd_lane":   "grd_lane{suffix}/report.json",
    "grd_kernel": "grd_kernel{suffix}/report.json",
}
NETS              = ("VDD", "VSS")
SOURCE_LAYER      = "M7"
RAIL_LAYER        = "M1"
SET_RC            = "setRC.tcl"
TECH_LEF          = "lef/asap7_tech_1x_201209.lef"
SUPPLY_LIBERTY    = "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
SEGMENT_UM        = 0.5
BUCKET_UM         = 2.0
CG_TOLERANCE      = 1e-10
CG_ITERATIONS     = 20000
RESIDUAL_LIMIT    = 1e-6
OPENROAD_TIMEOUT  = 600
PLACED            = ("PLACED", "FIRM", "LOCKED", "COVER")
LISTED            = 3
GROUND            = 0


class CheckError(Exception):
    pass


def project_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Platform: resistances, widths, supply
# ----------------------------------------------------------------------------
def read_set_rc(path):
    layers = {}
    vias = {}
    for line in read_text(path, "RC settings").splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+.*-resistance\s+(\S+)", line)
        if not match:
            continue
        try:
            value = float(match.group(3))
        except ValueError:
            raise CheckError(f"{path}: unreadable resistance in '{line.strip()}'")
        (layers if match.group(1) == "layer" else vias)[match.group(2)] = value
    if not layers or not vias:
        raise CheckError(f"{path}: no set_layer_rc resistances")
    return layers, vias


def read_lef_layers(path):
    text = read_text(path, "technology LEF")
    text = re.sub(r"#[^\n]*", "", text)
    widths = {}
    classes = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        plain = re.sub(r'"[^"]*"', "", body)
        width = re.search(r"^\s*WIDTH\s+([0-9.eE+-]+)\s*;", plain, re.M)
        if width:
            widths[name] = float(width.group(1))
        for rule in re.finditer(r"^\s*CUTCLASS\s+\S+\s+([^;]*);", body, re.M):
            words = rule.group(1).split()
            fields = dict(zip(words[::2], words[1::2]))
            if "WIDTH" in fields and "CUTS" in fields:
                length = float(fields.get("LENGTH", fields["WIDTH"]))
                classes.setdefault(name, []).append((float(fields["WIDTH"]), length, int(fields["CUTS"])))
    if not widths:
        raise CheckError(f"{path}: no layer widths")
    return widths, classes


def read_supply_volts(path):
    text = read_text(path, "Liberty")
    match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.eE+-]+)\s*\)", text)
    if not match:
        match = re.search(r"nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", text)
    if not match or float(match.group(1)) <= 0:
        raise CheckError(f"{path}: no supply voltage")
    return float(match.group(1))


class Resistance:
    def __init__(self, platform):
        self.per_um, self.per_cut = read_set_rc(os.path.join(platform, SET_RC))
        self.widths, self.cut_classes = read_lef_layers(os.path.join(platform, TECH_LEF))

    def sheet(self, layer):
        if layer not in self.per_um:
            raise CheckError(f"no set_layer_rc resistance for layer {layer} in {SET_RC}")
        if layer not in self.widths:
            raise CheckError(f"no minimum width for layer {layer} in {TECH_LEF}")
        return self.per_um[layer] * 1e3 * self.widths[layer]

    def cut(self, layer):
        if layer not in self.per_cut:
            raise CheckError(f"no set_layer_rc resistance for via {layer} in {SET_RC}")
        return self.per_cut[layer] * 1e3

    # A bar cut counts as the CUTS of its LEF cut class, as the solver counts it; any other cut is one.
    def cuts(self, layer, sizes, dbu):
        total = 0
        for size, count in sizes:
            equivalent = 1
            for width, length, cuts in self.cut_classes.get(layer, []):
                if sorted(size) == sorted((round(width * dbu), round(length * dbu))):
                    equivalent = cuts
            total += equivalent * count
        return total


# ----------------------------------------------------------------------------
# Database dump
# ----------------------------------------------------------------------------
def dump_database(odb_path, scratch):
    if not os.path.isfile(odb_path):
        raise CheckError(f"no database at {odb_path}")
    os.makedirs(scratch, exist_ok=True)
    out_path = os.path.join(scratch, "geometry.tsv")
    log_path = os.path.join(scratch, "dump.log")
    if os.path.exists(out_path):
        os.remove(out_path)
    helper = os.path.join(ROOT, "scripts", "macro_ir_dump.py")
    environment = dict(os.environ, MACRO_IR_ODB=odb_path, MACRO_IR_OUT=out_path, MACRO_IR_NETS=" ".join(NETS))
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", helper]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=OPENROAD_TIMEOUT)
        except FileNotFoundError:
            raise CheckError("openroad not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out after {OPENROAD_TIMEOUT} s (log: {log_path})")
    if result.returncode != 0 or not os.path.isfile(out_path):
        with open(log_path) as log:
            last = log.read().strip().splitlines()[-5:]
        raise CheckError(f"geometry dump failed (log: {log_path}): " + " | ".join(last))
    return out_path


class Geometry:
    def __init__(self, path):
        self.dbu = None
        self.die = None
        self.wires = {net: [] for net in NETS}
        self.vias = {net: [] for net in NETS}
        self.sources = {net: [] for net in NETS}
        self.macros = []
        self.pins = []
        self.cells = {}
        self.cell_pins = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.record(fields)
                except (ValueError, IndexError, KeyError):
                    raise CheckError(f"{path}:{number}: unparsable record '{line.strip()[:80]}'")
        if not self.dbu or not self.die:
            raise CheckError(f"{path}: no units or die area")
        if not self.macros:
            raise CheckError(f"{path}: no macro instances")
        if not self.cells:
            raise CheckError(f"{path}: no standard cells")

    def record(self, fields):
        kind = fields[0]
        if kind == "dbu":
            self.dbu = int(fields[1])
        elif kind == "die":
            self.die = box(fields[1])
        elif kind == "wire":
            self.wires[fields[1]].append((fields[2], box(fields[3])))
        elif kind == "via":
            self.vias[fields[1]].append({
                "name":   fields[2],
                "bottom": fields[3],
                "cut":    fields[4],
                "top":    fields[5],
                "cuts":   cut_sizes(fields[6]),
                "span":   box(fields[7]),
                "lower":  box(fields[8]),
                "upper":  box(fields[9]),
            })
        elif kind == "source":
            self.sources[fields[1]].append((fields[2], box(fields[3])))
        elif kind == "macro":
            self.macros.append({"name": fields[1], "master": fields[2], "box": box(fields[3])})
        elif kind == "pin":
            self.pins.append({"inst": fields[1], "term": fields[2], "net": fields[3], "layer": fields[4],
                              "box": box(fields[5])})
        elif kind == "cell":
            if fields[3] not in ("logic", "physical"):
                raise ValueError(fields[3])
            self.cells[fields[1]] = {"master": fields[2], "logic": fields[3] == "logic", "status": fields[4],
                                     "box": box(fields[5])}
        elif kind == "cellpin":
            self.cell_pins.setdefault(fields[1], []).append((fields[3], fields[4], box(fields[5])))


def cut_sizes(text):
    sizes = []
    for group in text.split(","):
        size, count = group.split("*")
        width, height = size.split("x")
        sizes.append(((int(width), int(height)), int(count)))
    return sizes


def box(text):
    values = tuple(int(value) for value in text.split())
    if len(values) != 4 or values[0] > values[2] or values[1] > values[3]:
        raise ValueError(text)
    return values


def clip(rect, window):
    x0 = max(rect[0], window[0])
    y0 = max(rect[1], window[1])
    x1 = min(rect[2], window[2])
    y1 = min(rect[3], window[3])
    if x0 > x1 or y0 > y1:
        return None
    return (x0, y0, x1, y1)


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def listed(names):
    names = sorted(names)
    text = ", ".join(names[:LISTED])
    return text + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------
def read_power_table(path):
    lines = read_text(path, "instance power table").splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        raise CheckError(f"{path}: no instance, cell and total_w columns")
    name_column = header.index("instance")
    cell_column = header.index("cell")
    power_column = header.index("total_w")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        name = fields[name_column].replace("\\", "")
        try:
            watts = float(fields[power_column])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable total_w '{fields[power_column]}'")
        if not math.isfinite(watts) or watts < 0:
            raise CheckError(f"{path}:{number}: total_w {watts} of {name}")
        if name in rows:
            raise CheckError(f"{path}:{number}: second row for {name}")
        rows[name] = (fields[cell_column], watts)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def partition_powers(signoff, suffix):
    powers = {}
    for master, report in PARTITION_REPORTS.items():
        path = os.path.join(signoff, report.format(suffix=suffix))
        try:
            with open(path) as handle:
                powers[master] = float(json.load(handle)["figures"]["power_mw"])
        except FileNotFoundError:
            raise CheckError(f"no sign-off report {path}")
        except (ValueError, KeyError, TypeError):
            raise CheckError(f"{path}: no figures.power_mw")
        if not math.isfinite(powers[master]) or powers[master] <= 0:
            raise CheckError(f"{path}: power_mw {powers[master]}")
    return powers


def macro_powers(geometry, limits, rows, partition_mw, table_path):
    extra_mw = limits.get("power", {}).get("macro_mw", {})
    powers = {}
    for macro in geometry.macros:
        name = macro["name"].replace("\\", "")
        master = macro["master"]
        if master in partition_mw:
            powers[macro["name"]] = partition_mw[master]
            continue
        if name not in rows:
            raise CheckError(f"{table_path}: no power for macro {name}")
        cell, watts = rows[name]
        if cell != master:
            raise CheckError(f"{table_path}: {name} is {cell}, not {master}")
        if master not in extra_mw:
            raise CheckError(f"limits: no power.macro_mw for {master}")
        try:
            powers[macro["name"]] = watts * 1e3 + float(extra_mw[master])
        except (TypeError, ValueError):
            raise CheckError(f"limits: unreadable power.macro_mw for {master}")
    return powers


# Physical cells (taps, fillers, decaps) without a row draw nothing; every logic cell needs its row.
def cell_powers(geometry, rows, table_path):
    powers = {}
    missing = []
    unplaced = []
    mismatched = []
    idle = 0
    for name, cell in geometry.cells.items():
        key = name.replace("\\", "")
        if key not in rows:
            if cell["logic"]:
                missing.append(key)
            else:
                idle += 1
            continue
        master, watts = rows[key]
        if master != cell["master"]:
            mismatched.append(f"{key} ({master}, not {cell['master']})")
            continue
        if watts > 0 and cell["status"] not in PLACED:
            unplaced.append(key)
        powers[name] = watts
    if missing:
        raise CheckError(f"{table_path}: no power for {len(missing)} cells: {listed(missing)}")
    if mismatched:
        raise CheckError(f"{table_path}: {len(mismatched)} rows of another cell: {listed(mismatched)}")
    if unplaced:
        raise CheckError(f"{len(unplaced)} cells with power are not placed: {listed(unplaced)}")

    known = {name.replace("\\", "") for name in geometry.cells}
    known.update(macro["name"].replace("\\", "") for macro in geometry.macros)
    strangers = [name for name in rows if name not in known]
    if strangers:
        raise CheckError(f"{table_path}: {len(strangers)} rows name no instance of the database: "
                         f"{listed(strangers)}")
    return powers, idle


# ----------------------------------------------------------------------------
# Resistor network of one net over the whole top
# ----------------------------------------------------------------------------
class Shape:
    __slots__ = ("layer", "rect", "kind", "via", "node", "axis", "stops", "nodes")

    def __init__(self, layer, rect, kind, via=None):
        self.layer = layer
        self.rect = rect
        self.kind = kind
        self.via = via
        self.node = None
        self.axis = None
        self.stops = None
        self.nodes = None


class Network:
    def __init__(self, geometry, resistance, net, segment_um, loads):
        self.geometry = geometry
        self.resistance = resistance
        self.net = net
        self.dbu = geometry.dbu
        self.segment = int(round(segment_um * self.dbu))
        self.window = geometry.die
        self.shapes = []
        self.vias = []
        self.points = [(None, 0, 0)]
        self.parent = [0]
        self.first = []
        self.second = []
        self.ohms = []
        self.injection = {}
        self.macro_pins = {}
        self.taps = []
        self.cell_node = {}
        self.collect()
        self.attach(loads)
        self.connect()

    # shapes on the die
    def add_shape(self, layer, rect, kind, via=None):
        shape = Shape(layer, rect, kind, via)
        self.shapes.append(shape)
        return shape

    def collect(self):
        sources = [rect for layer, rect in self.geometry.sources[self.net] if layer == SOURCE_LAYER]
        if not sources:
            raise CheckError(f"{self.net}: no {SOURCE_LAYER} pin shapes to act as sources")
        for rect in sources:
            part = clip(rect, self.window)
            if part:
                self.add_shape(SOURCE_LAYER, part, "source")

        for layer, rect in self.geometry.wires[self.net]:
            part = clip(rect, self.window)
            if part is None:
                continue
            if layer == SOURCE_LAYER and any(inside(part, source) for source in sources):
                continue
            self.add_shape(layer, part, "wire")
        for layer, rect in self.geometry.sources[self.net]:
            part = clip(rect, self.window)
            if part and layer != SOURCE_LAYER:
                self.add_shape(layer, part, "wire")

        for pin in self.geometry.pins:
            if pin["net"] != self.net:
                continue
            part = clip(pin["box"], self.window)
            if part != pin["box"]:
                raise CheckError(f"{pin['inst']}: {self.net} pin shape outside the die")
            shape = self.add_shape(pin["layer"], part, "pin")
            self.macro_pins.setdefault(pin["inst"], []).append(shape)

        for number, via in enumerate(self.geometry.vias[self.net]):
            self.add_via(number, via)

    def add_via(self, number, via):
        lower, upper, span = via["lower"], via["upper"], via["span"]
        horizontal = (span[2] - span[0]) >= (span[3] - span[1])
        low, high = (span[0], span[2]) if horizontal else (span[1], span[3])
        pieces = max(1, math.ceil((high - low) / self.segment))
        ohms = self.resistance.cut(via["cut"]) * pieces / self.resistance.cuts(via["cut"], via["cuts"], self.dbu)
        for piece in range(pieces):
            start = low + (high - low) * piece // pieces
            end = low + (high - low) * (piece + 1) // pieces
            middle = (start + end) // 2
            centre = (middle, (span[1] + span[3]) // 2) if horizontal else ((span[0] + span[2]) // 2, middle)
            if not (self.window[0] <= centre[0] <= self.window[2] and self.window[1] <= centre[1] <= self.window[3]):
                continue
            enclosures = []
            for layer, rect in ((via["bottom"], lower), (via["top"], upper)):
                if pieces > 1 and horizontal:
                    rect = (max(rect[0], start), rect[1], min(rect[2], end), rect[3])
                elif pieces > 1:
                    rect = (rect[0], max(rect[1], start), rect[2], min(rect[3], end))
                rect = clip(rect, self.window)
                if rect is None:
                    break
                enclosures.append(self.add_shape(layer, rect, "enclosure", via=number))
            if len(enclosures) == 2:
                self.vias.append((enclosures[0], enclosures[1], ohms))

    # cells onto the rails
    def attach(self, loads):
        bucket = int(BUCKET_UM * self.dbu)
        rails = {}
        for shape in self.shapes:
            if shape.kind == "wire" and shape.layer == RAIL_LAYER:
                for j in range(shape.rect[1] // bucket, shape.rect[3] // bucket + 1):
                    rails.setdefault(j, []).append(shape)
        stranded = []
        for name, amps in loads:
            boxes = [rect for net, layer, rect in self.geometry.cell_pins.get(name, ())
                     if net == self.net and layer == RAIL_LAYER]
            best = None
            for rect in boxes:
                for j in range(rect[1] // bucket, rect[3] // bucket + 1):
                    for rail in rails.get(j, ()):
                        x0 = max(rect[0], rail.rect[0])
                        y0 = max(rect[1], rail.rect[1])
                        x1 = min(rect[2], rail.rect[2])
                        y1 = min(rect[3], rail.rect[3])
                        if x0 >= x1 or y0 >= y1:
                            continue
                        area = (x1 - x0) * (y1 - y0)
                        if best is None or area > best[0]:
                            best = (area, rail, ((x0 + x1) // 2, (y0 + y1) // 2))
            if best is None:
                stranded.append(name)
                continue
            self.taps.append((name, best[1], best[2], amps))
        if stranded:
            raise CheckError(f"{self.net}: {len(stranded)} cells touch no {RAIL_LAYER} rail of the net: "
                             f"{listed(stranded)}")

    # same-layer overlaps, each pair found once in the bucket of its lower-left corner
    def overlaps(self):
        cell = int(BUCKET_UM * self.dbu)
        buckets = {}
        for shape in self.shapes:
            x0, y0, x1, y1 = shape.rect
            for i in range(x0 // cell, x1 // cell + 1):
                for j in range(y0 // cell, y1 // cell + 1):
                    buckets.setdefault((shape.layer, i, j), []).append(shape)
        pairs = []
        for (layer, i, j), members in buckets.items():
            for first in range(len(members)):
                a = members[first]
                for second in range(first + 1, len(members)):
                    b = members[second]
                    if a.kind == "source" and b.kind == "source":
                        continue
                    if a.via is not None and a.via == b.via:
                        continue
                    x0 = max(a.rect[0], b.rect[0])
                    y0 = max(a.rect[1], b.rect[1])
                    x1 = min(a.rect[2], b.rect[2])
                    y1 = min(a.rect[3], b.rect[3])
                    if x0 > x1 or y0 > y1 or x0 // cell != i or y0 // cell != j:
                        continue
                    if (a.kind == "enclosure" or b.kind == "enclosure") and (x0 == x1 or y0 == y1):
                        continue
                    pairs.append((a, b, ((x0 + x1) // 2, (y0 + y1) // 2)))
        return pairs

    # nodes along each shape
    def new_node(self, layer, x, y):
        self.points.append((layer, x, y))
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def is_chain(self, shape):
        if shape.kind in ("source", "enclosure"):
            return False
        width = shape.rect[2] - shape.rect[0]
        height = shape.rect[3] - shape.rect[1]
        return max(width, height) > self.segment

    def position(self, shape, point):
        x0, y0, x1, y1 = shape.rect
        if shape.axis == "x":
            return min(max(point[0], x0), x1)
        return min(max(point[1], y0), y1)

    def node_at(self, shape, point):
        if shape.kind == "source":
            return GROUND
        if shape.stops is None:
            return shape.node
        return shape.nodes[self.position(shape, point)]

    def connect(self):
        pairs = self.overlaps()

        for shape in self.shapes:
            if shape.kind == "source":
                continue
            x0, y0, x1, y1 = shape.rect
            if not self.is_chain(shape):
                shape.node = self.new_node(shape.layer, (x0 + x1) // 2, (y0 + y1) // 2)
                continue
            shape.axis = "x" if (x1 - x0) >= (y1 - y0) else "y"
            shape.stops = {x0, x1} if shape.axis == "x" else {y0, y1}
        for macro in self.geometry.macros:
            centre = self.centre(macro)
            for shape in self.macro_pins.get(macro["name"], ()):
                if shape.stops is not None:
                    shape.stops.add(self.position(shape, centre))
        for a, b, point in pairs:
            for shape in (a, b):
                if shape.stops is not None:
                    shape.stops.add(self.position(shape, point))
        for name, rail, point, amps in self.taps:
            if rail.stops is not None:
                rail.stops.add(self.position(rail, point))

        for shape in self.shapes:
            if shape.stops is None:
                continue
            stops = sorted(shape.stops)
            fine = [stops[0]]
            for stop in stops[1:]:
                gap = stop - fine[-1]
                count = max(1, math.ceil(gap / self.segment))
                start = fine[-1]
                for step in range(1, count):
                    fine.append(start + gap * step // count)
                fine.append(stop)
            x0, y0, x1, y1 = shape.rect
            middle = (y0 + y1) // 2 if shape.axis == "x" else (x0 + x1) // 2
            width = (y1 - y0) if shape.axis == "x" else (x1 - x0)
            if width <= 0:
                raise CheckError(f"{self.net}: zero-width shape on {shape.layer} at "
                                 f"{um(self.dbu, x0)}, {um(self.dbu, y0)}")
            sheet = self.resistance.sheet(shape.layer)
            shape.nodes = {}
            previous = None
            for stop in fine:
                xy = (stop, middle) if shape.axis == "x" else (middle, stop)
                node = self.new_node(shape.layer, *xy)
                shape.nodes[stop] = node
                if previous is not None:
                    self.add_resistor(shape.nodes[previous], node, sheet * (stop - previous) / width)
                previous = stop
            shape.stops = fine

        for shape in self.shapes:
            if shape.kind in ("wire", "pin"):
                self.resistance.sheet(shape.layer)
        for a, b, point in pairs:
            self.merge(self.node_at(a, point), self.node_at(b, point))
        for lower, upper, ohms in self.vias:
            self.add_resistor(self.node_at(lower, None), self.node_at(upper, None), ohms)
        for name, rail, point, amps in self.taps:
            self.cell_node[name] = self.node_at(rail, point)

    def add_resistor(self, a, b, ohms):
        self.first.append(a)
        self.second.append(b)
        self.ohms.append(ohms)

    def centre(self, macro):
        outline = macro["box"]
        return ((outline[0] + outline[2]) // 2, (outline[1] + outline[3]) // 2)

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def merge(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        if b == GROUND:
            a, b = b, a
        self.parent[b] = a

    # macro currents on their pins, cell currents at their taps
    def inject(self, macro, amps, point_model):
        pins = self.macro_pins.get(macro["name"])
        if not pins:
            raise CheckError(f"{macro['name']}: no {self.net} pin shapes")
        centre = self.centre(macro)
        # The point model ties the pin shapes' centre nodes into one terminal, as the solver does.
        if point_model:
            terminal = self.node_at(pins[0], centre)
            for shape in pins[1:]:
                self.merge(terminal, self.node_at(shape, centre))
            self.add_current(terminal, amps)
            return
        lengths = []
        for shape in pins:
            x0, y0, x1, y1 = shape.rect
            lengths.append(max(x1 - x0, y1 - y0))
        total = sum(lengths)
        if total <= 0:
            raise CheckError(f"{macro['name']}: {self.net} pin shapes have no length")
        for shape, length in zip(pins, lengths):
            if shape.stops is None:
                self.add_current(shape.node, amps * length / total)
                continue
            for first, second in zip(shape.stops, shape.stops[1:]):
                half = amps * (second - first) / total / 2
                self.add_current(shape.nodes[first], half)
                self.add_current(shape.nodes[second], half)

    def inject_cells(self):
        for name, rail, point, amps in self.taps:
            self.add_current(self.cell_node[name], amps)

    def add_current(self, node, amps):
        self.injection[node] = self.injection.get(node, 0.0) + amps

    def pin_nodes(self, shape):
        return [shape.node] if shape.stops is None else list(shape.nodes.values())

    def where(self, node):
        layer, x, y = self.points[node]
        return f"{layer} ({um(self.dbu, x)}, {um(self.dbu, y)})"


def um(dbu, value):
    return f"{value / dbu:.3f}"


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
def solve(network):
    roots = np.array(network.parent, dtype=np.int64)
    while True:
        jumped = roots[roots]
        if np.array_equal(jumped, roots):
            break
        roots = jumped
    ohms = np.array(network.ohms)
    if len(ohms) == 0 or not (ohms > 0).all():
        raise CheckError(f"{network.net}: no resistors or a non-positive resistance")
    first = roots[np.array(network.first, dtype=np.int64)]
    second = roots[np.array(network.second, dtype=np.int64)]
    keep = first != second
    first, second, conductance = first[keep], second[keep], 1.0 / ohms[keep]
    count = len(roots)

    # reachable from the sources
    ends = np.concatenate((first, second))
    others = np.concatenate((second, first))
    order = np.argsort(ends, kind="stable")
    others = others[order]
    starts = np.zeros(count + 1, dtype=np.int64)
    starts[1:] = np.cumsum(np.bincount(ends, minlength=count))
    reached = np.zeros(count, dtype=bool)
    reached[GROUND] = True
    frontier = np.array([GROUND], dtype=np.int64)
    while frontier.size:
        low = starts[frontier]
        sizes = starts[frontier + 1] - low
        offsets = np.repeat(low - np.cumsum(sizes) + sizes, sizes) + np.arange(sizes.sum())
        following = np.unique(others[offsets])
        following = following[~reached[following]]
        reached[following] = True
        frontier = following

    for name, pins in network.macro_pins.items():
        for shape in pins:
            nodes = network.pin_nodes(shape)
            if not reached[roots[nodes]].any():
                raise CheckError(f"{name}: {network.net} pin shape at {network.where(nodes[0])} "
                                 f"has no via path to a source")
    floating = [name for name, node in network.cell_node.items() if not reached[roots[node]]]
    if floating:
        raise CheckError(f"{network.net}: {len(floating)} cells on rails with no via path to a source: "
                         f"{listed(floating)}")
    injected = np.array(list(network.injection), dtype=np.int64)
    amps = np.array(list(network.injection.values()))
    if injected.size and not reached[roots[injected]].all():
        raise CheckError(f"{network.net}: current on a floating node")

    # conductance matrix of the reached nodes, ground folded into the diagonal
    unknowns = np.flatnonzero(reached)
    unknowns = unknowns[unknowns != GROUND]
    index = np.full(count, -1, dtype=np.int64)
    index[unknowns] = np.arange(len(unknowns))
    size = len(unknowns)
    live = reached[first]
    first, second, conductance = first[live], second[live], conductance[live]
    to_ground = (first == GROUND) | (second == GROUND)
    grounded = np.where(first[to_ground] == GROUND, second[to_ground], first[to_ground])
    diagonal = np.bincount(index[grounded], weights=conductance[to_ground], minlength=size)
    rows = index[first[~to_ground]]
    columns = index[second[~to_ground]]
    values = conductance[~to_ground]
    diagonal += np.bincount(rows, weights=values, minlength=size)
    diagonal += np.bincount(columns, weights=values, minlength=size)
    targets = index[roots[injected]] if injected.size else np.zeros(0, dtype=np.int64)
    rhs = np.bincount(targets[targets >= 0], weights=amps[targets >= 0], minlength=size)

    def multiply(vector):
        return (diagonal * vector - np.bincount(rows, weights=values * vector[columns], minlength=size)
                - np.bincount(columns, weights=values * vector[rows], minlength=size))

    solution, iterations = conjugate_gradient(multiply, diagonal, rhs, network.net)

    # residual on the whole network
    worst = float(np.abs(multiply(solution) - rhs).max())
    supplied = float(amps.sum())
    if supplied <= 0 or worst > RESIDUAL_LIMIT * supplied:
        raise CheckError(f"{network.net}: solution residual {worst:.3g} A against {supplied:.3g} A injected")

    volts = np.zeros(count)
    volts[unknowns] = solution
    volts[~reached] = np.nan
    statistics = {"nodes": count, "solved": size, "iterations": iterations, "residual": worst,
                  "amps": supplied}
    return volts[roots], statistics


def conjugate_gradient(multiply, diagonal, rhs, net):
    inverse = 1.0 / diagonal
    solution = np.zeros_like(rhs)
    residual = rhs.copy()
    scaled = residual * inverse
    direction = scaled.copy()
    product = residual @ scaled
    target = CG_TOLERANCE * np.linalg.norm(rhs)
    if target == 0:
        return solution, 0
    for iteration in range(1, CG_ITERATIONS + 1):
        image = multiply(direction)
        step = product / (direction @ image)
        solution += step * direction
        residual -= step * image
        if np.linalg.norm(residual) <= target:
            return solution, iteration
        scaled = residual * inverse
        following = residual @ scaled
        direction = scaled + (following / product) * direction
        product = following
    raise CheckError(f"{net}: conjugate gradient not converged after {CG_ITERATIONS} iterations, "
                     f"residual {np.linalg.norm(residual):.3g} A against {target:.3g} A")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Static drop of the top's own supply wiring at its cells and at macro and partition pins.",
        usage="%(prog)s [options]\n       %(prog)s --scale-current 4")
    parser.add_argument("--revision", choices=("base", "narrowed"), default="base",
                        help="revision whose final database and sign-off reports are read by default")
    parser.add_argument("--odb", default=None, help="default: the revision's final top database")
    parser.add_argument("--limits", default=DEFAULT_LIMITS)
    parser.add_argument("--signoff", default=DEFAULT_SIGNOFF,
                        help="folder of the sign-off runs, for the partitions' reports and the power table")
    parser.add_argument("--instances", default=None, help="default: the revision's sign-off power table")
    parser.add_argument("--platform", default=None, help="platform directory (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--scratch", default=DEFAULT_SCRATCH)
    parser.add_argument("--segment", type=float, default=SEGMENT_UM, help="longest wire segment, um")
    parser.add_argument("--scale-current", type=float, default=1.0, help="multiply every current")
    parser.add_argument("--point-model", action="store_true",
                        help="each macro's current at one node per pin shape at the macro centre")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if not 0 < arguments.segment <= 1.0:
        raise CheckError("--segment must be in (0, 1] um")
    if arguments.scale_current <= 0:
        raise CheckError("--scale-current must be positive")

    # Sign-off folders of a derived revision carry its name (gyantse_grd-narrowed)
    derived = arguments.revision != "base"
    suffix = "-" + arguments.revision if derived else ""
    signoff = project_path(arguments.signoff)
    if arguments.odb is None:
        arguments.odb = DEFAULT_ODB.replace("/base/", f"/{arguments.revision}/")
    if arguments.instances is None:
        arguments.instances = os.path.join(signoff, TOP_REPORTS.format(suffix=suffix), INSTANCE_TABLE)
    if derived and arguments.scratch == DEFAULT_SCRATCH:
        arguments.scratch = f"{DEFAULT_SCRATCH}_{arguments.revision}"

    platform = arguments.platform
    if platform is None:
        if not os.environ.get("FLOW_HOME"):
            raise CheckError("FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    resistance = Resistance(platform)
    volts = read_supply_volts(os.path.join(platform, SUPPLY_LIBERTY))

    limits_path = project_path(arguments.limits)
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        limit_pct = float(limits["limits"]["ir_drop_pct"])
    except FileNotFoundError:
        raise CheckError(f"no limit file {limits_path}")
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        raise CheckError(f"{limits_path}: no readable limits.ir_drop_pct")

    # Powers
    table_path = project_path(arguments.instances)
    rows = read_power_table(table_path)
    partition_mw = partition_powers(signoff, suffix)
    scratch = project_path(arguments.scratch)
    geometry = Geometry(dump_database(project_path(arguments.odb), scratch))
    for pin in geometry.pins:
        if pin["net"] == "-":
            raise CheckError(f"{pin['inst']}: supply pin {pin['term']} is not connected")
    macro_mw = macro_powers(geometry, limits, rows, partition_mw, table_path)
    cell_w, idle = cell_powers(geometry, rows, table_path)
    scale = arguments.scale_current / volts
    loads = [(name, watts * scale) for name, watts in cell_w.items() if watts > 0]
    if not loads:
        raise CheckError(f"{table_path}: no cell draws current")
    loose = [name for name, amps in loads
             if any(net == "-" for net, layer, rect in geometry.cell_pins.get(name, ()))]
    if loose:
        raise CheckError(f"{len(loose)} cells with power have a supply pin on no net: {listed(loose)}")

    partitions = [macro["name"] for macro in geometry.macros if macro["master"] in partition_mw]
    partition_total = sum(macro_mw[name] for name in partitions)
    model = "point" if arguments.point_model else "spread"
    print(f"supply {volts:.3f} V, limit {limit_pct:.2f}%, macro current model {model}, "
          f"scale {arguments.scale_current:g}, segment {arguments.segment:g} um")
    print(f"power {partition_total:.2f} mW in {len(partitions)} partitions, "
          f"{sum(macro_mw.values()) - partition_total:.2f} mW in {len(macro_mw) - len(partitions)} macros, "
          f"{sum(cell_w.values()) * 1e3:.2f} mW in {len(loads)} cells on {RAIL_LAYER} rails "
          f"({idle} physical cells without a row draw nothing)")

    # Networks
    results = []
    for net in NETS:
        network = Network(geometry, resistance, net, arguments.segment, loads)
        for macro in geometry.macros:
            network.inject(macro, macro_mw[macro["name"]] * 1e-3 * scale, arguments.point_model)
        network.inject_cells()
        drop, statistics = solve(network)
        print(f"{net}: {statistics['nodes']} nodes, {statistics['solved']} solved, "
              f"{statistics['iterations']} cg iterations, {statistics['amps'] * 1e3:.2f} mA in, "
              f"residual {statistics['residual']:.2g} A")

        # macro and partition pins
        print(f"  {'macro':<24} {'master':<18} {'mA':>8} {'mV':>8} {'%':>6}  worst at")
        worst_macro = None
        for macro in geometry.macros:
            nodes = [node for shape in network.macro_pins[macro["name"]] for node in network.pin_nodes(shape)]
            node = max(nodes, key=lambda node: drop[node])
            where = network.where(node)
            amps = macro_mw[macro["name"]] * 1e-3 * scale
            print(f"  {macro['name']:<24} {macro['master']:<18} {amps * 1e3:8.2f} {drop[node] * 1e3:8.3f} "
                  f"{100.0 * drop[node] / volts:6.3f}  {where}")
            if worst_macro is None or drop[node] > worst_macro[0]:
                worst_macro = (drop[node], macro["name"], where)

        # top cells
        name, node = max(network.cell_node.items(), key=lambda item: drop[item[1]])
        worst_cell = (drop[node], name, f"({geometry.cells[name]['master']}) {network.where(node)}")

        for label, (value, name, where) in (("cells", worst_cell), ("macros", worst_macro)):
            percent = 100.0 * value / volts
            verdict = "over" if percent > limit_pct else "within"
            print(f"{net} {label:<6} worst {value * 1e3:7.3f} mV {percent:6.3f}%, {verdict} {limit_pct:.2f}%, "
                  f"at {name} {where}")
            results.append((percent, name, net))
        del network

    percent, where, net = max(results)
    if percent > limit_pct:
        print(f"MACRO IR FAIL worst {percent:.2f}% at {where} {net}, limit {limit_pct:.2f}%")
        return 1
    print(f"MACRO IR PASS worst {percent:.2f}% at {where} {net}, limit {limit_pct:.2f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_macro_ir: {error}", file=sys.stderr)
        print("MACRO IR FAIL " + str(error))
        sys.exit(1)
