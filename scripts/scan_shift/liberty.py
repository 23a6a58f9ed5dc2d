# ============================================================================
# liberty.py : kit cell pins, kinds and simulation models
# ============================================================================
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SUFFIX  = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

LIBERTY = re.compile(r"""
    \bcell\s*\(\s*"?(?P<cell>\w+)"?\s*\)\s*\{
  | \bpg_pin\s*\((?P<pg_pin>)
  | \bpin\s*\(\s*"?(?P<pin>[\w\[\]]+)"?\s*\)\s*\{
  | \bdirection\s*:\s*"?(?P<direction>\w+)
  | \bfunction\s*:\s*"(?P<function>[^"]*)"
  | \b(?P<group>ff|latch|statetable)\s*\(
  | \b(?P<icg>clock_gating_integrated_cell)\s*:
""", re.X)


class LibraryError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty files
# ----------------------------------------------------------------------------
def library_files(flow_home, cells):
    flavors = set()
    for cell in cells:
        match = SUFFIX.search(cell)
        if match:
            flavors.add(FLAVORS[match.group(1)])
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in sorted(flavors):
        found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_%s_TT_*.lib*" % flavor)))
        if not found:
            raise LibraryError("no %s liberty file in %s" % (flavor, folder))
        files.extend(found)
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_liberty(text):
    cells = {}
    cell = None
    pin = None
    for match in LIBERTY.finditer(text):
        kind = match.lastgroup
        if kind == "cell":
            cell = {"pins": {}, "functions": {}, "groups": []}
            cells[match.group("cell")] = cell
            pin = None
        elif cell is None:
            continue
        elif kind == "pg_pin":
            pin = None
        elif kind == "pin":
            pin = match.group("pin")
            cell["pins"].setdefault(pin, "unknown")
        elif kind == "direction" and pin is not None:
            cell["pins"][pin] = match.group("direction")
        elif kind == "function" and pin is not None:
            cell["functions"][pin] = match.group("function").replace(" ", "")
        elif kind == "group":
            cell["groups"].append(match.group("group"))
        elif kind == "icg":
            cell["groups"].append("clock_gate")
    return cells


def classify(cell):
    pins = cell["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    groups = cell["groups"]
    if "clock_gate" in groups:
        return "clock_gate"
    if "ff" in groups:
        return "scan" if "SI" in pins and "SE" in pins else "flop"
    if "latch" in groups or "statetable" in groups:
        return "latch"
    if len(outputs) == 1:
        function = cell["functions"].get(outputs[0], "")
        if not inputs and function in ("0", "1"):
            return "tie" + function
        if len(inputs) == 1:
            source = inputs[0]
            if function in (source, "(%s)" % source):
                return "buffer"
            if function in ("!" + source, "(!%s)" % source, "!(%s)" % source, source + "'"):
                return "inverter"
    return "logic"


# Pins and kind of every cell in the used threshold flavours
def load_cells(flow_home, cells, cache_folder):
    files = library_files(flow_home, cells)
    stamp = hashlib.sha256()
    for path in files:
        stamp.update(("%s %d %d\n" % (path, os.path.getsize(path), os.path.getmtime(path))).encode())
    digest = stamp.hexdigest()[:16]
    cache = os.path.join(cache_folder, "cells_%s.json" % digest)
    if os.path.exists(cache):
        with open(cache) as handle:
            return json.load(handle), files
    library = {}
    for path in files:
        for name, cell in parse_liberty(read_text(path)).items():
            library[name] = {"pins": cell["pins"], "kind": classify(cell)}
    os.makedirs(cache_folder, exist_ok=True)
    # Checks may run side by side, so each writes its own temporary file
    temporary = "%s.%d.tmp" % (cache, os.getpid())
    with open(temporary, "w") as handle:
        json.dump(library, handle)
    os.replace(temporary, cache)
    return library, files


# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
# Yosys leaves the clock gates out, as their Liberty holds a state table.
def liberty_models(files, cache_folder):
    stamp = hashlib.sha256("\n".join(files).encode()).hexdigest()[:16]
    target = os.path.join(cache_folder, "models_%s.v" % stamp)
    if os.path.exists(target):
        return target
    os.makedirs(cache_folder, exist_ok=True)
    temporary = "%s.%d.tmp" % (target, os.getpid())
    script = "".join("read_liberty -ignore_miss_func %s\n" % path for path in files)
    script += "write_verilog -noattr %s\n" % temporary
    script_path = "%s.%d.ys" % (target, os.getpid())
    with open(script_path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True)
    if result.returncode != 0:
        raise LibraryError("yosys could not write the cell models:\n" + (result.stderr or result.stdout)[-2000:])
    os.replace(temporary, target)
    os.remove(script_path)
    return target


def split_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+\\?([\w$]+)\s*\(.*?^endmodule\b", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


# The latch is open while the clock is low, so an enable settles before the
# rising edge it gates.
CLOCK_GATE = """module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""


def clock_gate_model(name):
    return CLOCK_GATE.format(name=name)


def empty_model(name):
    return "module %s ();\nendmodule\n" % name
