#!/usr/bin/env python3
# ============================================================================
# check_macro_ir.py : top-level static drop at macro pins
# ============================================================================
import argparse
import gzip
import json
import math
import operator
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DEFAULT_ODB       = "build/gyantse_grd/results/asap7/gyantse_grd/base/6_final.odb"
DEFAULT_LIMITS    = "signoff/gyantse_grd.limits.toml"
DEFAULT_INSTANCES = "build/signoff/gyantse_grd/power/instances.tsv"
DEFAULT_SCRATCH   = "build/macro_ir"
PARTITION_REPORTS = {
    "grd_lane":   "build/signoff/grd_lane{suffix}/report.json",
    "grd_kernel": "build/signoff/grd_kernel{suffix}/report.json",
}
# Sign-off folders of a derived revision carry its name (gyantse_grd-narrowed)
REPORT_SUFFIX     = ""
NETS              = ("VDD", "VSS")
SOURCE_LAYER      = "M7"
SET_RC            = "setRC.tcl"
TECH_LEF          = "lef/asap7_tech_1x_201209.lef"
SUPPLY_LIBERTY    = "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
SEGMENT_UM        = 0.5
MARGIN_PITCHES    = 2.5
CG_TOLERANCE      = 1e-10
CG_ITERATIONS     = 20000
RESIDUAL_LIMIT    = 1e-6
OPENROAD_TIMEOUT  = 300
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
    command = ["openroad", "-python", "-no_splash", "-exit", helper]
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


# ----------------------------------------------------------------------------
# Macro currents
# ----------------------------------------------------------------------------
def macro_powers(geometry, limits, instances_path):
    partition_mw = {}
    for master, report in PARTITION_REPORTS.items():
        path = project_path(report.format(suffix=REPORT_SUFFIX))
        try:
            with open(path) as handle:
                partition_mw[master] = float(json.load(handle)["figures"]["power_mw"])
        except FileNotFoundError:
            raise CheckError(f"no sign-off report {path}")
        except (ValueError, KeyError, TypeError):
            raise CheckError(f"{path}: no figures.power_mw")

    rows = {}
    text = read_text(instances_path, "instance power table").splitlines()
    header = text[0].split("\t") if text else []
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        raise CheckError(f"{instances_path}: no instance, cell and total_w columns")
    for line in text[1:]:
        fields = line.split("\t")
        if len(fields) == len(header):
            rows[fields[header.index("instance")].replace("\\", "")] = fields
    extra_mw = limits.get("power", {}).get("macro_mw", {})

    powers = {}
    for macro in geometry.macros:
        name = macro["name"].replace("\\", "")
        master = macro["master"]
        if master in partition_mw:
            powers[macro["name"]] = partition_mw[master]
            continue
        if name not in rows:
            raise CheckError(f"{instances_path}: no power for macro {name}")
        fields = rows[name]
        if fields[header.index("cell")] != master:
            raise CheckError(f"{instances_path}: {name} is {fields[header.index('cell')]}, not {master}")
        if master not in extra_mw:
            raise CheckError(f"limits: no power.macro_mw for {master}")
        try:
            powers[macro["name"]] = float(fields[header.index("total_w")]) * 1e3 + float(extra_mw[master])
        except ValueError:
            raise CheckError(f"{instances_path}: unreadable total_w for {name}")
    return powers


# ----------------------------------------------------------------------------
# Resistor network of one net around one macro
# ----------------------------------------------------------------------------
class Shape:
    __slots__ = ("index", "layer", "rect", "kind", "via", "node", "axis", "stops", "nodes")

    def __init__(self, index, layer, rect, kind, via=None):
        self.index = index
        self.layer = layer
        self.rect = rect
        self.kind = kind
        self.via = via
        self.node = None
        self.axis = None
        self.stops = None
        self.nodes = None


