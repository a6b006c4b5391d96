#!/usr/bin/env python3
"""Replace the supply sources of a sign-off file with the lines that flow/top/bumps.tcl printed."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: update_bumps.py SIGNOFF_TOML BUMPS_OUTPUT")
    toml_path, bumps_path = sys.argv[1:]
    with open(bumps_path) as handle:
        printed = [line for line in handle.read().splitlines() if line.startswith(("# V", "sources.", "  [", "]"))]
    block = "\n".join(printed) + "\n"
    for net in ("VDD", "VSS"):
        if not re.search(rf"^sources\.{net} = \[$", block, re.M):
            sys.exit(f"update_bumps: no {net} sources in {bumps_path}")

    with open(toml_path) as handle:
        text = handle.read()
    pattern = re.compile(r"(^\[power\]\n)(?:#[^\n]*\n|sources\.\w+ = \[\n(?:  [^\n]*\n)*\]\n)+", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"update_bumps: no single [power] sources block in {toml_path}")
    text = pattern.sub(lambda match: match.group(1) + block, text)
    with open(toml_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
