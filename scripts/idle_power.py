#!/usr/bin/env python3
"""Idle over full-load standard-cell power of tdi_top's final netlists, against the specification's 15%."""
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0
SCOPE = "idle_power_bench/bench/dut"
WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
HERE = os.path.dirname(os.path.abspath(__file__))


class CannotRun(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text


def digest(paths, text):
    total = hashlib.sha256(text.encode())
    for path in paths:
        total.update(path.encode())
        with open(path, "rb") as handle:
            total.update(handle.read())
    return total.hexdigest()[:16]


def read_windows(path):
    if path is None:
        return WINDOWS
    windows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                if len(words) != 3 or words[0] not in WINDOWS:
                    raise CannotRun(f"{path}: each line is 'full|idle START_FIGURE END_FIGURE'")
                windows[words[0]] = (words[1], words[2])
    if windows.keys() != WINDOWS.keys():
        raise CannotRun(f"{path} must name both windows")
    return windows


# Cell models
# Yosys writes a model of every cell from its Liberty function. It leaves the clock
# gate out, whose behaviour Liberty gives as a state table, so that model is ours.
def cell_models(arguments, folder, masters):
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = sorted(os.path.join(library, name) for name in os.listdir(library)
                       if re.fullmatch(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?", name))
    models = os.path.join(folder, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries] + [f"write_verilog -noattr {models}"])
    status, text = run(["yosys", "-q", "-p", script], os.path.join(folder, "cells.log"))
    if status or not os.path.isfile(models):
        raise CannotRun(f"yosys wrote no cell models; see {folder}/cells.log")
    # Only the cells' pins are traced, which keeps the model's build and its dumps smaller.
    with open(models) as handle:
        text = handle.read()
    modelled = set(re.findall(r"^module (\S+?)\s*\(", text, re.M))
    lines = []
    for line in text.splitlines():
        header = re.match(r"^module \S+?\s*\((.*)\);", line)
        if header:
            pins = {pin.strip() for pin in header.group(1).split(",")}
        declared = re.match(r"^\s*(wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);", line)
        if declared and declared.group(2) not in pins:
            line = f"/*verilator tracing_off*/{line}/*verilator tracing_on*/"
        lines.append(line)
    with open(models, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(HERE, "idle_power_clock_gate.v")) as handle:
        gate = handle.read()
    gates = os.path.join(folder, "clock_gates.v")
    with open(gates, "w") as handle:
        for master in sorted(masters):
            if master.startswith("ICG") and master not in modelled:
                handle.write(gate.replace("ICGx1_ASAP7_75t_R", master))
                modelled.add(master)
    missing = sorted(master for master in masters if master not in modelled and not master.startswith("fakeram"))
    if missing:
        raise CannotRun(f"no simulation model for {', '.join(missing[:5])}")
    return [models, gates]


def masters_of(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\(", handle.read(), re.M))
    return found


def build(arguments, folder):
    root = arguments.root
    bench = [os.path.join(root, "tb/models/fakeram_256x64.sv"), os.path.join(root, "tb/models/fakeram7_256x34.sv"),
             os.path.join(root, "tb/tdi_tb.sv"), os.path.join(HERE, "idle_power_bench.sv")]
    netlists = [arguments.slice_netlist, arguments.top_netlist]
    for path in bench + netlists:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} does not exist")
    models = cell_models(arguments, folder, masters_of(netlists))
    config = os.path.join(folder, "bench.vlt")
    with open(config, "w") as handle:
        handle.write('`verilator_config\nno_inline -module "tdi_slice"\n')
    sources = [config] + bench + models + netlists

    # The slice is kept as one class for its four copies and DFG optimisation is off,
    # which together took the build from 24 to 14 minutes. The synthesized cells' names
    # begin with an underscore, which tracing skips by default.
    command = ["verilator", "--cc", "--exe", "--main", "--build", "--timing", "--trace", "--trace-underscore",
               "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-O1", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "--output-groups", str(arguments.jobs),
               "--output-split-cfuncs", "1000", "-j", str(arguments.jobs), "--top-module", "idle_power_bench",
               "--Mdir", os.path.join(folder, "sim"), "-o", "bench"] + sources
    stamp = os.path.join(folder, "sim.hash")
    key = digest(sources, " ".join(command))
    program = os.path.join(folder, "sim", "bench")
    if os.path.isfile(program) and os.path.isfile(stamp) and open(stamp).read() == key:
        print(f"idle power: gate-level model up to date ({key})")
        return program
    if os.path.isfile(stamp):
        os.remove(stamp)
    started = time.time()
    status, text = run(command, os.path.join(folder, "build.log"))
    if status or not os.path.isfile(program):
        raise CannotRun(f"the gate-level model did not build; see {folder}/build.log")
    with open(stamp, "w") as handle:
        handle.write(key)
    print(f"idle power: gate-level model built in {time.time() - started:.0f} s")
    return program


def simulate(arguments, program, folder, name, window=None):
    command = [program, "+test=workload", "+verilator+seed+1"]
    if window:
        command += [f"+window_from_ns={window[0]}", f"+window_to_ns={window[1]}", f"+window_vcd={window[2]}"]
    status, text = run(command, os.path.join(folder, f"{name}.log"), cwd=arguments.root)
    return status, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", help="file naming the bench figures that open and close each window")
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()

    for path in (arguments.top_spef, arguments.slice_spef, arguments.sdc):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} does not exist")
    windows = read_windows(arguments.windows)
    program = build(arguments, arguments.out)

    # Whole workload
    # The bench must pass on the netlists, and it prints the bounds of both windows.
    status, text = simulate(arguments, program, arguments.out, "workload")
    if status or "BENCH PASS" not in text:
        raise CannotRun(f"the workload fails on the netlists; see {arguments.out}/workload.log")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    bounds = {}
    for window, (opening, closing) in windows.items():
        if opening not in figures or closing not in figures:
            raise CannotRun(f"the workload printed no {opening} or {closing}")
        bounds[window] = (figures[opening], figures[closing])
        if not bounds[window][1] - bounds[window][0] >= 10.0:
            raise CannotRun(f"the {window} window, {bounds[window][0]} to {bounds[window][1]} ns, is not ten cycles long")
    print("idle power: windows " + ", ".join(f"{window} {low:g} to {high:g} ns" for window, (low, high) in bounds.items()))

    # One dump for each window
    # A dump is kept under the window's bounds and the model's hash, so a second
    # pairing of the same windows takes the dumps of the first.
    key = open(os.path.join(arguments.out, "sim.hash")).read()
    dumps = {window: os.path.join(arguments.out, f"window_{low:g}_{high:g}.vcd") for window, (low, high) in bounds.items()}

    def dump(window):
        path = dumps[window]
        stamp = path + ".hash"
        if os.path.isfile(path) and os.path.isfile(stamp) and open(stamp).read() == key:
            return 0, f"WINDOW {bounds[window][0]} (kept)"
        if os.path.isfile(stamp):
            os.remove(stamp)
        result = simulate(arguments, program, arguments.out, f"window_{window}", (*bounds[window], path))
        if result[0] == 0 and "WINDOW" in result[1]:
            with open(stamp, "w") as handle:
                handle.write(key)
        return result

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.jobs)) as pool:
        results = dict(zip(bounds, pool.map(dump, bounds)))
    for window, (status, text) in results.items():
        if status or "WINDOW" not in text:
            raise CannotRun(f"the {window} window's dump did not end; see {arguments.out}/window_{window}.log")

    # Power in OpenSTA
    # Reports are named by the window's bounds, like the dumps, so that another
    # pairing of the windows does not overwrite them under the wrong name.
    def power(window):
        name = f"{bounds[window][0]:g}_{bounds[window][1]:g}"
        environment = dict(os.environ, POWER_WINDOW=f"{bounds[window][0]:g} to {bounds[window][1]:g} ns",
                           POWER_VCD=dumps[window], POWER_SCOPE=SCOPE,
                           POWER_TOP_NETLIST=arguments.top_netlist, POWER_SLICE_NETLIST=arguments.slice_netlist,
                           POWER_TOP_SPEF=arguments.top_spef, POWER_SLICE_SPEF=arguments.slice_spef,
                           POWER_SDC=arguments.sdc, POWER_REPORT=os.path.join(arguments.out, f"power_{name}.rpt"))
        log = os.path.join(arguments.out, f"power_{name}.log")
        with open(log, "w") as handle:
            subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "idle_power.tcl")],
                           stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=arguments.root)
        text = open(log).read()
        found = re.search(r"^POWER (.*)$", text, re.M)
        if not found:
            raise CannotRun(f"OpenSTA gave no power for the {window} window; see {log}")
        words = found.group(1).split()
        return dict(zip(words[0::2], map(float, words[1::2])))

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.jobs)) as pool:
        powers = dict(zip(bounds, pool.map(power, bounds)))

    for window, found in powers.items():
        pins = found["annotated"] + found["unannotated"]
        share = 100.0 * found["annotated"] / pins if pins else 0.0
        print(f"idle power: {window} window {bounds[window][0]:g} to {bounds[window][1]:g} ns: standard cells "
              f"{found['cells_mw']:.4f} mW (leakage {found['cells_leakage_mw']:.4f} mW), {found['srams']:.0f} SRAMs "
              f"{found['sram_mw']:.4f} mW left out, {share:.1f}% of {pins:.0f} pins annotated")
        if share < ANNOTATED_MIN_PCT:
            raise CannotRun(f"the {window} window's dump annotates {share:.1f}% of the pins, under {ANNOTATED_MIN_PCT:g}%")
    full, idle = powers["full"]["cells_mw"], powers["idle"]["cells_mw"]
    if not full > 0.0:
        raise CannotRun(f"the full-load window has {full} mW of standard-cell power")
    ratio = 100.0 * idle / full
    passed = ratio <= LIMIT_PCT
    print(f"idle-power: {'PASS' if passed else 'FAIL'} idle {idle:.4f} mW over full load {full:.4f} mW = {ratio:.2f}% "
          f"of standard-cell power at the typical corner, at most {LIMIT_PCT:g}% "
          f"({time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as reason:
        print(f"idle-power: FAIL (cannot run) {reason}")
        sys.exit(1)
    except (OSError, ValueError, KeyError) as error:
        print(f"idle-power: FAIL (cannot run) {type(error).__name__}: {error}")
        sys.exit(1)
