#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : partition port budgets and flat slack as RST
# ============================================================================
import argparse
import fnmatch
import os
import re
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PARTITIONS = {
    "grd_lane":   ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
    "grd_kernel": ["u_kernel"],
}
MODES = ["func", "shift"]
INTERFACES = ["kbc_west_", "kbc_east_", "kbc_south_", "iss_", "kbc_", "drn_", "bld_", "tbl_", "scan_"]
PORT_OPTIONS = {"create_clock", "set_input_delay", "set_output_delay", "set_false_path", "set_case_analysis",
                "set_driving_cell", "set_load", "set_input_transition"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out"}


class BudgetError(Exception):
    pass


def shown_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    return absolute


def interface(name):
    for prefix in INTERFACES:
        if name.startswith(prefix):
            return prefix[:-1]
    return re.sub(r"\[\d+\]$", "", name)


# ============================================================================
# Inputs
# ============================================================================
def read_lef_ports(path, level):
    if not os.path.isfile(path):
        raise BudgetError("missing abstract " + path)
    ports, current, in_macro = {}, None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == level
            elif in_macro and words[0] == "PIN":
                current = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif in_macro and current and words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif in_macro and current and words[0] == "USE":
                current["use"] = words[1]
            elif in_macro and current and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                if current["use"] not in ("POWER", "GROUND"):
                    if current["direction"] not in DIRECTIONS:
                        raise BudgetError("pin %s of %s has direction %s" % (
                            current["name"], path, current["direction"]))
                    ports[current["name"]] = DIRECTIONS[current["direction"]]
                current = None
    if not ports:
        raise BudgetError("no signal pins of %s in %s" % (level, path))
    return ports


def sdc_commands(path):
    if not os.path.isfile(path):
        raise BudgetError("missing constraints " + path)
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def names_in(text, kind="ports"):
    return re.findall(r"\[get_%s \{([^}]*)\}\]" % kind, text)


def read_constraints(path, ports):
    clocks, treatment = {}, {name: {} for name in ports}
    for command in sdc_commands(path):
        verb = command.split()[0]
        if verb == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", command)
            if not match:
                raise BudgetError("%s: unparsed line: %s" % (path, command))
            clocks[match.group(1)] = float(match.group(2))
            for name in names_in(command):
                treatment[name]["clock"] = match.group(1)
        elif verb in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) (.*)$", command)
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command)
            names = names_in(command)
            if not match or not clock or len(names) != 1:
                raise BudgetError("%s: unparsed line: %s" % (path, command))
            if "-clock_fall" in command:
                raise BudgetError("%s: delay from a falling clock edge: %s" % (path, command))
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
            reference = reference.group(1) if reference else None
            sides = [side for side in ("min", "max") if "-" + side in command.split()] or ["min", "max"]
            record = treatment[names[0]].setdefault(match.group(1), {"clock": clock.group(1), "reference": reference})
            if record["clock"] != clock.group(1) or record["reference"] != reference:
                raise BudgetError("%s: %s has delays on two clocks or reference pins" % (path, names[0]))
            value = float(match.group(2))
            for side in sides:
                pick = max if side == "max" else min
                record[side] = pick(value, record.get(side, value))
        elif verb == "set_false_path":
            checks = [check for check in ("setup", "hold") if "-" + check in command.split()] or ["setup", "hold"]
            segments = re.split(r"\s-(from|to|through)\s", command)
            for keyword, segment in zip(segments[1::2], segments[2::2]):
                for name in names_in(segment):
                    if name in treatment:
                        for check in checks:
                            treatment[name].setdefault("false", set()).add((keyword, check))
        elif verb == "set_case_analysis":
            match = re.match(r"set_case_analysis (\S+) ", command)
            for name in names_in(command):
                treatment[name]["case"] = match.group(1)
        elif "get_ports" in command and verb not in PORT_OPTIONS:
            raise BudgetError("%s: port constraint the budget does not read: %s" % (path, command))
    unknown = [name for name in names_in("\n".join(sdc_commands(path))) if name not in treatment]
    if unknown:
        raise BudgetError("%s names ports the abstract lacks: %s" % (path, " ".join(sorted(set(unknown))[:5])))
    return clocks, treatment


