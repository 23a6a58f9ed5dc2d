#!/usr/bin/env python3
# =============================================================================
# hold_eco.py : hold ECO of a routed block, threshold swaps first
# =============================================================================

import argparse
import concurrent.futures
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).with_name("hold_eco.tcl")
CORNERS = {"slow": ("SS", "slow"), "fast": ("FF", "fast")}

# Slower and faster flavour of each threshold, by the master's suffix
SLOWER = {"SL": "L", "L": "R"}
FASTER = {"R": "L", "L": "SL"}
FLAVOUR = re.compile(r"^(?P<stem>.+_ASAP7_75t_)(?P<flavour>SL|L|R)$")
# A delay cell with no faster flavour in the libraries may take the next
# smaller delay cell of its flavour (--resize-delay): a narrower outline, so
# it moves and its nets are routed again with the delay cells' route.
SMALLER_DELAY = re.compile(r"^HB(?P<size>[2-4])xp67_ASAP7_75t_(?P<flavour>SL|L|R)$")

# Share of a cell's fast-corner delay won by one step of threshold, a low
# figure from the kit's buffers so that a round rather does too little.
STEP_GAIN = 0.15


class EcoError(Exception):
    pass


def log(message):
    print(f"hold_eco: {message}", flush=True)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_modes(config, root):
    data = tomllib.loads(config.read_text())
    modes = []
    for entry in data.get("mode", []):
        name, files = entry.get("name"), entry.get("sdc")
        if not name or not files:
            raise EcoError(f"{config}: every [[mode]] needs a name and its sdc files")
        paths = [(root / file).resolve() for file in files]
        for path in paths:
            if not path.is_file():
                raise EcoError(f"mode {name}: missing {path}")
        corners = entry.get("corners") or ["SS", "FF"]
        modes.append({"name": name, "sdc": paths, "vars": entry.get("vars", {}),
                      "corners": [corner for corner in corners if corner in ("SS", "FF")]})
    if not modes:
        raise EcoError(f"{config} has no [[mode]]")
    return modes


# An ICG held open by ENA or SE passes no rising edge in the timer, which
# would leave the registers behind it untimed in shift mode. The copy drops
# the condition of the falling-only arc, so the default arc stays enabled.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def timer_libraries(files, folder):
    result = []
    for file in files:
        path = Path(file)
        if not path.is_file():
            raise EcoError(f"missing library {path}")
        if path.suffix == ".lib" and "ICGx" in path.read_text(errors="replace"):
            text, count = ICG_CONDITION.subn(r"\1", path.read_text(errors="replace"))
            if count:
                folder.mkdir(parents=True, exist_ok=True)
                path = folder / path.name
                path.write_text(text)
        result.append(str(path))
    return result


# Cell names of Liberty files, plain or gzipped
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)


def liberty_cells(files):
    names = set()
    for file in files:
        opener = gzip.open if str(file).endswith(".gz") else open
        with opener(file, "rt", errors="replace") as stream:
            names.update(LIBERTY_CELL.findall(stream.read()))
    if not names:
        raise EcoError("no cells in the libraries")
    return names


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def openroad(step, log_file, variables, timeout):
    environment = dict(os.environ, ECO_STEP=step, ECO_LOG=str(log_file),
                       **{key: str(value) for key, value in variables.items()})
    with open(log_file, "w") as stream:
        try:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(SCRIPT)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise EcoError(f"{step} timed out after {timeout} s, log {log_file}")
    text = Path(log_file).read_text(errors="replace")
    failure = re.search(r"^ECO FAIL .*$", text, re.M)
    if status != 0 or failure or f"ECO {step.upper()}" not in text:
        reason = failure.group(0) if failure else f"status {status}"
        errors = re.findall(r"^\[ERROR.*$|^Error.*$", text, re.M)[:3]
        raise EcoError(f"{step}: {reason} {' '.join(errors)} (log {log_file})")
    return text


