#!/usr/bin/env python3
"""Agreement of one level's hand-off views: LEF pins, each Liberty view's pins and the netlist's ports."""
import argparse
import os
import re
import sys


def cannot_run(reason):
    print(f"check-views: FAIL (cannot run) {reason}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        cannot_run(f"missing {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def bus_of(bit):
    found = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (found.group(1), int(found.group(2))) if found else (bit, None)


class View:
    """Signal ports of one view: bit name to direction, bus name to width, and supply pins."""

    def __init__(self, label):
        self.label = label
        self.directions = {}
        self.widths = {}
        self.supplies = set()
        self.cell_found = False

    def add_bus(self, name, low, high, direction):
        self.widths[name] = high - low + 1
        for index in range(low, high + 1):
            self.directions[f"{name}[{index}]"] = direction


# LEF
def lef_view(path, name):
    view = View(os.path.basename(path))
    tokens = read(path).replace(";", " ; ").split()
    at = 0
    while at < len(tokens) - 1:
        if tokens[at] == "MACRO" and tokens[at + 1] == name:
            view.cell_found = True
            break
        at += 1
    if not view.cell_found:
        return view
    at += 2
    while at < len(tokens) - 1 and not (tokens[at] == "END" and tokens[at + 1] == name):
        if tokens[at] != "PIN":
            at += 1
            continue
        pin = tokens[at + 1].replace("\\", "")
        direction, use = None, "SIGNAL"
        at += 2
        while at < len(tokens) - 1 and not (tokens[at] == "END" and tokens[at + 1].replace("\\", "") == pin):
            if tokens[at] == "DIRECTION":
                direction = tokens[at + 1].lower()
            elif tokens[at] == "USE":
                use = tokens[at + 1].upper()
            at += 1
        at += 2
        if use in ("POWER", "GROUND"):
            view.supplies.add((pin, use))
        else:
            view.directions[pin] = direction
    for bit in view.directions:
        bus, index = bus_of(bit)
        if index is not None:
            view.widths[bus] = view.widths.get(bus, 0) + 1
    return view


# Liberty
LIBERTY_TOKEN = re.compile(
    r'\s+'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>(?:"[^"]*"|[^)"])*)\)\s*\{'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?:"[^"]*"|[^)"])*\)\s*;?'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*(?:;|\n)'
    r'|(?P<close>\})')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def liberty_tree(path):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    at = 0
    while at < len(text):
        found = LIBERTY_TOKEN.match(text, at)
        if not found:
            line = text.count("\n", 0, at) + 1
            cannot_run(f"{path} line {line}: unreadable Liberty text {text[at:at + 40]!r}")
        at = found.end()
        if found.group("group"):
            group = Group(found.group("group"), found.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif found.group("simple"):
            stack[-1].attributes[found.group("simple")] = found.group("value").strip().strip('"')
        elif found.group("close"):
            if len(stack) == 1:
                cannot_run(f"{path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        cannot_run(f"{path}: unbalanced braces")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        cannot_run(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_view(path, name):
    view = View(os.path.basename(path))
    library = liberty_tree(path)
    types = {}
    for group in library.children:
        if group.kind == "type":
            types[group.name] = group
    cells = [group for group in library.children if group.kind == "cell" and group.name == name]
    if len(cells) != 1:
        return view
    view.cell_found = True
    cell = cells[0]
    types.update({group.name: group for group in cell.children if group.kind == "type"})
    for group in cell.children:
        if group.kind == "pin":
            view.directions[group.name] = group.attributes.get("direction")
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                view.widths[group.name] = None
                continue
            low, high = sorted(int(bus_type.attributes[key]) for key in ("bit_from", "bit_to"))
            view.add_bus(group.name, low, high, direction)
            view.widths[group.name] = int(bus_type.attributes.get("bit_width", high - low + 1))
            for pin in group.children:
                if pin.kind == "pin":
                    view.directions[pin.name] = pin.attributes.get("direction", direction)
        elif group.kind == "pg_pin":
            view.supplies.add((group.name, group.attributes.get("pg_type", "").upper()))
    return view


# Verilog
def netlist_view(path, name):
    view = View(os.path.basename(path))
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\(((?:[^()]|\([^()]*\))*)\)\s*;", text)
    if not header:
        return view
    view.cell_found = True
    end = text.find("endmodule", header.end())
    body = text[header.end():end if end >= 0 else len(text)]
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic|tri)?\s*(?:signed)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")
    if re.search(r"\b(input|output|inout)\b", header.group(1)):
        items = re.split(r",(?=\s*(?:input|output|inout)\b)", header.group(1))
    else:
        items = re.findall(r"\b(?:input|output|inout)\b[^;]*;", body)
    for item in items:
        found = declaration.search(item)
        if not found:
            continue
        direction, msb, lsb, names = found.groups()
        for port in re.split(r"[\s,;]+", names.strip()):
            if not port:
                continue
            if msb is None:
                view.directions[port] = direction
            else:
                view.add_bus(port, min(int(msb), int(lsb)), max(int(msb), int(lsb)), direction)
    return view


# Comparison
def labels(views):
    return ", ".join(view.label for view in views)


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="cell, macro and module name of the level")
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
arguments = parser.parse_args()

