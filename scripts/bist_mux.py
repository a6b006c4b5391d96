#!/usr/bin/env python3
"""BIST muxes between the registers and each SRAM input pin of a final netlist."""

# A BIST mux on a path is a cell at which the collar's select register, held at either value
# and propagated through the fan-in cone as a constant, leaves the cell's output independent
# of the path's input for every value of its other unknown inputs. Paths start at registers,
# latches, macros, ports and clock gates, never at the select register or a tie cell. Every
# SRAM input pin except the clock must see exactly one such cell on its worst path.

import argparse
import fnmatch
import itertools
import os
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, evaluate, variables  # noqa: E402


def cone(netlist, net, leaves):
    """Nets of the combinational fan-in cone of a net, inputs first."""
    order = []
    state = {}
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current is None:
            continue
        if expanded:
            state[current] = "done"
            order.append(current)
            continue
        if current in state:
            continue
        state[current] = "open"
        stack.append((current, True))
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] in ("port", "constant") or driver[0] in leaves:
            continue
        cell = netlist.cell(driver[0])
        if cell.kind != "combinational":
            continue
        for pin in cell.inputs():
            source = netlist.net(driver[0], pin)
            if source is not None and source not in state:
                stack.append((source, False))
    return order


def cell_inputs(netlist, instance, output):
    cell = netlist.cell(instance)
    tree = cell.functions[output]
    return [pin for pin in cell.inputs() if pin in variables(tree)], tree


def propagate(netlist, order, fixed):
    """Three-valued values of the cone's nets with the select nets fixed and every leaf unknown."""
    values = {}
    for net in order:
        if net in fixed:
            values[net] = fixed[net]
            continue
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            values[net] = None
        elif driver[0] == "constant":
            values[net] = int(driver[1][-1])
        elif netlist.cell(driver[0]).kind != "combinational":
            values[net] = None
        else:
            pins, tree = cell_inputs(netlist, driver[0], driver[1])
            values[net] = evaluate(tree, {pin: values.get(netlist.net(driver[0], pin)) for pin in pins})
    return values


def blocks(tree, pins, path_pin, known):
    """True when the output ignores path_pin for every value of the unknown other inputs."""
    free = [pin for pin in pins if pin != path_pin and known.get(pin) is None]
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, assignment))
        values[path_pin] = 0
        low = evaluate(tree, values)
        values[path_pin] = 1
        if evaluate(tree, values) != low:
            return False
    return True


def mux_depth(netlist, pin_net, selects):
    """Most BIST mux cells on any path into the pin, the path, and the selects in its cone."""
    select_nets = {netlist.net(flop, netlist.cell(flop).outputs()[0]): flop for flop in selects}
    order = cone(netlist, pin_net, set(selects))
    in_cone = set(order)
    present = {net: flop for net, flop in select_nets.items() if net in in_cone}
    by_value = [propagate(netlist, order, {net: value for net in present}) for value in (0, 1)]

    depth = {}
    back = {}
    for net in order:
        driver = netlist.drivers.get(net)
        if net in present or driver is None:
            depth[net] = None
            continue
        if driver[0] == "constant":
            depth[net] = None
            continue
        if driver[0] == "port" or netlist.cell(driver[0]).kind != "combinational":
            depth[net] = 0
            back[net] = driver[0] if driver[0] != "port" else driver[1]
            continue
        instance, output = driver
        pins, tree = cell_inputs(netlist, instance, output)
        best = None
        for pin in pins:
            source = netlist.net(instance, pin)
            if depth.get(source) is None:
                continue
            stage = 0
            for values in by_value:
                known = {other: values.get(netlist.net(instance, other)) for other in pins}
                if blocks(tree, pins, pin, known):
                    stage = 1
                    break
            if best is None or depth[source] + stage > best[0]:
                best = (depth[source] + stage, source, stage)
        if best is None:
            depth[net] = None
        else:
            depth[net] = best[0]
            back[net] = (best[1], instance if best[2] else None)
    path = []
    net = pin_net
    while isinstance(back.get(net), tuple):
        source, mux = back[net]
        if mux:
            path.append(mux)
        net = source
    if net in back:
        path.append(f"from {back[net]}")
    return depth.get(pin_net), list(reversed(path)), sorted(present.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog with the ports of a macro or block")
    parser.add_argument("--sram", action="append", required=True, help="cell name pattern of the SRAMs")
    parser.add_argument("--select", action="append", required=True,
                        help="instance name pattern of the collars' select registers")
    parser.add_argument("--srams", type=int, required=True, help="SRAM instances expected")
    parser.add_argument("--limit", type=int, default=1)
    parser.add_argument("--name", required=True, help="level, for the result line")
    args = parser.parse_args()
    start = time.time()
    name = args.name

    try:
        netlist = Netlist(args.netlist, args.macro_model)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL bist-mux {name}: cannot read {args.netlist}: {error}")
        return 1

    srams = sorted(instance for instance, (cell, _) in netlist.instances.items()
                   if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.sram))
    selects = sorted(instance for instance in netlist.instances
                     if netlist.sequential(instance)
                     and any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.select))
    problems = []
    if len(srams) != args.srams:
        problems.append(f"{len(srams)} SRAMs, not {args.srams}")
    if not selects:
        problems.append("no select register matches " + ", ".join(args.select))

    classes = defaultdict(list)
    worst = (None, None, [])
    for sram in srams:
        cell = netlist.cell(sram)
        for pin, net in sorted(netlist.instances[sram][1].items()):
            base = pin.split("[")[0]
            if cell.directions.get(base) != "input" or base == "clk":
                continue
            if net is None:
                problems.append(f"{sram}/{pin} is unconnected")
                continue
            depth, path, present = mux_depth(netlist, net, selects) if selects else (None, [], [])
            classes[base].append(depth)
            if len(present) != 1:
                problems.append(f"{sram}/{pin}: {len(present)} select registers in its cone "
                                f"({', '.join(present) or 'none'})")
            if depth is None or depth < 1:
                problems.append(f"{sram}/{pin}: no BIST mux on any path")
            elif depth > args.limit:
                problems.append(f"{sram}/{pin}: {depth} BIST muxes ({' -> '.join(path)})")
            if depth is not None and (worst[0] is None or depth > worst[0]):
                worst = (depth, f"{sram}/{pin}", path)

    for base, depths in sorted(classes.items()):
        known = [depth for depth in depths if depth is not None]
        print(f"  {base}: {len(depths)} pins, BIST muxes per pin {min(known, default=0)}..{max(known, default=0)}")
    if worst[0] is not None:
        print(f"  worst: {worst[1]} with {worst[0]} ({' -> '.join(worst[2])})")
    for problem in problems[:20]:
        print(f"  error: {problem}")
    if len(problems) > 20:
        print(f"  ... and {len(problems) - 20} more errors")
    pins = sum(len(depths) for depths in classes.values())
    per_class = ", ".join(f"{base} {max((depth for depth in depths if depth is not None), default=0)}"
                          for base, depths in sorted(classes.items()))
    verdict = "PASS" if not problems and pins else "FAIL"
    print(f"{verdict} bist-mux {name}: {len(srams)} SRAMs, {pins} input pins, worst per class {per_class or 'none'} "
          f"(limit {args.limit}), {len(selects)} select registers, {len(problems)} errors, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
