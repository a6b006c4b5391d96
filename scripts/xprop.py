#!/usr/bin/env python3
"""Four-state Icarus run of one level, RTL or netlist, with no control output unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import instantiated_cells, write_cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/NAME.json, whose files are the RTL")
    parser.add_argument("--netlist", action="append", default=[],
                        help="final netlists in place of the RTL, the top level first")
    parser.add_argument("--model", action="append", default=[], help="SRAM simulation model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    start = time.time()
    view = "netlist" if args.netlist else "rtl"

    def fail(reason):
        print(f"FAIL xprop {args.name} ({view}): {reason}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    try:
        with open(args.design) as handle:
            rtl = json.load(handle)["files"]
        sources = list(args.netlist) if args.netlist else list(rtl)
        if args.patch:
            copy = os.path.join(args.work, "patched")
            shutil.rmtree(copy, ignore_errors=True)
            for path in rtl:
                os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
                shutil.copy(path, os.path.join(copy, path))
            with open(args.patch) as handle:
                result = subprocess.run(["patch", "-p1", "-d", copy], stdin=handle, capture_output=True, text=True)
            if result.returncode != 0:
                return fail(f"{args.patch} does not apply: {result.stdout.strip()}")
            sources = [os.path.join(copy, path) for path in rtl]
        models = os.path.join(args.work, "cells.v")
        write_cell_models(instantiated_cells(sources), models)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        return fail(f"cannot prepare the run: {error}")

    # Icarus skips the RTL's concurrent assertions, which the sign-off bench runs.
    binary = os.path.join(args.work, "xprop.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", args.bench_top,
               models] + args.model + sources + [args.bench]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        return fail("the sources do not compile")
    compiled = time.time()

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("XPROP unknown"):
            print("  " + line[len("XPROP "):])
    verdicts = [line for line in lines if re.match(r"XPROP (PASS|FAIL) ", line)]
    if result.returncode != 0 or len(verdicts) != 1:
        print("\n".join(lines[-10:] + result.stderr.splitlines()[-10:]))
        return fail("the bench gave no verdict")
    verdict, figures = re.match(r"XPROP (PASS|FAIL) [^:]*: (.*)", verdicts[0]).groups()
    print(f"{verdict} xprop {args.name} ({view}): {figures}, compile {compiled - start:.0f} s, "
          f"run {time.time() - compiled:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