def parse_view(file):
    view = {"endpoints": {}, "late": {}, "accept": [], "reject": [], "missing": []}
    lines = Path(file).read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise EcoError(f"{file} is incomplete")
    for line in lines:
        try:
            fields = line.split("\t")
            kind = fields[0]
            if kind in ("SETUP", "HOLD"):
                view[kind.lower()] = None if fields[1] == "none" else float(fields[1])
            elif kind == "ENDPOINT":
                view["endpoints"][fields[1]] = {"slack": float(fields[2]), "start": fields[3], "cells": [],
                                                "port": fields[4] == "1"}
            elif kind in ("CELL", "LATE_CELL"):
                table = view["endpoints"] if kind == "CELL" else view["late"]
                table[fields[1]]["cells"].append(
                    {"inst": fields[2], "master": fields[3], "delay": float(fields[4]), "clock": fields[5] == "1",
                     "clocked": fields[6] == "1"})
            elif kind == "LATE":
                view["late"][fields[1]] = {"slack": float(fields[2]), "start": fields[3], "cells": [],
                                           "port": fields[4] == "1"}
            elif kind == "CENSUS":
                view["census"] = (int(fields[1]), int(fields[2]))
            elif kind == "COUNT":
                view["misses"], view["under"] = int(fields[1]), int(fields[2])
            elif kind == "ACCEPT":
                view["accept"].append((fields[1], fields[2]))
            elif kind == "REJECT":
                view["reject"].append((fields[1], fields[2]))
                if fields[3] == "missing":
                    view["missing"].append((fields[1], fields[2]))
            elif kind not in ("VIEW", "ANNOTATION", "END"):
                raise EcoError(f"{file}: unparsed line {line!r}")
        except (IndexError, KeyError, ValueError):
            raise EcoError(f"{file}: unparsed line {line!r}")
    for key in ("setup", "hold", "misses"):
        if key not in view:
            raise EcoError(f"{file} has no {key}")
    return view


# A change of delay cell size from the master that an instance has
def is_resize(before, master):
    first, second = SMALLER_DELAY.match(before), re.match(r"^HB(\d)xp67_", master)
    return bool(first and second and first["size"] != second.group(1))


