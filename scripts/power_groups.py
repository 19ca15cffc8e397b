#!/usr/bin/env python3
"""Per-instance power of csie or a derivative such as csie16 split into groups of the design."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from tops import Top, TopError

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock_tree", "clock_gates", "registers", "lanes", "broadcast", "engines", "interface", "other",
          "srams"]
# fixed figures of the macros in mW each, on top of their Liberty power, from the sign-off limits
FIXED_MW = {"fakeregfile_64x64": 1.5, "fakeram_256x128": 4.0}

SRAM = re.compile(r"^fake(ram|regfile)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP|TIEHI|TIELO)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|cts|memory_clock_buffer|axi_clk_balance)")
PORT_BUFFER_NAME = re.compile(r"^(input|output|port_buffer_?)\d+$")
REPAIR_NAME = re.compile(r"^(hold|rebuffer|remap|load_slew|split|wire|max_cap|max_length)\d+$")
BROADCAST_REGISTER = re.compile(r"^u_vector\.broadcast\[")
FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

UNIT_GROUPS = [
    (re.compile(r"^g_lane\["), "lanes"),
    (re.compile(r"^u_vector\."), "broadcast"),
    (re.compile(r"^(u_beam|u_delay|u_quant|u_despread|u_pilot|u_subband|u_sequencer|u_seq\w*|g_subband_ram\[)"),
     "engines"),
    (re.compile(r"^(u_axi|u_regs|u_sync|u_axi_sync)\b"), "interface"),
]


class CannotRun(Exception):
    pass


def local(name, prefix):
    """A flat name with the prefix of csie's core taken off (u_csie. in csie16); other names stay as they are."""
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def unit_group(name):
    for pattern, group in UNIT_GROUPS:
        if pattern.match(name):
            return group
    return None


def unit_of(name):
    """Leading scope of a flat instance name, or 'top level' for a cell of csie itself."""
    head = name.split(".", 1)[0]
    return head if "." in name else "top level"


def classify(name, cell, repair_driver=None, prefix=""):
    """Group and part of one instance; repair_driver resolves unnamed repair cells where a netlist is given."""
    base = FLAVOUR.sub("", cell)
    original = name
    name = local(name, prefix)
    if SRAM.match(cell):
        return "srams", cell
    if PHYSICAL.match(base):
        return "other", "fill, tap, decap and tie"
    if CLOCK_TREE_NAME.match(name):
        if not BUFFER_OR_INVERTER.match(base):
            raise CannotRun(f"clock tree name {name} on {cell}, which is no buffer or inverter")
        return "clock_tree", name.split("_")[0]
    if CLOCK_GATE.match(base):
        return "clock_gates", unit_of(name)
    if REGISTER.match(base):
        if BROADCAST_REGISTER.match(name):
            return "broadcast", "broadcast register"
        return "registers", unit_of(name)
    if PORT_BUFFER_NAME.match(name):
        return "other", "port buffers"
    if REPAIR_NAME.match(name):
        kind = REPAIR_NAME.match(name).group(1)
        if repair_driver is not None:
            source = repair_driver(original)
            if source is not None:
                source = local(source, prefix)
                group = unit_group(source)
                if group is not None:
                    return group, f"{kind} cells after {unit_of(source)}"
        return "other", f"{kind} cells"
    group = unit_group(name)
    if group is not None:
        if group == "broadcast" and ".broadcast[" in name:
            return group, "broadcast register clones and buffers"
        return group, unit_of(name)
    return "other", "top level"


# netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^(){}]*?|\{[^}]*\})\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_connectivity(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    inputs = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = []
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{") or not net.strip():
                continue
            net = clean(net)
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                pins.append(net)
        inputs[name] = pins
    if not inputs:
        raise CannotRun(f"no instances in {path}")
    return inputs, driver


def repair_resolver(inputs, driver, prefix=""):
    memo = {}

    def resolve(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = None
        found = None
        if depth < 64:
            for net in inputs.get(name, []):
                source = driver.get(net)
                if source is None:
                    continue
                if REPAIR_NAME.match(local(source, prefix)):
                    source = resolve(source, depth + 1)
                if source is not None and unit_group(local(source, prefix)) is not None:
                    found = source
                    break
        memo[name] = found
        return found

    return resolve


# table

def read_table(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CannotRun(f"{path} does not start with the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CannotRun(f"{path}:{number}: unparsed line {line[:80]!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed number in {line[:80]!r}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
            raise CannotRun(f"{path}:{number}: components do not add up to the total of {fields[0]}")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise CannotRun(f"{path} has no instances")
    return rows


def split(rows, repair_driver=None, prefix=""):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macro_counts = defaultdict(int)
    for name, cell, internal, switching, leakage, _ in rows:
        group, part = classify(name, cell, repair_driver, prefix)
        fixed = 0.0
        if group == "srams":
            if cell not in FIXED_MW:
                raise CannotRun(f"no fixed figure for the macro {cell}")
            fixed = FIXED_MW[cell] * 1e-3
            macro_counts[cell] += 1
        for table, key in ((totals, group), (parts, (group, part))):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += fixed
    return totals, parts, macro_counts


def mw(value):
    return f"{value * 1e3:.4f}"


def write_groups(totals, parts, target, detail):
    lines = ["group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw"]
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    cells = [0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        count, internal, switching, leakage, fixed = totals.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        if group == "srams":
            lines.append(f"srams_liberty\t{count}\t{mw(internal)}\t{mw(switching)}\t{mw(leakage)}\t{mw(0)}\t"
                         f"{mw(internal + switching + leakage)}")
            lines.append(f"srams_with_fixed\t{count}\t{mw(internal)}\t{mw(switching)}\t{mw(leakage)}\t{mw(fixed)}\t"
                         f"{mw(internal + switching + leakage + fixed)}")
        else:
            lines.append(f"{group}\t{count}\t{mw(internal)}\t{mw(switching)}\t{mw(leakage)}\t{mw(0)}\t"
                         f"{mw(internal + switching + leakage)}")
            for index, value in enumerate((count, internal, switching, leakage, fixed)):
                cells[index] += value
        for index, value in enumerate((count, internal, switching, leakage, fixed)):
            grand[index] += value
    lines.append(f"standard_cells\t{cells[0]}\t{mw(cells[1])}\t{mw(cells[2])}\t{mw(cells[3])}\t{mw(0)}\t"
                 f"{mw(cells[1] + cells[2] + cells[3])}")
    lines.append(f"total_liberty\t{grand[0]}\t{mw(grand[1])}\t{mw(grand[2])}\t{mw(grand[3])}\t{mw(0)}\t"
                 f"{mw(grand[1] + grand[2] + grand[3])}")
    lines.append(f"total_with_fixed\t{grand[0]}\t{mw(grand[1])}\t{mw(grand[2])}\t{mw(grand[3])}\t{mw(grand[4])}\t"
                 f"{mw(sum(grand[1:]))}")
    Path(target).write_text("\n".join(lines) + "\n")

    if detail:
        rows = ["group\tpart\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw"]
        for (group, part), (count, internal, switching, leakage, fixed) in sorted(
                parts.items(), key=lambda item: (GROUPS.index(item[0][0]), -sum(item[1][1:]))):
            rows.append(f"{group}\t{part}\t{count}\t{mw(internal)}\t{mw(switching)}\t{mw(leakage)}\t{mw(fixed)}\t"
                        f"{mw(internal + switching + leakage + fixed)}")
        Path(detail).write_text("\n".join(rows) + "\n")
    return sum(grand[1:])


def expected_total(argument):
    """A figure in mW, or a sign-off report whose power_mw is taken."""
    try:
        return float(argument)
    except ValueError:
        pass
    try:
        return float(json.loads(Path(argument).read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"no power_mw figure in {argument}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-instance power: instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("-o", "--output", required=True, help="groups in mW")
    parser.add_argument("--detail", help="groups split by unit or kind of cell")
    parser.add_argument("--netlist", help="flat netlist, to place unnamed repair cells with the unit that drives them")
    parser.add_argument("--expect-total", help="total with the fixed figures in mW, or a sign-off report.json")
    parser.add_argument("--top", default="csie", help="the macro, csie or csie16, for the prefix of its core's names")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    arguments = parser.parse_args()

    try:
        try:
            prefix = Top(arguments.top).prefix
        except TopError as error:
            raise CannotRun(str(error))
        rows = read_table(arguments.table)
        resolver = None
        if arguments.netlist:
            resolver = repair_resolver(*read_connectivity(arguments.netlist), prefix)
        totals, parts, macro_counts = split(rows, resolver, prefix)
        total = write_groups(totals, parts, arguments.output, arguments.detail)
        expected = expected_total(arguments.expect_total) if arguments.expect_total else None
    except CannotRun as error:
        print(f"FAIL power groups cannot run: {error}")
        return 1

    print(Path(arguments.output).read_text(), end="")
    counts = ", ".join(f"{count} {cell}" for cell, count in sorted(macro_counts.items()))
    print(f"{len(rows)} instances, fixed figures added for {counts or 'no macros'}")
    if expected is None:
        return 0
    difference = total * 1e3 - expected
    verdict = abs(difference) <= arguments.tolerance_mw
    print(f"{'PASS' if verdict else 'FAIL'} power groups: total with fixed figures {total * 1e3:.4f} mW against "
          f"{expected:.4f} mW expected (difference {difference:+.4f} mW, tolerance {arguments.tolerance_mw} mW)")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