lef = lef_view(arguments.lef, arguments.name)
views = [lef] + [liberty_view(path, arguments.name) for path in arguments.liberty] + [netlist_view(arguments.netlist, arguments.name)]
findings = []
for view in views:
    if not view.cell_found:
        findings.append(f"{view.label} has no cell, macro or module {arguments.name}")
    elif not view.directions:
        findings.append(f"{view.label} has no signal ports")
kinds = {use for _, use in lef.supplies}
for use in ("POWER", "GROUND"):
    if lef.cell_found and use not in kinds:
        findings.append(f"{lef.label} has no {use.lower()} pin")

# Supply pins are taken from the LEF; a Liberty view may list them as plain pins.
supply_names = {pin for pin, _ in lef.supplies} | {pin for view in views for pin, _ in view.supplies}
for view in views:
    for pin in supply_names:
        view.directions.pop(pin, None)

ports = sorted(set().union(*(view.directions for view in views)))
for port in ports:
    lacking = [view for view in views if port not in view.directions]
    if lacking:
        findings.append(f"port {port} is missing from {labels(lacking)}")
        continue
    directions = {}
    for view in views:
        directions.setdefault(view.directions[port], []).append(view)
    if len(directions) > 1:
        findings.append(f"port {port} has direction " +
                        "; ".join(f"{direction} in {labels(group)}" for direction, group in sorted(directions.items(), key=str)))
for bus in sorted(set().union(*(view.widths for view in views))):
    widths = {}
    for view in views:
        widths.setdefault(view.widths.get(bus, 0), []).append(view)
    if len(widths) > 1:
        findings.append(f"bus {bus} has width " +
                        "; ".join(f"{width} in {labels(group)}" for width, group in sorted(widths.items(), key=str)))

for finding in findings:
    print(f"check-views: {arguments.name}: {finding}")
netlist = views[-1]
inputs = sum(1 for direction in netlist.directions.values() if direction == "input")
outputs = sum(1 for direction in netlist.directions.values() if direction == "output")
summary = (f"{len(netlist.directions)} port bits ({inputs} in, {outputs} out) in {len(netlist.widths)} buses and "
           f"{len(netlist.directions) - sum(netlist.widths.values())} single ports; supplies {', '.join(sorted(supply_names)) or 'none'}; "
           f"LEF, {len(arguments.liberty)} Liberty view{'s' if len(arguments.liberty) > 1 else ''} and the netlist")
if findings:
    print(f"check-views: FAIL {arguments.name}, {len(findings)} mismatch{'es' if len(findings) > 1 else ''}; {summary}")
    sys.exit(1)
print(f"check-views: PASS {arguments.name}, {summary}")
