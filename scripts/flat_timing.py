#!/usr/bin/env python3
"""Flat timing of tdi_top with the slices' netlists and each level's parasitics, every mode at SS and FF."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

MODES = ("func", "mbist", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
HERE = os.path.dirname(os.path.abspath(__file__))


def cannot_run(reason):
    print(f"flat-timing: FAIL (cannot run) {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef", required=True, help="the top's parasitics, with CORNER in place of SS or FF")
parser.add_argument("--slice-spef", required=True, help="the slice's parasitics, with CORNER in place of SS or FF")
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()

# Inputs
# Parasitics are required: without them the timer would take wires as ideal and
# the paths between the levels, which this check is for, would look fast.
sessions = [(mode, corner) for mode in arguments.modes for corner in CORNERS]
inputs = [arguments.top_netlist, arguments.slice_netlist, arguments.sdc]
for corner in CORNERS:
    inputs += [arguments.top_spef.replace("CORNER", corner), arguments.slice_spef.replace("CORNER", corner)]
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    cannot_run(f"missing {', '.join(missing)}")
os.makedirs(arguments.out, exist_ok=True)
sys.stdout.reconfigure(line_buffering=True)
started = time.time()


def session(mode, corner):
    name = f"{mode}_{corner}"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=arguments.sdc,
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_SLICE_NETLIST=arguments.slice_netlist,
                       FLAT_TOP_SPEF=arguments.top_spef.replace("CORNER", corner),
                       FLAT_SLICE_SPEF=arguments.slice_spef.replace("CORNER", corner),
                       FLAT_REPORT=os.path.join(arguments.out, f"{name}.rpt"))
    log = os.path.join(arguments.out, f"{name}.log")
    with open(log, "w") as handle:
        subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "flat_timing.tcl")],
                       stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        found = re.search(r"^FLAT \S+ \S+ (.*)$", handle.read(), re.M)
    if not found:
        return None
    words = found.group(1).split()
    figures = {}
    for at, word in enumerate(words):
        if re.fullmatch(r"[a-z_]+", word):
            figures[word] = [float(value) for value in words[at + 1:at + 3] if re.fullmatch(r"-?([\d.]+|inf)", value, re.I)]
    return figures


with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    results = dict(zip(sessions, pool.map(lambda pair: session(*pair), sessions)))

broken = [f"{mode} {corner}" for (mode, corner), figures in results.items() if figures is None]
if broken:
    cannot_run(f"no result from {', '.join(broken)}; see {arguments.out}")

print(f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'cross setup':>12} {'cross hold':>11} "
      f"{'insertion':>15} {'skew':>7} {'unannotated':>11} {'time':>6}")
worst = {"setup": None, "hold": None}
for (mode, corner), figures in results.items():
    low, high = figures["insertion"]
    print(f"{mode:6} {corner:6} {figures['setup'][0]:8.3f} {figures['hold'][0]:8.3f} {figures['cross_setup'][0]:12.3f} "
          f"{figures['cross_hold'][0]:11.3f} {low:7.3f}-{high:<7.3f} {figures['skew'][0]:7.3f} "
          f"{figures['unannotated'][0]:11.0f} {figures['seconds'][0]:5.0f}s")
    for side in worst:
        if worst[side] is None or figures[side][0] < worst[side][0]:
            worst[side] = (figures[side][0], mode, corner)
unannotated = max(figures["unannotated"][0] for figures in results.values())
passed = worst["setup"][0] >= 0.0 and worst["hold"][0] >= 0.0 and unannotated == 0
print(f"flat-timing: {'PASS' if passed else 'FAIL'} worst setup {worst['setup'][0]:.3f} ns ({worst['setup'][1]} "
      f"{worst['setup'][2]}), worst hold {worst['hold'][0]:.3f} ns ({worst['hold'][1]} {worst['hold'][2]}), "
      f"{unannotated:.0f} unannotated loaded nets, {len(sessions)} sessions in {time.time() - started:.0f} s; "
      f"reports in {arguments.out}")
sys.exit(0 if passed else 1)
