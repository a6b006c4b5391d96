#!/usr/bin/env python3
"""Write the figures that runs/signoff.csv records from the sign-off reports of a run.

The file keeps its rows (level, figure); each value is taken from
build/signoff/LEVEL/report.json, and a row whose figure the report lacks fails the script.
Usage: python3 scripts/record_figures.py [runs/signoff.csv] [build/signoff]
"""
import csv
import json
import os
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "runs/signoff.csv"
reports = sys.argv[2] if len(sys.argv) > 2 else "build/signoff"
with open(path, newline="") as handle:
    rows = list(csv.reader(handle))
header, body = rows[0], rows[1:]
figures = {}
for level in sorted({row[0] for row in body}):
    with open(os.path.join(reports, level, "report.json")) as handle:
        figures[level] = json.load(handle)["figures"]
missing = [f"{level} {name}" for level, name, _ in body if name not in figures[level]]
if missing:
    sys.exit("record_figures: no figure for " + ", ".join(missing))
with open(path, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(header)
    for level, name, _ in body:
        writer.writerow([level, name, f"{figures[level][name]:.6g}"])
