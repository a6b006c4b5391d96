#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist, against the specification's 35%."""
import argparse
import re
import sys

LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Cells that carry no logic are left out of both counts. The netlists written for
# sign-off hold no taps or fill, but a netlist written with them must give the same share.
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def cannot_run(reason):
    print(f"vt-share: FAIL (cannot run) {reason}")
    sys.exit(1)


def count(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    if not re.search(r"^\s*module\s", text, re.M):
        cannot_run(f"{path} holds no Verilog module")
    flavours = dict.fromkeys(FLAVOURS.values(), 0)
    left_out = {}
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL|SRAM)", master)
        if not match:
            left_out[master] = left_out.get(master, 0) + 1
        elif NOT_LOGIC.match(master):
            left_out[master] = left_out.get(master, 0) + 1
        else:
            flavours[FLAVOURS[match.group(1)]] += 1
    return flavours, left_out


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "COPIES"),
                    help="a level's name, its netlist and the number of its copies on the die")
arguments = parser.parse_args()

rows = []
whole = dict.fromkeys(FLAVOURS.values(), 0)
for name, path, copies in arguments.level:
    flavours, left_out = count(path)
    cells = sum(flavours.values())
    if cells == 0:
        cannot_run(f"{path} has no standard cell")
    share = 100.0 * flavours["SLVT"] / cells
    rows.append((name, cells, flavours, share))
    for flavour, number in flavours.items():
        whole[flavour] += number * int(copies)
    print(f"{name}: {path}")
    print(f"  {cells} cells: " + ", ".join(f"{flavour} {number}" for flavour, number in flavours.items()))
    print(f"  left out: " + (", ".join(f"{master} {number}" for master, number in sorted(left_out.items())) or "none"))
    print(f"  SLVT {share:.2f}%")

cells = sum(whole.values())
share = 100.0 * whole["SLVT"] / cells
print(f"die ({' + '.join(f'{copies} x {name}' for name, _, copies in arguments.level)}): {cells} cells, SLVT {share:.2f}%")

passed = all(row[3] <= LIMIT_PCT for row in rows)
figures = ", ".join(f"{name} {row_share:.2f}% of {row_cells}" for name, row_cells, _, row_share in rows)
print(f"vt-share: {'PASS' if passed else 'FAIL'} SLVT {figures}, die {share:.2f}% of {cells}, at most {LIMIT_PCT:g}%")
sys.exit(0 if passed else 1)
