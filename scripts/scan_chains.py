#!/usr/bin/env python3
"""Scan chain check of a final netlist, traced from each scan input along SI and QN."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
import time
from collections import defaultdict


# Liberty cell functions

def liberty_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

TOKEN = re.compile(
    r'(?P<open>\w+)\s*\((?P<arg>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;',
    re.S)


class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.attributes = {}
        self.children = []

    def child(self, kind):
        return [group for group in self.children if group.kind == kind]


def parse_groups(text):
    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group("open"):
            group = Group(match.group("open"), match.group("arg"))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) > 1:
                stack.pop()
        elif match.group("attr"):
            value = match.group("value").strip()
            if value.startswith('"'):
                value = value[1:-1]
            stack[-1].attributes[match.group("attr")] = value.replace("\\\n", " ")
    return root


EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!()*&+|^']))")


def parse_expression(text):
    """Liberty function text to a tree of tuples: ('var', n), ('const', v), ('not', e), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"bad function text: {text}")
        position = match.end()
        if match.group("name"):
            tokens.append(("var", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        else:
            tokens.append(("op", match.group("op")))
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def factor():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", factor())
        elif kind == "op" and value == "(":
            node = alternatives()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function text: {text}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise ValueError(f"bad function text: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def product():
        node = factor()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, factor())
            elif kind in ("var", "const") or (kind == "op" and value in "!("):
                node = ("and", node, factor())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, product())
        return node

    def alternatives():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternatives()
    if peek()[0] != "end":
        raise ValueError(f"trailing function text: {text}")
    return tree


def evaluate(tree, values):
    """Three-valued evaluation: values map names to 0, 1 or None (unknown)."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for part in tree[1:]:
        if isinstance(part, tuple):
            variables(part, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "combinational"
        self.state = None
        self.widths = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_polarity(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.kind != "combinational" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        tree = self.functions.get(self.outputs()[0])
        pin = self.inputs()[0]
        if tree == ("var", pin):
            return 0
        if tree == ("not", ("var", pin)):
            return 1
        return None


PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*"
    r"([^;()]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)")


class CellLibrary:
    """Cell pins and functions from the kit's Liberty, and macro pins from Verilog models."""

    def __init__(self, cell_names, macro_files=()):
        self.cells = {}
        wanted = set(cell_names)
        self.read_macros(macro_files, wanted)
        wanted -= set(self.cells)
        flavors = set()
        for name in wanted:
            match = re.search(r"_ASAP7_75t_(\w+)$", name)
            if match and match.group(1) in VT_NAMES:
                flavors.add(VT_NAMES[match.group(1)])
        for flavor in sorted(flavors):
            paths = sorted(glob.glob(os.path.join(liberty_dir(), f"asap7sc7p5t_*_{flavor}_TT_*.lib*")))
            if not paths:
                raise RuntimeError(f"no {flavor} Liberty under {liberty_dir()}")
            for path in paths:
                self.read_liberty(path, wanted)
        missing = sorted(wanted - set(self.cells))
        if missing:
            raise RuntimeError("no Liberty or model for cells: " + ", ".join(missing[:10]))

    def read_liberty(self, path, wanted):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        cell_start = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in self.cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            group = parse_groups(text[start:end]).child("cell")[0]
            self.cells[name] = self.cell_from_group(group)

    def cell_from_group(self, group):
        cell = Cell(group.argument)
        for pin in group.child("pin"):
            direction = pin.attributes.get("direction")
            if direction in ("input", "output"):
                cell.directions[pin.argument] = direction
            for key in ("function", "state_function"):
                if direction == "output" and key in pin.attributes:
                    cell.functions[pin.argument] = parse_expression(pin.attributes[key])
        for flop in group.child("ff"):
            names = [part.strip() for part in flop.argument.split(",")]
            cell.kind = "flop"
            cell.state = {
                "variable": names[0],
                "clock": parse_expression(flop.attributes["clocked_on"]),
                "next": parse_expression(flop.attributes["next_state"]),
                "clear": parse_expression(flop.attributes["clear"]) if "clear" in flop.attributes else None,
                "preset": parse_expression(flop.attributes["preset"]) if "preset" in flop.attributes else None,
                "both": flop.attributes.get("clear_preset_var1", "L"),
            }
        for latch in group.child("latch"):
            names = [part.strip() for part in latch.argument.split(",")]
            cell.kind = "latch"
            cell.state = {
                "variable": names[0],
                "enable": parse_expression(latch.attributes["enable"]),
                "data": parse_expression(latch.attributes["data_in"]),
            }
        if "clock_gating_integrated_cell" in group.attributes:
            if group.attributes["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
                raise RuntimeError(f"{cell.name}: unexpected clock gate style")
            cell.kind = "clock_gate"
        return cell

    def read_macros(self, paths, wanted):
        for path in paths:
            with open(path) as handle:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                name = match.group(1)
                if name not in wanted or name in self.cells:
                    continue
                cell = Cell(name)
                cell.kind = "macro"
                body = match.group(2)
                for declaration in PORT_DECLARATION.finditer(body):
                    direction, msb, lsb, names = declaration.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    for pin in re.split(r"[\s,]+", names.strip()):
                        if pin:
                            cell.directions[pin] = direction
                            cell.widths[pin] = (int(msb), int(lsb)) if msb is not None else None
                self.cells[name] = cell


# Flat structural Verilog

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: ports, instances and the nets between them."""

    def __init__(self, path, macro_files=(), module=None):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        modules = list(re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S))
        if not modules:
            raise RuntimeError(f"{path}: no module")
        chosen = modules[-1] if module is None else next((m for m in modules if m.group(1) == module), None)
        if chosen is None:
            raise RuntimeError(f"{path}: no module {module}")
        self.name = chosen.group(1)
        body = chosen.group(3)

        self.ports = {}
        self.ranges = {}
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            kind, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = clean_name(name)
                if msb is not None:
                    self.ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[name] = kind

        self.instances = {}
        self.aliases = {}
        raw = []
        for match in re.finditer(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", body, re.M | re.S):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*(?:,|$))", connections, re.S):
                pins[pin.group(1)] = self.net_list(pin.group(2))
            raw.append((clean_name(name), cell, pins))
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            left = self.net_list(match.group(1))
            right = self.net_list(match.group(2))
            for a, b in zip(left, right):
                self.join(a, b)

        cell_names = {cell for _, cell, _ in raw}
        self.library = CellLibrary(cell_names, macro_files)
        for name, cell, pins in raw:
            model = self.library.cells[cell]
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1 and model.widths.get(pin) is None:
                    flat[pin] = self.find(nets[0])
                    continue
                msb, lsb = model.widths.get(pin) or (len(nets) - 1, 0)
                bits = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                for bit, net in zip(bits, nets):
                    flat[f"{pin}[{bit}]"] = self.find(net)
            self.instances[name] = (cell, flat)

        self.drivers = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            for bit in self.port_bits(port):
                net = self.find(bit)
                if kind == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            model = self.library.cells[cell]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = model.directions.get(pin.split("[")[0])
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for constant in ("1'b0", "1'b1"):
            self.drivers[constant] = ("constant", constant)

    def net_list(self, text):
        text = text.strip()
        if not text:
            return [None]
        if text.startswith("{"):
            parts = []
            for part in re.findall(r"\\\S+|[^\s,{}]+", text[1:-1]):
                parts.extend(self.net_list(part))
            return parts
        match = re.fullmatch(r"(\d+)'b([01]+)", text)
        if match:
            return [f"1'b{bit}" for bit in match.group(2)]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", text)
        if match:
            msb, lsb = int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(msb, lsb + step, step)]
        name = clean_name(text)
        if name in self.ranges and not text.startswith("\\"):
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        if net is None:
            return None
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a is None or b is None or a == b:
            return
        # constants, then port names, stay the canonical names
        if b.startswith("1'b") or (not a.startswith("1'b") and (b in self.ports or b.split("[")[0] in self.ports)):
            a, b = b, a
        self.aliases[b] = a

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]

    def cell(self, instance):
        return self.library.cells[self.instances[instance][0]]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def sequential(self, instance):
        return self.cell(instance).kind in ("flop", "latch")

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.instances.items()
                      if self.library.cells[cell].kind == "flop" and "SI" in self.library.cells[cell].directions)

    def through_buffers_back(self, net):
        """Driver of a net behind buffers and inverters, with the number of inversions."""
        inversions = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None or driver[0] in ("port", "constant"):
                return driver, inversions
            polarity = self.cell(driver[0]).buffer_polarity()
            if polarity is None:
                return driver, inversions
            inversions += polarity
            net = self.net(driver[0], self.cell(driver[0]).inputs()[0])
        raise RuntimeError(f"buffer loop at {net}")

    def clock_root(self, instance, pin="CLK"):
        """The port, or the register, at the root of the clock tree of a pin."""
        net = self.net(instance, pin)
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] in ("port", "constant"):
                return driver[1]
            cell = self.cell(driver[0])
            if cell.kind == "clock_gate":
                net = self.net(driver[0], "CLK")
            elif cell.buffer_polarity() is not None:
                net = self.net(driver[0], cell.inputs()[0])
            else:
                return driver[0]
        raise RuntimeError(f"clock loop at {instance}")


# Chain tracing

class Chain:
    def __init__(self, start):
        self.start = start
        self.elements = []
        self.inversions = 0
        self.end = None
        self.fault = None

    def flops(self):
        return [name for name, kind in self.elements if kind == "flop"]


def chain_steps(netlist, net):
    """Scan inputs reached from a net through buffers and inverters: (load, inversions)."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                if load[1].startswith("scan_out"):
                    found.append((load, inversions))
                continue
            instance, pin = load
            cell = netlist.cell(instance)
            polarity = cell.buffer_polarity()
            if polarity is not None:
                pending.append((netlist.net(instance, cell.outputs()[0]), inversions + polarity))
            elif cell.kind == "flop" and pin == "SI":
                found.append((load, inversions))
            elif cell.kind == "latch" and pin == "D":
                found.append((load, inversions))
            elif cell.kind == "macro" and pin.startswith("scan_in"):
                found.append((load, inversions))
    return found


def trace_chain(netlist, start_net, start_name):
    chain = Chain(start_name)
    net = start_net
    visited = set()
    while True:
        steps = chain_steps(netlist, net)
        if len(steps) != 1:
            after = chain.elements[-1][0] if chain.elements else start_name
            names = ", ".join(f"{load[0]}/{load[1]}" for load, _ in steps[:4])
            chain.fault = f"fork after {after} ({names})" if steps else f"dead end after {after}"
            return chain
        (owner, pin), inversions = steps[0]
        chain.inversions += inversions
        if owner == "port":
            chain.end = pin
            return chain
        cell = netlist.cell(owner)
        if cell.kind == "macro":
            chain.end = f"{owner}/{pin}"
            return chain
        if owner in visited:
            chain.fault = f"loop at {owner}"
            return chain
        visited.add(owner)
        chain.elements.append((owner, cell.kind))
        output = cell.outputs()[0]
        tree = cell.functions.get(output)
        if tree == ("not", ("var", cell.state["variable"])):
            chain.inversions += 1
        # SDFH stores the complement of SI and drives its state on QN
        if cell.kind == "flop":
            chain.inversions += flop_data_inversion(cell)
        net = netlist.net(owner, output)
        if net is None:
            chain.fault = f"{owner} drives nothing"
            return chain


def flop_data_inversion(cell):
    """1 when the stored state is the complement of SI in shift (SE = 1)."""
    values = {pin: 0 for pin in cell.inputs()}
    values["SE"] = 1
    values["SI"] = 1
    return 1 - evaluate(cell.state["next"], values)


def synchronizer_first_stages(netlist, flops, roots):
    """Flops that sample a register of another clock through buffers alone, and feed a flop of
    their own clock the same way (the first stage of a two-flop synchronizer)."""
    stages = set()
    for flop in flops:
        driver, _ = netlist.through_buffers_back(netlist.net(flop, "D"))
        if driver is None or driver[0] in ("port", "constant") or not netlist.sequential(driver[0]):
            continue
        if roots.get(driver[0], netlist.clock_root(driver[0])) == roots[flop]:
            continue
        output = netlist.cell(flop).outputs()[0]
        pending = [netlist.net(flop, output)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for owner, pin in netlist.loads.get(net, []):
                if owner == "port":
                    continue
                cell = netlist.cell(owner)
                if cell.buffer_polarity() is not None:
                    pending.append(netlist.net(owner, cell.outputs()[0]))
                elif cell.kind == "flop" and pin == "D" and roots.get(owner) == roots[flop]:
                    stages.add(flop)
    return stages


def check(netlist, chains_expected, max_length, macro_chains, first_stage_patterns=()):
    problems = []
    flops = netlist.scan_flops()
    roots = {flop: netlist.clock_root(flop) for flop in flops}

    scan_inputs = netlist.port_bits("scan_in") if "scan_in" in netlist.ports else []
    own = []
    passing = []
    for bit in scan_inputs:
        net = netlist.find(bit)
        chain = trace_chain(netlist, net, bit)
        if chain.fault is None and chain.end and "/" in chain.end:
            passing.append(chain)
        else:
            own.append(chain)

    # chains through hardened blocks: the block's scan_out[i] must reach the port of the same bit
    for chain in passing:
        instance, pin = chain.end.split("/")
        out_pin = pin.replace("scan_in", "scan_out")
        net = netlist.net(instance, out_pin)
        steps = chain_steps(netlist, net) if net else []
        ends = [load[1] for load, _ in steps if load[0] == "port"]
        expected = chain.start.replace("scan_in", "scan_out")
        if chain.elements:
            problems.append(f"{chain.start}: {len(chain.elements)} cells of its own ahead of {chain.end}")
        if ends != [expected] or len(steps) != 1:
            problems.append(f"{chain.start}: {instance}/{out_pin} reaches {ends or 'nothing'}, not {expected}")

    used = {}
    for chain in own:
        label = f"{chain.start} -> {chain.end}"
        if chain.fault:
            problems.append(f"{chain.start}: {chain.fault}")
            continue
        if chain.end != chain.start.replace("scan_in", "scan_out"):
            problems.append(f"{label}: ends on the wrong port")
        chain_flops = chain.flops()
        if not chain_flops:
            problems.append(f"{label}: no flop")
            continue
        if len(chain_flops) > max_length:
            problems.append(f"{label}: {len(chain_flops)} flops, over {max_length}")
        for name, _ in chain.elements:
            if name in used:
                problems.append(f"{name} is on {used[name]} and {chain.start}")
            used[name] = chain.start

        # lockup latch between flops of different clocks, clocked like the flop ahead of it
        previous = None
        latches = []
        for name, kind in chain.elements:
            if kind == "latch":
                latches.append(name)
                continue
            if previous is not None and roots[previous] != roots[name]:
                if not latches:
                    problems.append(f"{label}: {previous} ({roots[previous]}) feeds {name} ({roots[name]}) "
                                    "with no lockup latch")
                elif netlist.clock_root(latches[0]) != roots[previous]:
                    problems.append(f"{label}: lockup latch {latches[0]} is clocked by "
                                    f"{netlist.clock_root(latches[0])}, not {roots[previous]}")
            previous = name
            latches = []

    off_chain = [flop for flop in flops if flop not in used]
    # The synchronizer wrapper's first stages by name as well, because a stage behind the reset
    # bypass mux samples its foreign signal through logic and escapes the structural rule.
    first_stages = synchronizer_first_stages(netlist, flops, roots)
    first_stages |= {flop for flop in flops
                     if any(fnmatch.fnmatchcase(flop, pattern) for pattern in first_stage_patterns)}
    for chain in own:
        if chain.fault or not chain.flops():
            continue
        last = chain.elements[-1][0]
        if last in first_stages:
            problems.append(f"{chain.start}: ends on synchronizer first stage {last}")
        segment_ends = [chain.elements[index - 1][0] for index, (_, kind) in enumerate(chain.elements)
                        if kind == "latch" and index > 0]
        for name in segment_ends:
            if name in first_stages:
                problems.append(f"{chain.start}: synchronizer first stage {name} drives lockup latch")

    for flop in off_chain[:10]:
        problems.append(f"scan flop {flop} is on no chain")
    if len(off_chain) > 10:
        problems.append(f"... and {len(off_chain) - 10} more scan flops on no chain")

    # Shift controls: scan flops enabled by scan_en, clock gates forced on by scan_mode, and the
    # same two ports passed to hardened blocks
    controls = {"scan_en": 0, "scan_mode": 0}
    non_scan = []
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = netlist.library.cells[cell_name]
        wanted = []
        if cell.kind == "flop" and "SE" in cell.directions:
            wanted = [("SE", "scan_en")]
        elif cell.kind == "clock_gate":
            wanted = [("SE", "scan_mode")]
        elif cell.kind == "macro":
            wanted = [(port, port) for port in ("scan_en", "scan_mode") if port in cell.directions]
        elif cell.kind in ("flop", "latch") and instance not in used:
            non_scan.append(instance)
        for pin, port in wanted:
            driver, inversions = netlist.through_buffers_back(netlist.net(instance, pin))
            if driver != ("port", port) or inversions % 2:
                problems.append(f"{instance}/{pin} is not driven by {port}")
            else:
                controls[port] += 1

    good_own = [chain for chain in own if not chain.fault]
    if len(own) != chains_expected:
        problems.append(f"{len(own)} chains of the level's own, not {chains_expected}")
    if len(passing) != macro_chains:
        problems.append(f"{len(passing)} chains through hardened blocks, not {macro_chains}")
    return {
        "own": own,
        "passing": passing,
        "flops": flops,
        "roots": roots,
        "off_chain": off_chain,
        "first_stages": first_stages,
        "problems": problems,
        "good": good_own,
        "controls": controls,
        "non_scan": sorted(non_scan),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog with the ports of a macro or block")
    parser.add_argument("--chains", type=int, required=True, help="chains of the level's own")
    parser.add_argument("--macro-chains", type=int, default=0, help="chains that only pass through hardened blocks")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--first-stage", action="append", default=[], help="name pattern of synchronizer first stages")
    parser.add_argument("--name", required=True, help="level, for the result line")
    args = parser.parse_args()
    start = time.time()
    name = args.name
    try:
        netlist = Netlist(args.netlist, args.macro_model)
        result = check(netlist, args.chains, args.max_length, args.macro_chains, args.first_stage)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL scan-chains {name}: cannot check {args.netlist}: {error}")
        return 1

    for chain in result["own"]:
        if chain.fault:
            print(f"  {chain.start}: {chain.fault}")
            continue
        clocks = []
        for element, kind in chain.elements:
            root = result["roots"].get(element, "latch")
            if kind == "latch":
                clocks.append(f"latch {element}")
            elif not clocks or clocks[-1].split()[0] != root:
                clocks.append(f"{root} 1")
            else:
                clocks[-1] = f"{root} {int(clocks[-1].split()[1]) + 1}"
        print(f"  {chain.start} -> {chain.end}: {len(chain.flops())} flops, "
              f"{'inverting' if chain.inversions % 2 else 'non-inverting'}, {' | '.join(clocks)}")
    for chain in result["passing"]:
        print(f"  {chain.start} -> {chain.end}")
    if result["non_scan"]:
        print(f"  registers without scan: {', '.join(result['non_scan'])}")
    for problem in result["problems"]:
        print(f"  error: {problem}")
    lengths = [len(chain.flops()) for chain in result["good"]]
    through = f" + {len(result['passing'])} through blocks" if result["passing"] else ""
    on_chains = len(result["flops"]) - len(result["off_chain"])
    figures = (f"{len(result['own'])} chains{through}, lengths {min(lengths, default=0)}..{max(lengths, default=0)} "
               f"(limit {args.max_length}), {on_chains}/{len(result['flops'])} scan flops on chains, "
               f"{len(result['non_scan'])} registers without scan, {result['controls']['scan_en']} pins on scan_en and "
               f"{result['controls']['scan_mode']} on scan_mode, "
               f"{len(result['first_stages'])} synchronizer first stages, "
               f"{len(result['problems'])} errors, {time.time() - start:.0f} s")
    verdict = "PASS" if not result["problems"] else "FAIL"
    print(f"{verdict} scan-chains {name}: {figures}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