def read_bounds(level, mode):
    path = os.path.join(ROOT, "signoff", level + ".toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = [entry for entry in config.get("timing", {}).get("port", [])
               if mode in entry.get("modes", MODES) and ("input_ns" in entry or "output_ns" in entry)]
    if not entries:
        raise BudgetError("%s has no port budget for mode %s" % (path, mode))
    return entries


def read_period(level, mode, clock):
    path = os.path.join(ROOT, "signoff", level + ".limits.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("timing", {}).get("clock", []):
        if clock in entry.get("name", []) and mode in entry.get("modes", MODES):
            return entry["period_ns"] * 1000.0
    raise BudgetError("%s gives no period of %s in %s" % (path, clock, mode))


def read_flat(directory, mode):
    found = {}
    for name in sorted(os.listdir(directory)) if os.path.isdir(directory) else []:
        match = re.match(r"%s_(\w+)\.figures$" % mode, name)
        if not match:
            continue
        figures, setting = {}, {}
        with open(os.path.join(directory, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
        report = os.path.join(directory, name[:-len(".figures")] + ".rpt")
        if not os.path.isfile(report):
            raise BudgetError("missing flat timing report " + report)
        with open(report) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] in ("parasitics", "clocks") and words[0] not in setting:
                    setting[words[0]] = words[1].rstrip(":")
        if set(setting) != {"parasitics", "clocks"}:
            raise BudgetError("%s names no parasitics or clocks" % report)
        found[match.group(1)] = (figures, "%s parasitics and %s clocks" % (setting["parasitics"], setting["clocks"]))
    if not found:
        raise BudgetError("no flat timing figures of mode %s in %s" % (mode, directory))
    return found


def read_insertion(path):
    if not os.path.isfile(path):
        raise BudgetError("missing timing model " + path)
    found, pin, side, values = {}, None, None, []
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin, side = match.group(1), None
                continue
            match = re.search(r"timing_type : (min|max)_clock_tree_path;", line)
            if match:
                side, values = match.group(1), []
                continue
            match = re.search(r'values\("(-?[\d.]+)"\)', line)
            if match and side:
                values.append(float(match.group(1)))
                if len(values) == 2:
                    pick = max if side == "max" else min
                    found.setdefault(pin, {})[side] = pick(values)
                    side = None
    if not found:
        raise BudgetError("%s has no clock tree path arcs" % path)
    for pin, sides in found.items():
        if set(sides) != {"min", "max"}:
            raise BudgetError("%s: clock pin %s lacks a min or max clock tree path" % (path, pin))
    return found


# ============================================================================
# Tables
# ============================================================================
def compress(names):
    buses, singles = {}, []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    shown = []
    for name in sorted(set(singles) | set(buses)):
        if name in buses:
            indices = sorted(buses[name])
            if indices == list(range(indices[0], indices[-1] + 1)):
                shown.append("%s[%d:%d]" % (name, indices[-1], indices[0]))
            else:
                shown.extend("%s[%d]" % (name, index) for index in indices)
        else:
            shown.append(name)
    return ", ".join(shown)


def applied(record, direction):
    if "clock" in record and direction == "in":
        return ("clock",)
    if "case" in record:
        return ("case", record["case"])
    keyword = "from" if direction == "in" else "to"
    false = {check for side, check in record.get("false", set()) if side == keyword}
    delay = record.get("input" if direction == "in" else "output")
    if false == {"setup", "hold"}:
        return ("false",)
    if not delay or "max" not in delay or "min" not in delay:
        return ("none",)
    return ("delay", delay["clock"], delay["max"], delay["min"], tuple(sorted(false)), delay["reference"] or "")


def check_bounds(level, mode, ports, treatment, entries):
    for name, direction in ports.items():
        state = applied(treatment[name], direction)
        if state[0] != "delay":
            continue
        key = "input_ns" if direction == "in" else "output_ns"
        for entry in entries:
            if key in entry and any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
                low, high = (value * 1000.0 for value in entry[key])
                if state[3] > low + 1e-6 or state[2] < high - 1e-6:
                    raise BudgetError("%s %s: %s has %.1f / %.1f ps against the sign-off bound of at most %.1f "
                                      "and at least %.1f ps" % (level, mode, name, state[3], state[2], low, high))
                break


def flat_cell(flat, level, group, direction, check):
    worst = None
    for corner, (figures, parasitics) in sorted(flat.items()):
        for instance in PARTITIONS[level]:
            key = "interface_%s_%s_%s_%s" % (check, instance, group, direction)
            if key not in figures:
                raise BudgetError("flat figures of %s hold no %s" % (corner, key))
            value = figures[key]
            if value == "none":
                continue
            try:
                number = float(value)
            except ValueError:
                raise BudgetError("unparsed flat figure %s '%s'" % (key, value))
            if worst is None or number < worst[0]:
                worst = (number, instance, corner)
    if worst is None:
        return "no path"
    if len(PARTITIONS[level]) > 1:
        return "%.1f (%s, %s)" % worst
    return "%.1f (%s)" % (worst[0], worst[2])


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def budget_rows(level, mode, ports, treatment, period, flat, references):
    groups = {}
    for name, direction in ports.items():
        state = applied(treatment[name], direction)
        groups.setdefault((interface(name), direction, state), []).append(name)
    order = {prefix[:-1]: index for index, prefix in enumerate(INTERFACES)}
    rows = []
    for (group, direction, state), names in sorted(
            groups.items(), key=lambda item: (order.get(item[0][0], -1), item[0][0], item[0][1], str(item[0][2]))):
        if state[0] == "delay":
            outside_max, outside_min = "%.0f" % state[2], "%.0f" % state[3]
            inside = "%.0f" % (period - state[2])
            if state[4]:
                inside += " (no %s check)" % " or ".join(state[4])
        else:
            label = {"clock": "clock", "case": "case %s" % state[-1], "false": "false path",
                     "none": "none"}[state[0]]
            outside_max, outside_min, inside = label, "", ""
        reference = ""
        if state[0] == "delay":
            if state[5] not in references:
                references.append(state[5])
            reference = "R%d" % (references.index(state[5]) + 1)
        row = [group, direction, compress(names), reference, outside_max, outside_min, inside]
        if flat is not None:
            if state[0] == "delay":
                row += [flat_cell(flat, level, group, direction, "setup"),
                        flat_cell(flat, level, group, direction, "hold")]
            else:
                row += ["", ""]
        rows.append(row)
    return rows


# ============================================================================
# Document
# ============================================================================
def wrap(text):
    return textwrap.wrap(text, 115) + [""]


def section(number, title, underline):
    heading = "%s %s" % (number, title)
    return [heading, underline * len(heading), ""]


def main():
    parser = argparse.ArgumentParser(description="Partition port budgets and flat slack as RST")
    parser.add_argument("--handoff", required=True, help="hand-off folder of one revision (build/handoff/REVISION)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--flat", help="output folder of scripts/flat_timing.sh")
    source.add_argument("--no-flat", action="store_true", help="leave the flat slack out, and say so")
    parser.add_argument("--levels", default="gyantse_grd grd_lane grd_kernel",
                        help="levels whose clock insertion is listed")
    parser.add_argument("--revision", help="revision named in the title (base or narrowed)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        title = "Gyantse-GRD partition port budgets"
        if args.revision:
            title += ", %s revision" % args.revision
        lines = [".. Generated by scripts/port_budgets.py from %s%s." % (
                     shown_path(args.handoff), "" if args.no_flat else " and " + shown_path(args.flat)),
                 ".. Do not edit: run the script again after the hand-off and the flat timing run.", "",
                 "=" * len(title), title, "=" * len(title), ""]
        lines += wrap(
            "Every partition port is registered on both sides of the boundary, except ``iss_hold``, and each "
            "port's delay outside the partition is set in its constraints against the mean clock arrival at the "
            "partition's registers. The tables give the delays as OpenSTA applies them, read back from the "
            "hand-off constraints of each mode, and the part of the period left inside the partition. Ports are "
            "grouped by their interface prefix. Times are in ps.")
        if args.no_flat:
            lines += wrap("This issue of the document carries no flat slack: it was generated without a flat "
                          "timing run.")
        else:
            lines += wrap(
                "The flat slack is the worst slack of any path through the group's pins in the assembled design, "
                "over every instance of the partition and every corner of the flat run, with the instance and "
                "corner where it occurs. A group whose paths are all removed by false paths reads no path.")

        number = 0
        for level in PARTITIONS:
            number += 1
            lef = os.path.join(args.handoff, level, level + ".lef")
            ports = read_lef_ports(lef, level)
            lines += section(number, "``%s``" % level, "=")
            sub = 0
            for mode in MODES:
                sub += 1
                sdc = os.path.join(args.handoff, level, "%s_%s.sdc" % (level, mode))
                clocks, treatment = read_constraints(sdc, ports)
                if len(clocks) != 1:
                    raise BudgetError("%s defines clocks %s; the budget expects one" % (sdc, sorted(clocks)))
                clock, period = next(iter(clocks.items()))
                expected = read_period(level, mode, clock)
                if abs(expected - period) > 0.5:
                    raise BudgetError("%s: %s period %.1f against %.1f ps in the sign-off limits" % (
                        sdc, clock, period, expected))
                entries = read_bounds(level, mode)
                check_bounds(level, mode, ports, treatment, entries)
                flat = None if args.no_flat else read_flat(args.flat, mode)

                lines += section("%d.%d" % (number, sub), "Mode ``%s``" % mode, "-")
                text = ("In ``%s`` the clock ``%s`` has a period of %.0f ps. Port delays count from the clock pin "
                        "of the register named under the table, which is nearest the clock's mean arrival at every "
                        "corner when the constraints are read. " % (mode, clock, period))
                if flat is not None:
                    corners = sorted(flat)
                    kinds = sorted({setting for _, setting in flat.values()})
                    text += ("The flat slack comes from the %s corner%s, with %s. " % (
                        " and ".join(corners), "s" if len(corners) > 1 else "", "; ".join(kinds)))
                text += "The table gives each group of ports."
                lines += wrap(text)
                header = ["Interface", "Dir", "Ports", "Ref", "Outside max", "Outside min", "Inside"]
                if flat is not None:
                    header += ["Flat setup slack", "Flat hold slack"]
                references = []
                lines += rst_table(header, budget_rows(level, mode, ports, treatment, period, flat, references))
                lines.append("")
                for index, pin in enumerate(references):
                    lines += wrap("R%d: %s." % (index + 1, "``%s``" % pin if pin else "the ideal clock edge"))

                lines += wrap("The sign-off configuration bounds the delays of this mode as listed below: the "
                              "minimum delay must be at most the first value and the maximum at least the second.")
                rows = []
                for entry in entries:
                    bound = lambda key: ("%.0f / %.0f" % tuple(value * 1000.0 for value in entry[key])
                                         if key in entry else "")
                    rows.append([", ".join(entry["name"]), bound("input_ns"), bound("output_ns")])
                lines += rst_table(["Ports", "Input min / max", "Output min / max"], rows)
                lines.append("")

        number += 1
        lines += section(number, "Clock insertion at the pins", "=")
        lines += wrap(
            "The timing model of each level gives the delay from each clock pin to the level's registers as its "
            "minimum and maximum clock tree path, the worst of rise and fall. A chip or top-level clock tree "
            "balances the pin against its own registers with these figures. The table lists them for each "
            "corner of the hand-off.")
        rows = []
        for level in args.levels.split():
            for corner in ("WC", "TC", "BC"):
                insertion = read_insertion(os.path.join(args.handoff, level, "%s_%s.lib" % (level, corner)))
                for pin in sorted(insertion):
                    rows.append(["``%s``" % level, "``%s``" % pin, corner, "%.1f" % insertion[pin]["min"],
                                 "%.1f" % insertion[pin]["max"]])
        lines += rst_table(["Level", "Pin", "Corner", "Min", "Max"], rows)
        lines.append("")

        with open(args.out, "w") as handle:
            handle.write("\n".join(lines))
    except (BudgetError, OSError, tomllib.TOMLDecodeError) as error:
        print("BUDGETS FAIL %s" % error)
        return 1
    print("BUDGETS DONE %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