class Eco:
    def __init__(self, args):
        self.args = args
        self.work = Path(args.work).resolve()
        self.work.mkdir(parents=True, exist_ok=True)
        self.modes = read_modes(Path(args.config), Path(args.root).resolve())
        platform = Path(args.platform)
        self.set_rc = platform / "setRC.tcl"
        self.rcx_rules = platform / "rcx_patterns.rules"
        self.libraries = {}
        for role, files in (("slow", args.libs_slow), ("fast", args.libs_fast)):
            if not files.split():
                raise EcoError(f"no {role} libraries given")
            listing = self.work / f"libraries_{role}.txt"
            listing.write_text("\n".join(timer_libraries(files.split(), self.work / "liberty" / role)) + "\n")
            self.libraries[role] = listing
        # Masters that a swap can take: in every library set
        self.available = liberty_cells(args.libs_slow.split()) & liberty_cells(args.libs_fast.split())
        for layers in (args.signal_layers, args.clock_layers):
            if not re.fullmatch(r"M\d+-M\d+", layers):
                raise EcoError(f"layer range {layers!r} is not of the form M2-M6")
        if args.estimate:
            if args.spef:
                raise EcoError("--estimate and --spef exclude each other")
            if not Path(args.estimate).is_file():
                raise EcoError(f"missing wire RC file {args.estimate}")
            args.insert = False
        self.delay_cells = 0
        self.moved = {}
        self.resized = {}
        self.routed = False
        self.census = None
        self.views = [(mode, role) for mode in self.modes for role in ("slow", "fast")
                      if CORNERS[role][0] in mode["corners"]]

    def extract(self, odb, name):
        if self.args.estimate:
            return None
        spef = self.work / f"{name}.spef"
        openroad("extract", self.work / f"{name}_extract.log",
                 {"ECO_ODB": odb, "ECO_SPEF": spef, "ECO_SET_RC": self.set_rc, "ECO_RCX_RULES": self.rcx_rules},
                 self.args.timeout)
        return spef

    def time_view(self, odb, spef, mode, role, name, trial=None, direction="slower"):
        corner, corner_role = CORNERS[role]
        stem = self.work / f"{name}_{mode['name']}_{corner}"
        variables = {"ECO_ODB": odb, "ECO_LIBS": self.libraries[role],
                     "ECO_SDC": " ".join(str(path) for path in mode["sdc"]), "ECO_MODE": mode["name"],
                     "ECO_CORNER": corner, "ECO_ROLE": corner_role, "ECO_MARGIN": max(self.args.margin, self.args.port_margin),
                     "ECO_REPORT": f"{stem}.txt", "ECO_SETUP_FLOOR": self.args.setup_margin}
        if spef:
            variables["ECO_SPEF"] = spef
        else:
            # The wire RC files of the flow find setRC.tcl through PLATFORM_DIR.
            variables["ECO_ESTIMATE"] = Path(self.args.estimate).resolve()
            variables["PLATFORM_DIR"] = Path(self.args.platform).resolve()
        if self.args.setup:
            variables.update({"ECO_SETUP_TARGET": self.args.setup_margin, "ECO_WINDOW": 1, "ECO_CENSUS": 1,
                              "ECO_HOLD_MARGIN": self.args.margin, "ECO_PORT_MARGIN": self.args.port_margin,
                              "ECO_DIRECTION": direction, "ECO_SETUP_BOUND": self.args.setup_bound})
        for key, value in mode["vars"].items():
            variables[key] = " ".join(map(str, value)) if isinstance(value, list) else value
        variables["ECO_VARS"] = " ".join(mode["vars"])
        if trial:
            Path(f"{stem}_try.txt").write_text("".join(f"{inst}\t{master}\n" for inst, master in trial))
            variables["ECO_TRY"] = f"{stem}_try.txt"
        openroad("time", f"{stem}.log", variables, self.args.timeout)
        return parse_view(f"{stem}.txt")

    def run_parallel(self, jobs):
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.args.jobs) as pool:
            futures = [pool.submit(*job) for job in jobs]
            return [future.result() for future in futures]

    def time_all(self, odb, spef, name):
        results = self.run_parallel([(self.time_view, odb, spef, mode, role, name) for mode, role in self.views])
        return {(mode["name"], CORNERS[role][0]): result for (mode, role), result in zip(self.views, results)}

    # -------------------------------------------------------------------------
    # Proposals
    # -------------------------------------------------------------------------
    def proposals(self, timing, masters, rejected):
        worst = {}
        for view in timing.values():
            for endpoint, entry in view["endpoints"].items():
                if entry["slack"] < self.margin_of(entry) and (endpoint not in worst or entry["slack"] < worst[endpoint]["slack"]):
                    worst[endpoint] = entry
        chosen = {}
        for endpoint, entry in sorted(worst.items(), key=lambda item: item[1]["slack"]):
            deficit = self.margin_of(entry) - entry["slack"]
            gained = 0.0
            # From the capture back to the launch: cells near the endpoint
            # carry fewer other paths.
            for cell in reversed(entry["cells"]):
                if gained >= deficit:
                    break
                if cell["clock"]:
                    continue
                if self.args.setup and (cell["clocked"] or self.moved.get(cell["inst"]) == "faster"):
                    continue
                master = masters.get(cell["inst"], cell["master"])
                match = FLAVOUR.match(master)
                if not match or match["flavour"] not in SLOWER or master.startswith("ICG"):
                    continue
                target = match["stem"] + SLOWER[match["flavour"]]
                if (cell["inst"], target) in rejected:
                    continue
                if cell["inst"] not in chosen:
                    chosen[cell["inst"]] = target
                gained += STEP_GAIN * max(cell["delay"], 1.0)
        return list(chosen.items())

    # Faster flavours on the setup paths under the target at the slow corner.
    # Cells with a pin on a clock net stay (but for the path's launch
    # register, with --launch-swaps), and SLVT stays under its share.
    def setup_proposals(self, timing, masters, rejected):
        worst = {}
        for view in timing.values():
            for endpoint, entry in view["late"].items():
                if endpoint not in worst or entry["slack"] < worst[endpoint]["slack"]:
                    worst[endpoint] = entry
        slvt_room = self.slvt_room(masters)
        chosen = {}
        for endpoint, entry in sorted(worst.items(), key=lambda item: item[1]["slack"]):
            deficit = self.args.setup_margin - entry["slack"]
            gained = 0.0
            # With --launch-swaps the launch register (the first cell after
            # the clock path) may take a faster flavour too: its
            # clock-to-output is on the path, and the trial times every path
            # that it launches at each corner.
            launch = next((cell["inst"] for cell in entry["cells"] if not cell["clock"]), None) \
                if self.args.launch_swaps else None
            for cell in reversed(entry["cells"]):
                if gained >= deficit:
                    break
                if cell["clock"] or self.moved.get(cell["inst"]) == "slower":
                    continue
                if cell["clocked"] and cell["inst"] != launch:
                    continue
                master = masters.get(cell["inst"], cell["master"])
                match = FLAVOUR.match(master)
                if not match or match["flavour"] not in FASTER or master.startswith("ICG"):
                    continue
                target = match["stem"] + FASTER[match["flavour"]]
                # A flavour that the libraries lack counts as refused.
                if target not in self.available or (cell["inst"], target) in rejected:
                    smaller = SMALLER_DELAY.match(master)
                    if not (self.args.resize_delay and self.args.insert and not self.routed and smaller):
                        continue
                    # The faster flavour was refused: the next smaller delay
                    # cell, before the incremental route only.
                    target = f"HB{int(smaller['size']) - 1}xp67_ASAP7_75t_{smaller['flavour']}"
                    if target not in self.available or (cell["inst"], target) in rejected:
                        continue
                if cell["inst"] not in chosen:
                    if target.endswith("_SL"):
                        if slvt_room < 1:
                            continue
                        slvt_room -= 1
                    chosen[cell["inst"]] = target
                gained += STEP_GAIN * max(cell["delay"], 1.0)
        return list(chosen.items())

    def slvt_count(self, masters):
        total, slvt = self.census
        for inst, master in masters.items():
            slvt += master.endswith("_SL") - self.original[inst].endswith("_SL")
        return total, slvt

    def slvt_room(self, masters):
        total, slvt = self.slvt_count(masters)
        return math.floor(self.args.slvt_limit / 100.0 * total) - slvt

    # -------------------------------------------------------------------------
    # Rounds
    # -------------------------------------------------------------------------
    def run(self):
        started = time.time()
        source = Path(self.args.input).resolve()
        if self.args.spef:
            spef = Path(self.args.spef).resolve()
        elif self.args.estimate:
            spef = None
        else:
            log(f"extracting {source.name}")
            spef = self.extract(source, "input")
        before = self.time_all(source, spef, "before")
        self.summary("before", before)
        if self.args.setup:
            censuses = {view["census"] for view in before.values() if "census" in view}
            if len(censuses) != 1:
                raise EcoError(f"cell census missing or inconsistent across the views: {sorted(censuses)}")
            self.census = censuses.pop()
            self.original = {}

        current, timing = source, before
        masters, rejected, swaps, inserted = {}, set(), [], []
        while True:
            if self.args.setup:
                current, timing = self.swap_rounds(current, spef, timing, masters, rejected, swaps,
                                                   2 if inserted else 1, "faster")
            current, timing = self.swap_rounds(current, spef, timing, masters, rejected, swaps, 2 if self.routed else 1)
            if self.routed or not self.args.insert or not (self.left(timing) or self.resized):
                break
            inserted = self.under_margin(timing)
            log(f"{len(inserted)} endpoints left after swaps, {len(self.resized)} delay cells resized: "
                f"delay cells with an incremental route")
            current = self.insert(current, timing, inserted)
            self.routed = True
            spef = self.extract(current, "inserted")
            timing = self.time_all(current, spef, "inserted")
            self.summary("after delay cells", timing)

        output = Path(self.args.output)
        if swaps or inserted:
            shutil.copyfile(current, output)
        elif output.resolve() != source:
            shutil.copyfile(source, output)
        self.write_report(before, timing, swaps, inserted, time.time() - started)
        return self.verdict(timing)

    # Masters of the instances on the reported paths, as the input has them
    def masters_of(self, timing):
        result = {}
        for view in timing.values():
            for table in (view["endpoints"], view["late"]):
                for entry in table.values():
                    for cell in entry["cells"]:
                        result.setdefault(cell["inst"], cell["master"])
        return result

    def swap_rounds(self, current, spef, timing, masters, rejected, swaps, stage, direction="slower"):
        for number in range(1, self.args.rounds + 1):
            if direction == "slower":
                if not self.left(timing):
                    break
                proposed = self.proposals(timing, masters, rejected)
                name = f"pass{stage}_round{number}"
                trial_views = [(mode, role) for mode, role in self.views if role == "slow"]
            else:
                if not self.late(timing):
                    break
                proposed = self.setup_proposals(timing, masters, rejected)
                name = f"pass{stage}_setup{number}"
                trial_views = self.views
            if not proposed:
                break
            trials = self.run_parallel([(self.time_view, current, spef, mode, role, f"{name}_try", proposed, direction)
                                        for mode, role in trial_views])
            accepted = set(proposed)
            for trial in trials:
                accepted &= set(trial["accept"])
                # With --setup-retry a faster swap that a trial refused comes
                # up again in the next round (the trial takes the swaps in
                # turn, so one refused for a neighbour that a later swap of
                # the round mended may pass then); a missing master never.
                if direction == "faster" and self.args.setup_retry:
                    rejected |= set(trial["missing"])
                else:
                    rejected |= set(trial["reject"])
            accepted = [swap for swap in proposed if swap in accepted]
            log(f"{name}: {len(proposed)} swaps proposed, {len(accepted)} kept")
            if not accepted:
                break
            # The masters as the timing read them, that is as the database has them
            known = self.masters_of(timing)
            resizes = {inst for inst, master in accepted if is_resize(known.get(inst, ""), master)}
            swap_file = self.work / f"{name}_swaps.txt"
            swap_file.write_text("".join(f"{inst}\t{master}\t{'resize' if inst in resizes else 'swap'}\n"
                                         for inst, master in accepted))
            for inst, master in accepted:
                if inst in resizes:
                    self.resized[inst] = master
            output = self.work / f"{name}.odb"
            openroad("apply", self.work / f"{name}_apply.log",
                     {"ECO_ODB": current, "ECO_SWAPS": swap_file, "ECO_OUTPUT": output}, self.args.timeout)
            for inst, master in accepted:
                masters[inst] = master
                if self.args.setup:
                    self.original.setdefault(inst, known[inst])
                    self.moved[inst] = direction
            swaps += accepted
            current = output
            timing = self.time_all(current, spef, name)
            self.summary(name, timing)
        return current, timing

    def late(self, timing):
        return any(view["late"] for view in timing.values())

    # Port registers are timed at the top with the real paths in place of
    # the budget's zero hold delay, so flat timing adds nothing there.
    def margin_of(self, entry):
        return self.args.port_margin if entry["port"] else self.args.margin

    def left_in(self, view):
        return sum(entry["slack"] < self.margin_of(entry) for entry in view["endpoints"].values())

    def under_margin(self, timing):
        return sorted({endpoint for view in timing.values() for endpoint, entry in view["endpoints"].items()
                       if entry["slack"] < self.margin_of(entry)})

    def insert(self, current, timing, pins):
        deficits = {}
        for view in timing.values():
            for endpoint, entry in view["endpoints"].items():
                deficits[endpoint] = max(deficits.get(endpoint, 0.0), self.margin_of(entry) - entry["slack"])
        counts = {pin: max(1, math.ceil(deficits[pin] / self.args.delay_cell_ps)) for pin in pins}
        pin_file = self.work / "insert_pins.txt"
        pin_file.write_text("".join(f"{pin}\t{counts[pin]}\n" for pin in pins))
        resize_file = self.work / "insert_resized.txt"
        resize_file.write_text("".join(f"{inst}\t{master}\n" for inst, master in sorted(self.resized.items())))
        self.delay_cells = sum(counts.values())
        output = self.work / "inserted.odb"
        text = openroad("insert", self.work / "insert.log",
                        {"ECO_ODB": current, "ECO_LIBS": self.libraries["slow"], "ECO_PINS": pin_file,
                         "ECO_RESIZED": resize_file,
                         "ECO_OUTPUT": output, "ECO_DELAY_CELL": self.args.delay_cell,
                         "ECO_SET_RC": self.set_rc, "ECO_ROUTE_REPORT": self.work / "insert_drc.rpt",
                         "ECO_SIGNAL_LAYERS": self.args.signal_layers, "ECO_CLOCK_LAYERS": self.args.clock_layers,
                         "ECO_THREADS": self.args.jobs}, self.args.route_timeout)
        violations = re.findall(r"Number of violations = (\d+)", text)
        if not violations or int(violations[-1]):
            raise EcoError(f"detailed route after the delay cells left {violations[-1] if violations else 'unknown'} "
                           f"violations (log {self.work / 'insert.log'})")
        return output

    def left(self, timing):
        return any(entry["slack"] < self.margin_of(entry) for view in timing.values() for entry in view["endpoints"].values())

    # -------------------------------------------------------------------------
    # Report and verdict
    # -------------------------------------------------------------------------
    def summary(self, label, timing):
        for (mode, corner), view in sorted(timing.items()):
            left = self.left_in(view)
            late = f", {len(view['late'])} late" if self.args.setup and corner == "SS" else ""
            log(f"{label:<18} {mode:<6} {corner}: setup {view['setup']} hold {view['hold']} ps, "
                f"{view['misses']} misses, {left} under margin{late}")

    def write_report(self, before, after, swaps, inserted, seconds):
        lines = [f"Hold ECO of {Path(self.args.input).name}: margin {self.args.margin} ps "
                 f"({self.args.port_margin} ps from input ports), "
                 f"setup floor {self.args.setup_margin} ps, {len(swaps)} swaps, {self.delay_cells} delay cells, "
                 f"{len(self.resized)} delay cells resized, {seconds:.0f} s", "",
                 "| mode  | corner | setup before | setup after | hold before | hold after | under margin before/after |",
                 "|-------|--------|-------------:|------------:|------------:|-----------:|--------------------------:|"]
        for key in sorted(before):
            first, last = before[key], after[key]
            lines.append(f"| {key[0]:<5} | {key[1]:<6} | {first['setup']!s:>12} | {last['setup']!s:>11} | "
                         f"{first['hold']!s:>11} | {last['hold']!s:>10} | {self.left_in(first):>12}/{self.left_in(last):<12} |")
        if self.args.setup:
            lines += self.setup_lines(before, after, swaps)
        lines += ["", "Swaps:"] + [f"  {inst} -> {master}" for inst, master in swaps]
        lines += ["", "Delay cells before:"] + [f"  {pin}" for pin in inserted]
        Path(self.args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(self.args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines[:len(before) + 4]))

    def setup_lines(self, before, after, swaps):
        total, slvt_before = self.census
        _, slvt_after = self.slvt_count(dict(swaps))
        faster = sum(self.moved.get(inst) == "faster" for inst, _ in swaps)
        lines = ["", f"Setup target {self.args.setup_margin} ps at SS, {faster} swaps to a faster and "
                 f"{len(swaps) - faster} to a slower flavour. SLVT cells {slvt_before} -> {slvt_after} of {total} "
                 f"({100.0 * slvt_before / total:.2f}% -> {100.0 * slvt_after / total:.2f}%, "
                 f"limit {self.args.slvt_limit}%).", "",
                 "| mode  | corner | late endpoints before | late endpoints after |",
                 "|-------|--------|----------------------:|---------------------:|"]
        for key in sorted(before):
            if key[1] == "SS":
                lines.append(f"| {key[0]:<5} | {key[1]:<6} | {len(before[key]['late']):>21} | "
                             f"{len(after[key]['late']):>20} |")
        return lines

    def verdict(self, timing):
        problems = []
        for (mode, corner), view in sorted(timing.items()):
            if view["hold"] is not None and view["hold"] < 0:
                problems.append(f"hold {view['hold']} ps in {mode} at {corner}")
            if view["setup"] is not None and view["setup"] < 0:
                problems.append(f"setup {view['setup']} ps in {mode} at {corner}")
        if problems:
            print("ECO FAIL " + "; ".join(problems))
            return 1
        under = sum(self.left_in(view) for view in timing.values())
        note = f", {under} endpoint views still under their margin" if under else ""
        print(f"ECO PASS hold and setup met in every mode and corner{note}")
        return 0


