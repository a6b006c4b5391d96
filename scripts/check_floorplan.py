# Floorplan and scan targets of the placed slice; run as: openroad -python -exit check_floorplan.py ...
import argparse
import re
import sys
import tomllib

import odb

# Targets of the plan
SPINE_EDGE = "east"
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
MIN_HALO_UM = 2.0
ARRANGEMENTS = ([4, 4], [3, 3, 2])
SCAN_CHAINS = 8
SCAN_MAX_LENGTH = 1000


def read_settings(paths):
    """Plain assignments of make files, later files overriding earlier ones, with $(NAME)
    references to earlier assignments resolved."""
    settings = {}
    pattern = re.compile(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                match = pattern.match(line)
                if match:
                    name, value = match.groups()
                    value = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref.group(1), ref.group(0)), value)
                    settings[name] = value
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def check_settings(report, settings, tech, top_layer):
    top = layer_level(tech, top_layer)
    for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = settings.get(name)
        level = layer_level(tech, value) if value else None
        report.check(f"settings:{name}", level is not None and 1 <= level <= top,
                     f"{value} within M1 to {top_layer}")
    report.check("settings:MAX_ROUTING_LAYER is the top layer", settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"{settings.get('MAX_ROUTING_LAYER')} against {top_layer}")

    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SLICE_MACRO_HALO"):
        value = settings.get(name, "0")
        try:
            halo = float(value)
        except ValueError:
            halo = 0.0
        report.check(f"settings:{name}", halo >= MIN_HALO_UM, f"{value} um, at least {MIN_HALO_UM}")

    columns = [int(count) for count in settings.get("SLICE_BANK_COLUMNS", "").split()]
    report.check("settings:SLICE_BANK_COLUMNS", columns in ARRANGEMENTS, f"{columns}")
    report.check("settings:SLICE_UTILIZATION", settings.get("SLICE_UTILIZATION") == f"{UTILIZATION_PCT:g}",
                 f"{settings.get('SLICE_UTILIZATION')} against {UTILIZATION_PCT:g}")
    report.check("settings:SLICE_SCAN_CHAINS", settings.get("SLICE_SCAN_CHAINS") == str(SCAN_CHAINS),
                 f"{settings.get('SLICE_SCAN_CHAINS')} against {SCAN_CHAINS}")
    length = settings.get("SLICE_SCAN_MAX_LENGTH", "")
    report.check("settings:SLICE_SCAN_MAX_LENGTH", length.isdigit() and int(length) <= SCAN_MAX_LENGTH,
                 f"{length}, at most {SCAN_MAX_LENGTH}")
    return columns


