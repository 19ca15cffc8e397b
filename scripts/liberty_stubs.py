#!/usr/bin/env python3
"""Port-only Verilog modules for the kit cells that the RTL instantiates, read from Liberty, for lint."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(input|output|inout)\"?", re.S)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    wanted = set()
    for path in args.rtl:
        wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", Path(path).read_text(), re.M))

    found = {}
    for path in args.lib:
        text = read(path)
        starts = [(match.start(), match[1]) for match in CELL.finditer(text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name in wanted and name not in found:
                found[name] = PIN.findall(text[start:end])

    missing = sorted(wanted - found.keys())
    if missing:
        sys.exit(f"liberty_stubs.py: no Liberty cell for {', '.join(missing)}")
    for name, pins in sorted(found.items()):
        ports = ", ".join(f"{direction} logic {pin}" for pin, direction in pins)
        print(f"module {name} ({ports});\nendmodule\n")


if __name__ == "__main__":
    main()