class Network:
    def __init__(self, geometry, resistance, net, macro, margin, segment_um):
        self.geometry = geometry
        self.resistance = resistance
        self.net = net
        self.macro = macro
        self.dbu = geometry.dbu
        self.segment = int(round(segment_um * self.dbu))
        outline = macro["box"]
        self.window = clip((outline[0] - margin, outline[1] - margin, outline[2] + margin, outline[3] + margin),
                           geometry.die)
        self.shapes = []
        self.vias = []
        self.points = [(None, 0, 0)]
        self.parent = [0]
        self.resistors = []
        self.injection = {}
        self.collect()
        self.connect()

    # shapes in the window
    def add_shape(self, layer, rect, kind, via=None):
        shape = Shape(len(self.shapes), layer, rect, kind, via)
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
        if not any(shape.kind == "source" for shape in self.shapes):
            raise CheckError(f"{self.net}: no {SOURCE_LAYER} source in the window of {self.macro['name']}")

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

        self.target_pins = []
        for pin in self.geometry.pins:
            if pin["net"] != self.net:
                continue
            part = clip(pin["box"], self.window)
            if part is None:
                continue
            shape = self.add_shape(pin["layer"], part, "pin")
            if pin["inst"] == self.macro["name"]:
                if part != pin["box"]:
                    raise CheckError(f"{self.macro['name']}: pin shape outside its own window")
                self.target_pins.append(shape)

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

    # same-layer overlaps
    def overlaps(self):
        cell = 2 * self.dbu
        buckets = {}
        for shape in self.shapes:
            x0, y0, x1, y1 = shape.rect
            for i in range(x0 // cell, x1 // cell + 1):
                for j in range(y0 // cell, y1 // cell + 1):
                    buckets.setdefault((shape.layer, i, j), []).append(shape.index)
        seen = set()
        pairs = []
        for members in buckets.values():
            for first in range(len(members)):
                a = self.shapes[members[first]]
                for second in range(first + 1, len(members)):
                    b = self.shapes[members[second]]
                    key = (a.index, b.index) if a.index < b.index else (b.index, a.index)
                    if key in seen:
                        continue
                    seen.add(key)
                    if a.kind == "source" and b.kind == "source":
                        continue
                    if a.via is not None and a.via == b.via:
                        continue
                    x0 = max(a.rect[0], b.rect[0])
                    y0 = max(a.rect[1], b.rect[1])
                    x1 = min(a.rect[2], b.rect[2])
                    y1 = min(a.rect[3], b.rect[3])
                    if x0 > x1 or y0 > y1:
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
        self.centre = ((self.macro["box"][0] + self.macro["box"][2]) // 2,
                       (self.macro["box"][1] + self.macro["box"][3]) // 2)

        for shape in self.shapes:
            if shape.kind == "source":
                continue
            x0, y0, x1, y1 = shape.rect
            if not self.is_chain(shape):
                shape.node = self.new_node(shape.layer, (x0 + x1) // 2, (y0 + y1) // 2)
                continue
            shape.axis = "x" if (x1 - x0) >= (y1 - y0) else "y"
            shape.stops = {x0, x1} if shape.axis == "x" else {y0, y1}
            if shape in self.target_pins:
                shape.stops.add(self.position(shape, self.centre))
        for a, b, point in pairs:
            for shape in (a, b):
                if shape.stops is not None:
                    shape.stops.add(self.position(shape, point))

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
                raise CheckError(f"{self.net}: zero-width shape on {shape.layer} at {um(self.dbu, x0)}, {um(self.dbu, y0)}")
            sheet = self.resistance.sheet(shape.layer)
            shape.nodes = {}
            previous = None
            for stop in fine:
                xy = (stop, middle) if shape.axis == "x" else (middle, stop)
                node = self.new_node(shape.layer, *xy)
                shape.nodes[stop] = node
                if previous is not None:
                    self.resistors.append((shape.nodes[previous], node, sheet * (stop - previous) / width))
                previous = stop
            shape.stops = fine

        for shape in self.shapes:
            if shape.kind in ("wire", "pin"):
                self.resistance.sheet(shape.layer)
        for a, b, point in pairs:
            self.merge(self.node_at(a, point), self.node_at(b, point))
        for lower, upper, ohms in self.vias:
            self.resistors.append((self.node_at(lower, None), self.node_at(upper, None), ohms))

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

    # macro current on its pins
    def inject(self, amps, point_model):
        if not self.target_pins:
            raise CheckError(f"{self.macro['name']}: no {self.net} pin shapes")
        self.injection = {}
        # The point model ties the pin shapes' centre nodes into one terminal, as the solver does.
        if point_model:
            terminal = self.node_at(self.target_pins[0], self.centre)
            for shape in self.target_pins[1:]:
                self.merge(terminal, self.node_at(shape, self.centre))
            self.add_current(terminal, amps)
            return
        lengths = []
        for shape in self.target_pins:
            x0, y0, x1, y1 = shape.rect
            lengths.append(max(x1 - x0, y1 - y0))
        total = sum(lengths)
        if total <= 0:
            raise CheckError(f"{self.macro['name']}: {self.net} pin shapes have no length")
        for shape, length in zip(self.target_pins, lengths):
            if shape.stops is None:
                self.add_current(shape.node, amps * length / total)
                continue
            for first, second in zip(shape.stops, shape.stops[1:]):
                half = amps * (second - first) / total / 2
                self.add_current(shape.nodes[first], half)
                self.add_current(shape.nodes[second], half)

    def add_current(self, node, amps):
        self.injection[node] = self.injection.get(node, 0.0) + amps


def um(dbu, value):
    return f"{value / dbu:.3f}"


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
def solve(network):
    find = network.find
    neighbours = {}
    to_ground = {}
    for a, b, ohms in network.resistors:
        if ohms <= 0:
            raise CheckError(f"{network.net}: non-positive resistance {ohms}")
        a = find(a)
        b = find(b)
        if a == b:
            continue
        conductance = 1.0 / ohms
        if a == GROUND or b == GROUND:
            other = b if a == GROUND else a
            to_ground[other] = to_ground.get(other, 0.0) + conductance
            neighbours.setdefault(other, {})
            continue
        row = neighbours.setdefault(a, {})
        row[b] = row.get(b, 0.0) + conductance
        row = neighbours.setdefault(b, {})
        row[a] = row.get(a, 0.0) + conductance
    injection = {}
    for node, amps in network.injection.items():
        root = find(node)
        if root == GROUND:
            continue
        injection[root] = injection.get(root, 0.0) + amps

    # reachable from the sources
    reached = set(to_ground)
    frontier = list(to_ground)
    while frontier:
        node = frontier.pop()
        for other in neighbours[node]:
            if other not in reached:
                reached.add(other)
                frontier.append(other)
    for shape in network.target_pins:
        nodes = [shape.node] if shape.stops is None else list(shape.nodes.values())
        if not any(find(node) in reached or find(node) == GROUND for node in nodes):
            layer, x, y = network.points[nodes[0]]
            raise CheckError(f"{network.macro['name']}: {network.net} pin shape on {layer} at "
                             f"({um(network.dbu, x)}, {um(network.dbu, y)}) has no via path to a source")
    for node in injection:
        if node not in reached:
            raise CheckError(f"{network.macro['name']}: {network.net} current on a floating node")

    rows = {node: dict(neighbours[node]) for node in reached}
    grounds = {node: to_ground.get(node, 0.0) for node in reached}
    currents = {node: injection.get(node, 0.0) for node in reached}

    # series and stub reduction
    eliminated = []
    queue = [node for node in rows if len(rows[node]) <= 2]
    alive = set(rows)
    while queue:
        node = queue.pop()
        if node not in alive or len(rows[node]) > 2:
            continue
        row = rows[node]
        total = sum(row.values()) + grounds[node]
        if total <= 0:
            raise CheckError(f"{network.net}: isolated node in the reduction")
        links = list(row.items())
        for other, conductance in links:
            del rows[other][node]
            grounds[other] += conductance * grounds[node] / total
            currents[other] += currents[node] * conductance / total
        if len(links) == 2:
            (a, ga), (b, gb) = links
            bridge = ga * gb / total
            rows[a][b] = rows[a].get(b, 0.0) + bridge
            rows[b][a] = rows[b].get(a, 0.0) + bridge
        eliminated.append((node, total, links, currents[node]))
        alive.discard(node)
        del rows[node]
        for other, _ in links:
            if len(rows[other]) <= 2:
                queue.append(other)

    # conjugate gradient on the rest
    order = sorted(alive)
    index = {node: position for position, node in enumerate(order)}
    diagonal = [sum(rows[node].values()) + grounds[node] for node in order]
    columns = [[index[other] for other in rows[node]] for node in order]
    values = [list(rows[node].values()) for node in order]
    rhs = [currents[node] for node in order]
    solution, iterations = conjugate_gradient(diagonal, columns, values, rhs, network)

    volts = {GROUND: 0.0}
    for node, value in zip(order, solution):
        volts[node] = value
    for node, total, links, amps in reversed(eliminated):
        volts[node] = (amps + sum(conductance * volts[other] for other, conductance in links)) / total

    # residual on the whole network
    worst = 0.0
    for node in reached:
        flow = to_ground.get(node, 0.0) * volts[node]
        for other, conductance in neighbours[node].items():
            flow += conductance * (volts[node] - volts[other])
        worst = max(worst, abs(flow - injection.get(node, 0.0)))
    supplied = sum(injection.values())
    if supplied <= 0 or worst > RESIDUAL_LIMIT * supplied:
        raise CheckError(f"{network.macro['name']} {network.net}: solution residual {worst:.3g} A "
                         f"against {supplied:.3g} A injected")
    return volts, {"nodes": len(reached), "solved": len(order), "iterations": iterations}


def conjugate_gradient(diagonal, columns, values, rhs, network):
    size = len(rhs)
    if size == 0:
        return [], 0
    getter = [operator.itemgetter(*row) if len(row) > 1 else None for row in columns]

    def multiply(vector):
        result = [0.0] * size
        for i in range(size):
            row = columns[i]
            if not row:
                result[i] = diagonal[i] * vector[i]
            elif len(row) == 1:
                result[i] = diagonal[i] * vector[i] - values[i][0] * vector[row[0]]
            else:
                result[i] = diagonal[i] * vector[i] - sum(map(operator.mul, values[i], getter[i](vector)))
        return result

    inverse = [1.0 / value for value in diagonal]
    solution = [0.0] * size
    residual = list(rhs)
    scaled = [r * d for r, d in zip(residual, inverse)]
    direction = list(scaled)
    product = sum(map(operator.mul, residual, scaled))
    target = CG_TOLERANCE * math.sqrt(sum(r * r for r in rhs))
    if target == 0:
        return solution, 0
    for iteration in range(1, CG_ITERATIONS + 1):
        image = multiply(direction)
        step = product / sum(map(operator.mul, direction, image))
        solution = [x + step * p for x, p in zip(solution, direction)]
        residual = [r - step * q for r, q in zip(residual, image)]
        if math.sqrt(sum(r * r for r in residual)) <= target:
            return solution, iteration
        scaled = [r * d for r, d in zip(residual, inverse)]
        following = sum(map(operator.mul, residual, scaled))
        ratio = following / product
        product = following
        direction = [z + ratio * p for z, p in zip(scaled, direction)]
    raise CheckError(f"{network.macro['name']} {network.net}: conjugate gradient not converged "
                     f"after {CG_ITERATIONS} iterations")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def source_pitch(geometry, net):
    centres = sorted({(rect[0] + rect[2]) // 2 for layer, rect in geometry.sources[net] if layer == SOURCE_LAYER})
    steps = [b - a for a, b in zip(centres, centres[1:]) if b > a]
    if not steps:
        raise CheckError(f"{net}: fewer than two {SOURCE_LAYER} sources")
    return min(steps)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Static drop of the top's own supply wiring at macro and partition pins.",
        usage="%(prog)s [options]\n       %(prog)s --macro u_lane0 --scale-current 5")
    parser.add_argument("--revision", choices=("base", "narrowed"), default="base",
                        help="revision whose final database and sign-off reports are read by default")
    parser.add_argument("--odb", default=None, help="default: the revision's final top database")
    parser.add_argument("--limits", default=DEFAULT_LIMITS)
    parser.add_argument("--instances", default=None, help="default: the revision's sign-off power table")
    parser.add_argument("--platform", default=None, help="platform directory (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--scratch", default=DEFAULT_SCRATCH)
    parser.add_argument("--margin-pitches", type=float, default=MARGIN_PITCHES,
                        help=f"window margin in {SOURCE_LAYER} pitches, at least 2")
    parser.add_argument("--segment", type=float, default=SEGMENT_UM, help="longest wire segment, um")
    parser.add_argument("--scale-current", type=float, default=1.0, help="multiply every macro current")
    parser.add_argument("--point-model", action="store_true",
                        help="all current at one node per pin shape at the macro centre")
    parser.add_argument("--macro", action="append", help="check only this instance (repeatable)")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.margin_pitches < 2:
        raise CheckError("--margin-pitches must be at least 2")
    if not 0 < arguments.segment <= 1.0:
        raise CheckError("--segment must be in (0, 1] um")
    if arguments.scale_current <= 0:
        raise CheckError("--scale-current must be positive")

    global REPORT_SUFFIX
    derived = arguments.revision != "base"
    REPORT_SUFFIX = "-" + arguments.revision if derived else ""
    if arguments.odb is None:
        arguments.odb = DEFAULT_ODB.replace("/base/", f"/{arguments.revision}/")
    if arguments.instances is None:
        arguments.instances = DEFAULT_INSTANCES.replace("/gyantse_grd/", f"/gyantse_grd{REPORT_SUFFIX}/")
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

    scratch = project_path(arguments.scratch)
    geometry = Geometry(dump_database(project_path(arguments.odb), scratch))
    powers = macro_powers(geometry, limits, project_path(arguments.instances))
    macros = geometry.macros
    if arguments.macro:
        macros = [macro for macro in macros if macro["name"] in arguments.macro]
        missing = set(arguments.macro) - {macro["name"] for macro in macros}
        if missing:
            raise CheckError("no macro " + ", ".join(sorted(missing)))
    for pin in geometry.pins:
        if pin["net"] == "-":
            raise CheckError(f"{pin['inst']}: supply pin {pin['term']} is not connected")

    model = "point" if arguments.point_model else "spread"
    print(f"supply {volts:.3f} V, limit {limit_pct:.2f}%, current model {model}, "
          f"scale {arguments.scale_current:g}, segment {arguments.segment:g} um")
    print(f"{'macro':<24} {'master':<18} {'net':<4} {'mA':>8} {'mV':>8} {'%':>6}  {'worst at':<24} "
          f"{'nodes':>7} {'solved':>7} {'cg':>5}")

    results = []
    for net in NETS:
        margin = int(math.ceil(arguments.margin_pitches * source_pitch(geometry, net)))
        for macro in macros:
            amps = powers[macro["name"]] * 1e-3 / volts * arguments.scale_current
            network = Network(geometry, resistance, net, macro, margin, arguments.segment)
            network.inject(amps, arguments.point_model)
            solution, statistics = solve(network)
            worst_node = None
            worst = -1.0
            for shape in network.target_pins:
                nodes = [shape.node] if shape.stops is None else shape.nodes.values()
                for node in nodes:
                    value = solution.get(network.find(node), 0.0)
                    if value > worst:
                        worst = value
                        worst_node = node
            layer, x, y = network.points[worst_node]
            percent = 100.0 * worst / volts
            where = f"{layer} ({um(geometry.dbu, x)}, {um(geometry.dbu, y)})"
            print(f"{macro['name']:<24} {macro['master']:<18} {net:<4} {amps * 1e3:8.2f} {worst * 1e3:8.3f} "
                  f"{percent:6.3f}  {where:<24} {statistics['nodes']:7d} {statistics['solved']:7d} "
                  f"{statistics['iterations']:5d}")
            results.append((percent, macro["name"], net))

    percent, name, net = max(results)
    if percent > limit_pct:
        print(f"MACRO IR FAIL worst {percent:.2f}% at {name} {net}, limit {limit_pct:.2f}%")
        return 1
    print(f"MACRO IR PASS worst {percent:.2f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_macro_ir: {error}", file=sys.stderr)
        print("MACRO IR FAIL " + str(error))
        sys.exit(1)