def check_utilization(report, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / core_area
    report.check("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{percent:.1f}% of {core_area:.0f} um2 (cells, taps and macros), "
                 f"target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g}")


def check_halos(report, block, macros):
    halo = round(MIN_HALO_UM * block.getDbUnitsPerMicron())
    fenced = [(macro, macro.getBBox()) for macro in macros]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro, fence in fenced:
            if (box.xMax() > fence.xMin() - halo and box.xMin() < fence.xMax() + halo
                    and box.yMax() > fence.yMin() - halo and box.yMin() < fence.yMax() + halo):
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    report.check("halos", not intruders,
                 f"{len(intruders)} cells within {MIN_HALO_UM} um of an SRAM" + (f", first {intruders[0]}" if intruders else ""))


def pin_side(orient):
    """Side of the placed macro that holds the LEF's west (x = 0) pin edge."""
    return "west" if orient in ("R0", "MX") else "east" if orient in ("MY", "R180") else None


def check_macros(report, block, macros, columns):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    far = [macro.getName() for macro in macros
           if (macro.getBBox().xMax() > middle) == (SPINE_EDGE == "east")]
    report.check("macros:far side", not far, f"{len(macros) - len(far)} of {len(macros)} SRAMs on the side away from the spine")

    placed = {}
    for macro in macros:
        placed.setdefault(macro.getBBox().xMin(), []).append(macro)
    found = [placed[x] for x in sorted(placed, reverse=(SPINE_EDGE == "west"))]
    counts = [len(column) for column in found]
    report.check("macros:arrangement", counts == columns, f"columns of {counts} from the far edge, planned {columns}")

    faults = []
    for index, column in enumerate(found):
        inward = "east" if SPINE_EDGE == "east" else "west"
        outward = "west" if inward == "east" else "east"
        wanted = inward if index % 2 == 0 else outward
        for macro in column:
            side = pin_side(macro.getOrient())
            if side != wanted:
                faults.append(f"{macro.getName()} {macro.getOrient()} has its pins {side}, planned {wanted}")
    if len(found) >= 2:
        gap = microns(block, found[1][0].getBBox().xMin() - found[0][0].getBBox().xMax())
        if SPINE_EDGE == "west":
            gap = microns(block, found[0][0].getBBox().xMin() - found[1][0].getBBox().xMax())
        channel = f"bank channel {gap:.2f} um"
        if gap < 2 * MIN_HALO_UM:
            faults.append(f"the bank channel is {gap:.2f} um")
    else:
        channel = "no bank channel"
    report.check("macros:orientation", not faults,
                 (faults[0] if faults else "the outer column mirrored, pins of both columns into the ") + channel)


def check_macro_legality(report, block, macros):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid() or 1
    faults = []
    for index, macro in enumerate(macros):
        box = macro.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            faults.append(f"{macro.getName()} leaves the core")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{macro.getName()} is off the manufacturing grid")
        if not macro.isFixed():
            faults.append(f"{macro.getName()} is not fixed")
        for other in macros[index + 1:]:
            fence = other.getBBox()
            if box.xMax() > fence.xMin() and box.xMin() < fence.xMax() and box.yMax() > fence.yMin() and box.yMin() < fence.yMax():
                faults.append(f"{macro.getName()} overlaps {other.getName()}")
    report.check("macros:legal", not faults, faults[0] if faults else f"{len(macros)} SRAMs inside the core, fixed, on grid, apart")


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supplies", not loose, f"{len(loose)} supply pins off their supply net" + (f", first {loose[0]}" if loose else ""))


def check_pins(report, block, tech, top_layer):
    die = block.getDieArea()
    top = layer_level(tech, top_layer)
    edge = die.xMax() if SPINE_EDGE == "east" else die.xMin()
    off_edge, too_high, supply = [], [], []
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {top_layer}:
                supply.append(f"{bterm.getName()} on {sorted(layers)}")
            continue
        if not boxes:
            off_edge.append(f"{bterm.getName()} unplaced")
            continue
        for box in boxes:
            touches = box.xMax() == edge if SPINE_EDGE == "east" else box.xMin() == edge
            if not touches:
                off_edge.append(bterm.getName())
            if box.getTechLayer().getRoutingLevel() > top:
                too_high.append(bterm.getName())
    report.check("pins:spine edge", not off_edge,
                 f"{len(off_edge)} signal pins off the {SPINE_EDGE} edge" + (f", first {off_edge[0]}" if off_edge else ""))
    report.check("pins:layers", not too_high, f"{len(too_high)} signal pins above {top_layer}")
    report.check("pins:supply", not supply, supply[0] if supply else f"VDD and VSS pins on {top_layer}")


def check_grid_layers(report, block, tech, top_layer):
    top = layer_level(tech, top_layer)
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = wire.getTechLayer()
                if layer.getRoutingLevel() > top:
                    high.add(layer.getName())
    report.check("grid:layers", not high, f"supply wires above {top_layer}: {sorted(high) or 'none'}")


def is_repeater(master):
    """A buffer or inverter: one signal input, one signal output, no state."""
    if master.isSequential() or master.isBlock():
        return False
    inputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
    outputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def scan_successors(net):
    """SI pins and scan outputs that a net reaches, through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(bterm)
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().isSequential():
                found.append(iterm)
            elif is_repeater(inst.getMaster()):
                for other in inst.getITerms():
                    if other.isOutputSignal():
                        pending.append(other.getNet())
    return found


def check_chains(report, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    scan = {inst.getName() for inst in flops if inst.getMaster().findMTerm("SI")}
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().findMTerm("SI") and not inst.getMaster().findMTerm("GCLK")]
    report.check("scan:flops", not plain,
                 f"{len(scan)} scan flops, {len(plain)} plain flops" + (f", first {plain[0]}" if plain else ""))

    lengths, faults, visited = [], [], set()
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            faults.append(f"no port scan_in[{index}]")
            continue
        net, length, end = port.getNet(), 0, None
        while net is not None:
            successors = scan_successors(net)
            if len(successors) != 1:
                faults.append(f"chain {index} forks or stops after {length} flops ({len(successors)} successors)")
                break
            step = successors[0]
            if isinstance(step, odb.dbBTerm):
                end = step.getName()
                break
            inst = step.getInst()
            if inst.getName() in visited:
                faults.append(f"chain {index} runs through {inst.getName()} twice")
                break
            visited.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        lengths.append(length)
    missed = len(scan - visited)
    if missed:
        faults.append(f"{missed} scan flops on no chain")
    report.check("scan:chains", not faults and len(lengths) == SCAN_CHAINS and max(lengths) <= SCAN_MAX_LENGTH,
                 (faults[0] + "; " if faults else "") + f"{len(lengths)} chains of {lengths}, at most {SCAN_MAX_LENGTH}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed tdi_slice to its floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's config.mk, then any overrides")
    parser.add_argument("--limits", default="signoff/tdi_slice.limits.toml")
    args = parser.parse_args(sys.argv[1:])

    with open(args.limits, "rb") as handle:
        top_layer = tomllib.load(handle)["routing"]["top_layer"]
    settings = read_settings(args.settings)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    report = Report()
    columns = check_settings(report, settings, tech, top_layer)
    check_utilization(report, block)
    check_halos(report, block, macros)
    check_macros(report, block, macros, columns)
    check_macro_legality(report, block, macros)
    check_pins(report, block, tech, top_layer)
    check_supplies(report, block)
    check_grid_layers(report, block, tech, top_layer)
    check_chains(report, block)

    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
