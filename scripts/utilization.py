# Slice utilization against the specification's 52%; run as: openroad -python -no_splash -exit utilization.py --odb DB
import argparse
import math
import os
import sys

TARGET_PCT = 52.0
# The band of the floorplan check on the placed slice, held here on the final database
TOLERANCE_PCT = 3.0
ASPECT = 1.6


def fail(reason):
    print(f"utilization: FAIL (cannot run) {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
arguments = parser.parse_args()
if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} does not exist")

import odb  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{arguments.odb} holds no design")
units = block.getDbUnitsPerMicron()


def area_um2(box):
    return box.dx() * box.dy() / units ** 2


# Area by kind of cell
# Taps and macros count with the standard cells, fill and decap do not.
areas = {"standard": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
counts = dict.fromkeys(areas, 0)
for instance in block.getInsts():
    master = instance.getMaster()
    kind = master.getType()
    if master.isBlock():
        group = "macro"
    elif kind == "CORE_WELLTAP":
        group = "tap"
    elif master.isFiller() or kind in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("DECAP"):
        group = "fill"
    elif master.isCore():
        group = "standard"
    else:
        fail(f"{instance.getName()} is a {master.getName()} of class {kind}, which has no place in the count")
    areas[group] += master.getWidth() * master.getHeight() / units ** 2
    counts[group] += 1
if counts["standard"] == 0 or counts["macro"] == 0:
    fail(f"{arguments.odb} has {counts['standard']} standard cells and {counts['macro']} macros")

core = block.getCoreArea()
die = block.getDieArea()
core_area = area_um2(core)
used = areas["standard"] + areas["tap"] + areas["macro"]
percent = 100.0 * used / core_area
with_fill = 100.0 * (used + areas["fill"]) / core_area

# Outline at the target
# The die is 1.6 times as tall as it is wide and keeps this database's core margins,
# so (w - 2 mx)(1.6 w - 2 my) = used / 0.52 is solved for the die width w.
margin_x = (core.xMin() - die.xMin()) / units
margin_y = (core.yMin() - die.yMin()) / units
needed = used / (TARGET_PCT / 100.0)
a = ASPECT
b = -2.0 * (margin_y + ASPECT * margin_x)
c = 4.0 * margin_x * margin_y - needed
die_width = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
site = block.getRows()[0].getSite()
site_width = site.getWidth() / units
row_height = site.getHeight() / units
core_width = math.ceil((die_width - 2.0 * margin_x) / site_width - 1e-6) * site_width
rows = math.ceil((ASPECT * die_width - 2.0 * margin_y) / row_height - 1e-6)
core_height = rows * row_height

print(f"database             {arguments.odb}")
print(f"core                 {core.dx() / units:.3f} x {core.dy() / units:.3f} um = {core_area:.1f} um2")
print(f"die                  {die.dx() / units:.3f} x {die.dy() / units:.3f} um")
print(f"standard cells       {counts['standard']:7d} {areas['standard']:10.1f} um2")
print(f"taps                 {counts['tap']:7d} {areas['tap']:10.1f} um2")
print(f"macros               {counts['macro']:7d} {areas['macro']:10.1f} um2")
print(f"fill and decap       {counts['fill']:7d} {areas['fill']:10.1f} um2 (not counted)")
print(f"utilization          {percent:.2f}% (with fill {with_fill:.2f}%)")
print(f"core for {TARGET_PCT:g}%         {core_width:.3f} x {core_height:.3f} um ({rows} rows), "
      f"{needed:.1f} um2 before rounding to rows and sites (die {die_width:.3f} x {ASPECT * die_width:.3f} um at {ASPECT:g}:1)")

passed = abs(percent - TARGET_PCT) <= TOLERANCE_PCT
print(f"utilization: {'PASS' if passed else 'FAIL'} {percent:.2f}% against {TARGET_PCT:g} +/- {TOLERANCE_PCT:g}%, "
      f"standard cells {areas['standard']:.0f} um2, taps {areas['tap']:.0f} um2, macros {areas['macro']:.0f} um2, "
      f"core {core_area:.0f} um2, {TARGET_PCT:g}% at {ASPECT:g}:1 needs a core of {core_width:.3f} x {core_height:.3f} um")
sys.exit(0 if passed else 1)
