#!/usr/bin/env python3
"""Compares two timing models of the block written by make handoff: every table value of every arc, the pin
capacitances, and the clock tree paths (insertion) at 0 ps input transition. Lists each arc whose values moved by
more than a threshold. Exits 2 when a model cannot be read or the two have different arcs."""
import argparse
import re
import sys

TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(")
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)


def read_model(path):
    text = open(path).read()
    arcs = {}
    caps = {}
    pin = None
    related = None
    kind = None
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'^\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            related = None
            kind = None
        match = re.match(r'^\s*capacitance\s*:\s*([-\d.eE+]+)', line)
        if match and pin:
            caps[pin] = float(match.group(1))
        if re.match(r"^\s*timing\(\)", line):
            related = None
            kind = None
        match = re.match(r'^\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = TABLE.match(line)
        if match and pin:
            block = []
            while ";" not in lines[index] or "values" not in "".join(block + [lines[index]]):
                block.append(lines[index])
                index += 1
            block.append(lines[index])
            values = VALUES.search("\n".join(block))
            if not values:
                raise ValueError(f"{path}: unparsed table of {pin} near line {index + 1}")
            numbers = [float(value) for value in re.findall(r"[-\d.eE+]+", values.group(1).replace("\\", ""))]
            key = (pin, related or "-", kind or "combinational", match.group(1))
            if key in arcs:
                key = key + (len([k for k in arcs if k[:4] == key]),)
            arcs[key] = numbers
        index += 1
    if not arcs:
        raise ValueError(f"{path}: no timing table")
    return arcs, caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold-ps", type=float, default=0.5)
    args = parser.parse_args()
    try:
        old_arcs, old_caps = read_model(args.old)
        new_arcs, new_caps = read_model(args.new)
    except (OSError, ValueError) as error:
        print(f"FAIL compare views cannot run: {error}")
        return 2
    if set(old_arcs) != set(new_arcs):
        only_old = sorted(set(old_arcs) - set(new_arcs))[:5]
        only_new = sorted(set(new_arcs) - set(old_arcs))[:5]
        print(f"FAIL compare views: the arcs differ, e.g. only old {only_old}, only new {only_new}")
        return 2
    print(f"{len(old_arcs)} tables in both models")
    print("clock tree paths at 0 ps input transition (first table value), old -> new:")
    for key in sorted(old_arcs):
        if key[2] in ("min_clock_tree_path", "max_clock_tree_path"):
            print(f"  {key[0]:10s} {key[2]:20s} {key[3]:10s} {old_arcs[key][0]:8.2f} -> {new_arcs[key][0]:8.2f}"
                  f"  ({new_arcs[key][0] - old_arcs[key][0]:+.2f})")
    moved = []
    reshaped = []
    for key in sorted(old_arcs):
        old, new = old_arcs[key], new_arcs[key]
        if len(old) != len(new):
            reshaped.append(key)
            continue
        worst = max(abs(a - b) for a, b in zip(old, new))
        if worst > args.threshold_ps:
            moved.append((key, worst, max(new[i] - old[i] for i in range(len(old))),
                          min(new[i] - old[i] for i in range(len(old)))))
    print(f"tables whose index count changed (values not compared): {len(reshaped)}")
    for key in reshaped:
        print(f"  {key[0]:22s} {key[1]:8s} {key[2]:22s} {key[3]}")
    by_kind = {}
    for key, worst, up, down in moved:
        by_kind.setdefault(key[2] + "/" + key[3], []).append(worst)
    print(f"tables with a value moved by more than {args.threshold_ps} ps: {len(moved)} of {len(old_arcs)}")
    for kind in sorted(by_kind):
        values = by_kind[kind]
        print(f"  {kind:45s} {len(values):4d} tables, largest move {max(values):7.2f} ps")
    for key, worst, up, down in sorted(moved, key=lambda item: -item[1])[:40]:
        print(f"  {key[0]:22s} {key[1]:8s} {key[2]:22s} {key[3]:16s} moved {down:+8.2f} to {up:+8.2f} ps")
    cap_moves = [(pin, old_caps[pin], new_caps.get(pin)) for pin in sorted(old_caps)
                 if new_caps.get(pin) is None or abs(new_caps[pin] - old_caps[pin]) > 1e-4]
    print(f"pin capacitances changed by more than 0.0001 fF: {len(cap_moves)}")
    for pin, old, new in cap_moves[:20]:
        print(f"  {pin} {old} -> {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
