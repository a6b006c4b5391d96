#!/usr/bin/env python3
"""Scan shift simulation of final netlists in Verilator, every chain measured at its scan output."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CellLibrary, Netlist  # noqa: E402


# Cell models from Liberty

def verilog_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


def clock_edge(tree):
    if tree[0] == "var":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}"
    raise RuntimeError(f"clock expression {tree} is not a pin")


def cell_model(cell):
    """Zero-delay four-state model of one cell, from its Liberty functions."""
    pins = sorted(cell.directions)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell.directions[pin]} {pin};")

    if cell.kind == "flop":
        state = cell.state
        variable = state["variable"]
        lines.append(f"  reg {variable};")
        edges = [clock_edge(state["clock"])]
        steps = []
        if state["clear"] is not None:
            lines.append(f"  wire clear_active = {verilog_expression(state['clear'])};")
            edges.append("posedge clear_active")
            steps.append(f"if (clear_active) {variable} <= 1'b0;")
        if state["preset"] is not None:
            lines.append(f"  wire preset_active = {verilog_expression(state['preset'])};")
            edges.append("posedge preset_active")
            steps.append(f"if (preset_active) {variable} <= 1'b1;")
        # with both asynchronous inputs active, clear_preset_var1 decides
        if state["both"] == "H":
            steps.reverse()
        steps.append(f"{variable} <= {verilog_expression(state['next'])};")
        lines.append(f"  always @({' or '.join(edges)})")
        lines.append("    " + "\n    else ".join(steps))
    elif cell.kind == "latch":
        state = cell.state
        variable = state["variable"]
        lines.append(f"  reg {variable};")
        enable = verilog_expression(state["enable"])
        lines.append(f"  always @(*) if ({enable}) {variable} = {verilog_expression(state['data'])};")
    elif cell.kind == "clock_gate":
        lines.append("  reg IQ;")
        lines.append("  always @(*) if (!CLK) IQ = ENA | SE;")
        lines.append("  assign GCLK = CLK & IQ;")

    for pin, tree in sorted(cell.functions.items()):
        if cell.kind == "clock_gate" and pin == "GCLK":
            continue
        lines.append(f"  assign {pin} = {verilog_expression(tree)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def instantiated_cells(paths):
    """Cell names instantiated in Verilog files, minus the modules that they define."""
    names = set()
    modules = set()
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        names.update(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\.", text, re.M))
    return {name for name in names if name not in modules and re.search(r"_ASAP7_75t_\w+$", name)}


def write_cell_models(cell_names, path):
    library = CellLibrary(cell_names)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(library.cells):
            handle.write(cell_model(library.cells[name]) + "\n")
    return len(library.cells)


def scan_flop_count(netlists, top):
    """Scan flops under one module, hardened blocks with netlists counted once for each copy."""
    netlist = netlists[top]
    total = len(netlist.scan_flops())
    for cell, _ in netlist.instances.values():
        if cell in netlists and cell != top:
            total += scan_flop_count(netlists, cell)
    return total


# Log analysis

def measure(inputs, outputs, minimum_overlap):
    """Delay in rising edges and polarity that carry every input bit to the output, or None."""
    cycles = len(inputs)
    for delay in range(0, cycles - minimum_overlap + 1):
        first = outputs[delay]
        if first not in "01":
            continue
        polarity = int(first) ^ int(inputs[0])
        if all(outputs[t] in "01" and int(outputs[t]) == int(inputs[t - delay]) ^ polarity
               for t in range(delay, cycles)):
            return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, the top level first")
    parser.add_argument("--model", action="append", default=[], help="SRAM simulation model")
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    start = time.time()

    def fail(reason):
        print(f"FAIL scan-shift {args.name}: {reason}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    try:
        cell_count = write_cell_models(instantiated_cells(args.netlist), models)
        netlists = {}
        for path in args.netlist:
            netlist = Netlist(path, args.model + [other for other in args.netlist if other != path])
            netlists[netlist.name] = netlist
        top = next(iter(netlists))
        flops = scan_flop_count(netlists, top)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        return fail(f"cannot read the netlists: {error}")

    # A hardened block is verilated once for all its copies. Its C++ is compiled without
    # optimization, which halves the build and still runs the shift in seconds.
    config = os.path.join(args.work, "blocks.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for block in list(netlists)[1:]:
            handle.write(f'hier_block -module "{block}"\n')
    objects = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "-j", "4", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", args.bench_top, "-Mdir", objects,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if len(netlists) > 1:
        command.append("--hierarchical")
    command += [config, models] + args.model + args.netlist + args.bench
    with open(os.path.join(args.work, "build.log"), "w") as log_handle:
        result = subprocess.run(command, stdout=log_handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return fail(f"the netlist does not build (see {args.work}/build.log)")
    built = time.time()

    # Chains up to the length limit must fit twice into the run, so that the measured
    # delay still leaves more compared bits than the chain holds.
    cycles = 2 * args.max_length + 200
    log = os.path.join(args.work, "shift.log")
    if os.path.exists(log):
        os.remove(log)
    result = subprocess.run([os.path.join(objects, f"V{args.bench_top}"), f"+cycles={cycles}", f"+log={log}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(log):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return fail("the simulation did not finish")

    with open(log) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != len(row[1]) for row in rows):
        return fail(f"the log holds {len(rows)} of {cycles} cycles")
    width = len(rows[0][0])
    problems = []
    lengths = []
    for chain in range(width):
        column = width - 1 - chain
        inputs = "".join(row[0][column] for row in rows)
        outputs = "".join(row[1][column] for row in rows)
        found = measure(inputs, outputs, args.max_length + 200)
        if found is None:
            problems.append(f"scan_out[{chain}] never repeats scan_in[{chain}]")
            continue
        delay, polarity = found
        length = delay + 1
        lengths.append(length)
        print(f"  chain {chain}: {length} flops, {'inverting' if polarity else 'non-inverting'}, "
              f"{cycles - delay} bits compared")
        if length > args.max_length:
            problems.append(f"chain {chain}: {length} flops, over {args.max_length}")

    if not problems and sum(lengths) != flops:
        problems.append(f"the chains hold {sum(lengths)} flops and the netlists {flops}")
    for problem in problems:
        print(f"  error: {problem}")
    verdict = "PASS" if not problems else "FAIL"
    print(f"{verdict} scan-shift {args.name}: {len(lengths)}/{width} chains flushed, lengths "
          f"{min(lengths, default=0)}..{max(lengths, default=0)}, {sum(lengths)} of {flops} scan flops, "
          f"{cycles} shift cycles, {cell_count} cell models, build {built - start:.0f} s, "
          f"run {time.time() - built:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
