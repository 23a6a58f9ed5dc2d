#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : scan chain trace and shift simulation of a netlist
# ============================================================================
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

# Helpers are imported from scripts/scan_shift without leaving bytecode in the tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))

import chains as chain_trace
import liberty
import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHAINS = {
    "grd_lane":    4,
    "grd_kernel":  4,
    "gyantse_grd": 24,
}
PARTITIONS = {
    "gyantse_grd": ["grd_lane", "grd_kernel"],
}
RESET_PORTS   = ("rst_n", "presetn")
MARGIN_CYCLES = 64
HALF_PERIOD   = 5


class CheckError(Exception):
    pass


def final_netlist(level, revision="base"):
    return os.path.join("build", level, "results", "asap7", level, revision, "6_final.v")


def default_netlists(level, revision="base"):
    return [final_netlist(name, revision) for name in [level] + PARTITIONS.get(level, [])]


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("%s not found" % command[0])
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (log: %s)" % (command[0], timeout, log_path))
    return result.returncode


def tail(path, lines=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


# ============================================================================
# Structure
# ============================================================================
def load(paths, level, flow_home, cache):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing netlist " + path)
    modules, texts = netlist.read_modules(paths)
    if level not in modules:
        raise CheckError("no module %s in %s" % (level, " ".join(paths)))
    design = netlist.Design(modules, level)

    used = {}
    for leaf in design.leaves:
        used.setdefault(leaf.cell, []).append(leaf)
    library, files = liberty.load_cells(flow_home, list(used), cache)

    # Hardened partitions must come with their own netlists
    missing = [cell for cell in used if cell in CHAINS]
    if missing:
        raise CheckError("no netlist defines %s; pass it with --netlist" % ", ".join(missing))
    return texts, design, library, files, used


def check_ports(design, expected):
    top = design.top
    problems = []
    for name, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        if top.directions.get(name) != direction:
            problems.append("port %s missing or not an %s" % (name, direction))
    for name in ("scan_in", "scan_out"):
        width = len(top.bits(name)) if name in top.directions else 0
        if width != expected:
            problems.append("%s has %d bits, %d chains expected" % (name, width, expected))
    return problems


# ============================================================================
# Simulation
# ============================================================================
def model_sources(used, library, files, work, cache):
    models = liberty.split_modules(liberty.liberty_models(files, cache))
    macro_models = {}
    for path in sorted(os.listdir(os.path.join(ROOT, "tb", "models"))):
        if path.endswith(".v"):
            macro_models[path[:-2]] = os.path.join(ROOT, "tb", "models", path)

    text = []
    sources = []
    for cell, leaves in sorted(used.items()):
        info = library.get(cell)
        if info and info["kind"] == "clock_gate":
            text.append(liberty.clock_gate_model(cell))
        elif cell in models:
            text.append(models[cell])
        elif not info and cell in macro_models:
            sources.append(macro_models[cell])
        elif all(not leaf.pins for leaf in leaves):
            text.append(liberty.empty_model(cell))
        else:
            raise CheckError("no simulation model for cell %s (%d instances)" % (cell, len(leaves)))
    cell_file = os.path.join(work, "cells.v")
    with open(cell_file, "w") as handle:
        handle.write("\n".join(text))
    return [cell_file] + sources


def write_bench(design, clocks, cycles, chain_count, work):
    top = design.top
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg              shift_clock = 1'b0;",
        "  reg  [%d:0] scan_data = '0;" % (chain_count - 1),
        "  wire [%d:0] scan_result;" % (chain_count - 1),
        "  reg  [%d:0] stimulus [0:%d];" % (chain_count - 1, cycles - 1),
        "  integer          log;",
        "  integer          cycle;",
        "",
    ]
    connections = []
    for name in top.ports:
        direction = top.directions.get(name)
        width = len(top.bits(name))
        if name == "scan_in":
            value = "scan_data"
        elif name == "scan_out":
            value = "scan_result"
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "shift_clock"
        elif name == "scan_en" or name in RESET_PORTS:
            value = "1'b1"
        else:
            value = "%d'b0" % width
        connections.append("    .%s(%s)" % (name, value))
    lines.append("  %s dut (" % top.name)
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        "    $readmemb(\"stimulus.mem\", stimulus);",
        "    log = $fopen(\"response.txt\", \"w\");",
        "    #(%d);" % (2 * HALF_PERIOD),
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      $fwrite(log, \"%b\\n\", scan_result);",
        "      scan_data = stimulus[cycle];",
        "      #(%d) shift_clock = 1'b1;" % HALF_PERIOD,
        "      #(%d) shift_clock = 1'b0;" % HALF_PERIOD,
        "      #(1);",
        "    end",
        "    $fwrite(log, \"done\\n\");",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def simulate(sources, simulator, threads, work):
    build = os.path.abspath(os.path.join(work, "sim"))
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    compile_log = os.path.join(work, "compile.log")
    run_log = os.path.join(work, "run.log")
    start = time.time()
    if simulator == "verilator":
        binary = os.path.join(build, "scan_shift_tb")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", build,
                   "-o", "scan_shift_tb", "-j", str(threads)] + sources
    else:
        binary = os.path.join(build, "scan_shift_tb.vvp")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources
    if run(command, compile_log, 3600) != 0 or not os.path.exists(binary):
        raise CheckError("%s build failed (log: %s)\n%s" % (simulator, compile_log, tail(compile_log)))
    built = time.time()
    command = [binary] if simulator == "verilator" else ["vvp", "-n", binary]
    with open(run_log, "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if status.returncode != 0:
        raise CheckError("simulator exit status %d (log: %s)\n%s" % (status.returncode, run_log, tail(run_log)))
    print("simulation: %s, build %.0f s, run %.0f s" % (simulator, built - start, time.time() - built))


def compare(stimulus, response, chain):
    text_in = "".join(word[chain] for word in stimulus)
    text_inverse = text_in.translate(str.maketrans("01", "10"))
    text_out = "".join(word[chain] for word in response)
    return text_in, text_inverse, text_out


def observed_delay(text_in, text_inverse, text_out, least):
    cycles = len(text_out)
    for delay in range(cycles - least + 1):
        if text_out[delay:] == text_in[:cycles - delay]:
            return delay, 0
        if text_out[delay:] == text_inverse[:cycles - delay]:
            return delay, 1
    return None


def stuck(text_out):
    if text_out and len(set(text_out)) == 1:
        return " (stuck at %s)" % text_out[0]
    return ""


# ============================================================================
# Broken copy
# ============================================================================
def break_chain(graph, traced, chain_index, texts, work):
    chain = traced[chain_index]
    if chain.error or not chain.flops:
        raise CheckError("chain %d cannot be broken: it does not trace" % chain_index)
    flop = chain.flops[len(chain.flops) // 2]
    module = flop.module
    instance = flop.instance
    text = texts[module.path]
    statement = text[instance.start:instance.end]
    edited, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(scan_break_low)", statement)
    if count != 1:
        raise CheckError("no SI connection found on " + flop.path)
    tie = "TIELOx1_ASAP7_75t_%s" % chain_trace.tie_flavor(flop.cell)
    insert = " wire scan_break_low;\n %s scan_break_tie (.L(scan_break_low));\n" % tie
    changed = text[:instance.start] + insert + edited + text[instance.end:]

    folder = os.path.join(work, "broken")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for number, (path, body) in enumerate(texts.items()):
        target = os.path.join(folder, "%d_%s" % (number, os.path.basename(path)))
        with open(target, "w") as handle:
            handle.write(changed if path == module.path else body)
        paths.append(target)
    print("break: SI of %s (flop %d of chain %d) tied low by %s" % (flop.path, len(chain.flops) // 2, chain_index, tie))
    return paths


# ============================================================================
# Check
# ============================================================================
def check(arguments, paths, work):
    level = arguments.level
    expected = CHAINS[level]
    cache = os.path.join(os.path.dirname(work), "cache")
    os.makedirs(work, exist_ok=True)

    # Structure
    start = time.time()
    texts, design, library, files, used = load(paths, level, arguments.flow_home, cache)
    graph = chain_trace.Graph(design, library)
    print("netlist: %s, %d leaf cells, %d files, read in %.0f s"
          % (level, len(design.leaves), len(paths), time.time() - start))
    for path in paths:
        print("  " + path)

    failures = check_ports(design, expected)
    width = min(len(design.top.bits("scan_in")), len(design.top.bits("scan_out"))) \
        if not failures else 0
    traced = [graph.trace(index) for index in range(width)]

    if arguments.break_chain is not None:
        if arguments.break_chain >= len(traced):
            raise CheckError("no chain %d to break" % arguments.break_chain)
        broken_paths = break_chain(graph, traced, arguments.break_chain, texts, work)
        arguments.break_chain = None
        return check(arguments, broken_paths, work + "_broken")

    counted, enable_faults = graph.enable_faults()
    tied, live = graph.off_chain(traced)
    for leaf, origin in enable_faults[:10]:
        failures.append("SE of %s %s comes from %s" % (leaf.cell, leaf.path, origin))
    if len(enable_faults) > 10:
        failures.append("%d more SE pins not on scan_en" % (len(enable_faults) - 10))
    for leaf, origin in live[:3]:
        failures.append("scan flop %s on no chain, SI from %s" % (leaf.path, origin))
    if len(live) > 3:
        failures.append("%d more scan flops on no chain with a driven SI" % (len(live) - 3))

    # Simulation
    traced_lengths = [chain.length for chain in traced if not chain.error]
    longest = max([chain.length for chain in traced] + [1])
    cycles = longest + max(MARGIN_CYCLES, arguments.margin)
    results = {}
    results_text = {}
    if traced:
        clocks = set(port for chain in traced for port in chain.clocks)
        clocks = {name for name in clocks if name in design.top.directions}
        clocks.update(name for name in ("clk", "pclk") if name in design.top.directions)
        sources = model_sources(used, library, files, work, cache)
        bench = write_bench(design, clocks, cycles, width, work)
        generator = random.Random(arguments.seed)
        stimulus = []
        for _ in range(cycles):
            stimulus.append("".join(generator.choice("01") for _ in range(width)))
        with open(os.path.join(work, "stimulus.mem"), "w") as handle:
            handle.write("\n".join(stimulus) + "\n")
        response_path = os.path.join(work, "response.txt")
        if os.path.exists(response_path):
            os.remove(response_path)
        simulate(sources + list(paths) + [bench], arguments.simulator, arguments.threads, work)

        with open(response_path) as handle:
            response = handle.read().split()
        if not response or response[-1] != "done" or len(response) != cycles + 1:
            raise CheckError("simulation ended early (%d of %d cycles logged)" % (max(len(response) - 1, 0), cycles))
        response = response[:-1]

        # Words are written most significant bit first
        stimulus_bits = [word[::-1] for word in stimulus]
        response_bits = [word[::-1] for word in response]
        for chain in traced:
            text_in, text_inverse, text_out = compare(stimulus_bits, response_bits, chain.index)
            found = observed_delay(text_in, text_inverse, text_out, MARGIN_CYCLES)
            results[chain.index] = found
            results_text[chain.index] = text_out[longest:]

    # Report
    print()
    print("%-6s %-10s %7s %5s %7s  %-6s  %-5s  %s" % ("chain", "block", "length", "inv", "parity", "clock", "shift", "note"))
    passed = 0
    for chain in traced:
        found = results.get(chain.index)
        expected_shift = (chain.length, chain.parity)
        if chain.error:
            verdict = "FAIL"
            note = chain.error
            if found:
                note += "; scan_out follows scan_in after %d cycles, %s" % (found[0], "inverted" if found[1] else "true")
            elif chain.index in results_text:
                note += stuck(results_text[chain.index])
        elif found == expected_shift:
            verdict = "PASS"
            note = ""
            passed += 1
        else:
            verdict = "FAIL"
            if found:
                note = "shift shows length %d, %s parity" % (found[0], "odd" if found[1] else "even")
            else:
                note = "scan_out does not follow scan_in" + stuck(results_text[chain.index])
        length = "-" if chain.error else str(chain.length)
        parity = "-" if chain.error else ("odd" if chain.parity else "even")
        clock = ",".join(sorted(chain.clocks)) or "-"
        blocks = sorted({flop.block or "own" for flop in chain.flops})
        block = ",".join(blocks) or "-"
        print("%-6d %-10s %7s %5d %7s  %-6s  %-5s  %s" % (chain.index, block, length, chain.inversions,
                                                         parity, clock, verdict, note))

    print()
    if traced_lengths:
        mean = sum(traced_lengths) / len(traced_lengths)
        spread = (max(traced_lengths) - min(traced_lengths)) / mean * 100 if mean else 0
        print("chain lengths: %s" % " ".join(str(length) for length in traced_lengths))
        print("  min %d, max %d, mean %.1f, spread %.1f %% of mean"
              % (min(traced_lengths), max(traced_lengths), mean, spread))
    on_chain = sum(chain.length for chain in traced)
    print("scan flops: %d on chains, %d off chains with SI tied, %d off chains with SI driven"
          % (on_chain, len(tied), len(live)))
    print("SE pins: %d scan flops and clock gates, %d not on scan_en" % (counted, len(enable_faults)))
    print("shift: %d cycles per chain, %d chains expected, %d passed" % (cycles, expected, passed))
    for failure in failures:
        print("FAIL " + failure)

    ok = not failures and passed == expected == len(traced)
    print("scan_shift %s: %s" % (level, "PASS" if ok else "FAIL"))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and simulate a shift through them.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", help="netlist file; repeat for the partitions of the top")
    parser.add_argument("--revision", choices=("base", "narrowed"), default="base",
                        help="revision whose final netlists are read when no --netlist is given")
    parser.add_argument("--out", help="work folder under build/ (default build/scan_sim/LEVEL, LEVEL_REVISION for a derived revision)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=MARGIN_CYCLES, help="shift cycles beyond the longest chain")
    parser.add_argument("--break", dest="break_chain", type=int, metavar="CHAIN",
                        help="tie the SI of a flop in the middle of CHAIN low in a copy and check the copy")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    paths = [os.path.abspath(path) for path in arguments.netlist or []]
    work = os.path.abspath(arguments.out) if arguments.out else None
    os.chdir(ROOT)
    paths = [os.path.relpath(path) for path in paths] or default_netlists(arguments.level, arguments.revision)
    work = os.path.relpath(work) if work else os.path.join(
        "build", "scan_sim", arguments.level + ("" if arguments.revision == "base" else "_" + arguments.revision))
    if not os.path.realpath(work).startswith(os.path.realpath("build") + os.sep):
        print("scan_shift %s: work folder %s is not under build/" % (arguments.level, work))
        print("scan_shift %s: FAIL" % arguments.level)
        return 1
    for tool in ("yosys", "verilator" if arguments.simulator == "verilator" else "iverilog"):
        if shutil.which(tool) is None:
            print("scan_shift %s: %s not found" % (arguments.level, tool))
            print("scan_shift %s: FAIL" % arguments.level)
            return 1

    try:
        return check(arguments, paths, work)
    except (CheckError, netlist.NetlistError, liberty.LibraryError, OSError, subprocess.SubprocessError) as error:
        print("scan_shift %s: %s" % (arguments.level, error))
        print("scan_shift %s: FAIL" % arguments.level)
        return 1
    except Exception as error:
        print("scan_shift %s: internal error %s: %s" % (arguments.level, type(error).__name__, error))
        print("scan_shift %s: FAIL" % arguments.level)
        return 1


if __name__ == "__main__":
    sys.exit(main())