def main():
    parser = argparse.ArgumentParser(description="Hold ECO of a routed ASAP7 block")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[mode]] entries")
    parser.add_argument("--root", default=".", help="project root, to which the SDC paths are relative")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--spef", help="parasitics of the input, in place of a fresh extraction")
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, default=5.0, help="hold slack to reach, ps")
    parser.add_argument("--port-margin", type=float, default=0.0, help="hold slack to reach on paths from input ports, ps")
    parser.add_argument("--setup-margin", type=float, default=5.0, help="setup slack that swaps keep, ps")
    parser.add_argument("--setup", action="store_true",
                        help="also fix setup under --setup-margin with faster flavours, hold kept at its margin")
    parser.add_argument("--setup-bound", choices=("target", "local"), default="target",
                        help="how far a faster swap may take setup from an endpoint beside the cell: "
                             "'target', never below --setup-margin; 'local', never below the setup margin "
                             "and below max(0, the worst slack beside the cell before the swap)")
    parser.add_argument("--launch-swaps", action="store_true",
                        help="let a late path's launch register take a faster flavour")
    parser.add_argument("--setup-retry", action="store_true",
                        help="propose a faster swap that a trial refused again in the next round")
    parser.add_argument("--resize-delay", action="store_true",
                        help="let a late path's delay cell with no faster flavour take the next smaller delay cell "
                             "(rerouted with the delay cells)")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="share of SLVT cells that setup swaps keep, %%")
    parser.add_argument("--estimate", help="Tcl file of wire RC: time the placement estimate, for a database before routing")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-insert", dest="insert", action="store_false")
    parser.add_argument("--delay-cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--delay-cell-ps", type=float, default=10.0, help="hold won by one delay cell at the fast corner")
    parser.add_argument("--signal-layers", default="M2-M7")
    parser.add_argument("--clock-layers", default="M4-M7")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one timing session")
    parser.add_argument("--route-timeout", type=int, default=7200)
    args = parser.parse_args()
    try:
        return Eco(args).run()
    except EcoError as error:
        print(f"ECO FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
