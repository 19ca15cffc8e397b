#!/usr/bin/env python3
"""Pairs every register clone of a routed csie netlist with its original and checks that the two are one register
in function, then writes a copy of the netlist in which every clone is removed and its loads are moved to the
output of its original."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from scan_shift import BUFFER, INVERTER, CannotRun, read_netlist

CLONE = re.compile(r"^(?P<original>.+)_clone(?P<index>\d+)$")
REGISTER_PINS = {"CLK", "D", "QN"}
FUNCTION = re.compile(r"(?P<function>[A-Z0-9]+?)x\d+(?:p\d+)?[A-Za-z]*_ASAP7_75t_(?:L|SL|R)")
STATEMENT = re.compile(r"^\s*(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
NET = r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?"
CONNECTION = re.compile(r"(\.\w+\(\s*)(" + NET + r")(\s*\))")


def is_register(pins):
    return REGISTER_PINS <= pins.keys()


def function_of(master):
    """The cell function of a kit cell, without its drive strength and threshold flavour."""
    match = FUNCTION.fullmatch(master)
    return match.group("function") if match else master


def read_report(path):
    """Clone count of each register in the report, by its name in the netlist."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != ["register", "loads", "clones"]:
        raise CannotRun(f"{path}: no head line 'register loads clones'")
    counts = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) < 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        # the database escapes brackets, the netlist writer does not
        name = re.sub(r"\\(.)", r"\1", fields[0])
        if name in counts:
            raise CannotRun(f"{path}:{number}: {name} is listed twice")
        counts[name] = int(fields[2])
    return counts


def pair_clones(instances):
    pairs = []
    problems = []
    for name, (master, pins) in sorted(instances.items()):
        match = CLONE.match(name)
        if not match:
            continue
        original = match.group("original")
        if not is_register(pins):
            problems.append(f"{name} ({master}) is not a register")
        elif original not in instances:
            problems.append(f"{name} has no original {original} in the netlist")
        elif not is_register(instances[original][1]):
            problems.append(f"the original of {name}, {original}, is not a register")
        elif CLONE.match(original):
            problems.append(f"the original of {name}, {original}, is a clone itself")
        else:
            pairs.append((name, original))
    return pairs, problems


def compare_with_report(pairs, counts):
    found = defaultdict(int)
    for _, original in pairs:
        found[original] += 1
    problems = []
    for original in sorted(set(found) | {name for name, count in counts.items() if count}):
        expected = counts.get(original)
        if expected is None:
            problems.append(f"{original} has {found[original]} clones in the netlist and is not in the report")
        elif found[original] != expected:
            problems.append(f"{original} has {found[original]} clones in the netlist and {expected} in the report")
    # placement numbers the load groups of a register from 0 and the register keeps one of them
    for clone, original in pairs:
        index = int(CLONE.match(clone).group("index"))
        if original in counts and index > counts[original]:
            problems.append(f"{clone} is numbered beyond the {counts[original]} clones of the report")
    return problems


# drivers

class Drivers:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.gates = {}
        self.driven = defaultdict(list)
        for name, (master, pins) in instances.items():
            if BUFFER.match(master) or INVERTER.match(master):
                output = pins.get("Y")
                if output is not None:
                    self.gates[output] = name
                    self.driven[output].append(name)
        # tie cells stand for their constant: repair gives each load of a constant its own tie cell
        self.ties = {}
        for name, (master, pins) in instances.items():
            for tie, pin, value in (("TIELO", "L", "constant 0"), ("TIEHI", "H", "constant 1")):
                if master.startswith(tie) and pins.get(pin) is not None:
                    self.ties[pins[pin]] = value
                    self.driven[pins[pin]].append(name)
        self.assigned = defaultdict(list)
        for left, right in assigns:
            self.assigned[left].append(right)

    def source(self, net):
        """The net behind buffers, inverters and assigns, and whether the inverters invert it."""
        parity = 0
        seen = set()
        while True:
            if net in seen:
                raise CannotRun(f"a loop of buffers through {net}")
            seen.add(net)
            if len(self.driven[net]) + len(self.assigned[net]) > 1:
                return net, parity, f"{net} has several drivers"
            if self.assigned[net]:
                net = self.assigned[net][0]
                continue
            if net in self.ties:
                return self.ties[net], parity, None
            gate = self.gates.get(net)
            if gate is None:
                return net, parity, None
            master, pins = self.instances[gate]
            if INVERTER.match(master):
                parity ^= 1
            net = pins.get("A")
            if net is None:
                return None, parity, f"{gate} has no input net"


def check_pair(clone, original, instances, drivers):
    """Reasons why the clone may not hold the value of its original, or none."""
    problems = []
    clone_master, clone_pins = instances[clone]
    original_master, original_pins = instances[original]
    if function_of(clone_master) != function_of(original_master):
        problems.append(f"{clone} is a {clone_master} and its original a {original_master}")
    if set(clone_pins) != set(original_pins):
        problems.append(f"{clone} has pins {sorted(clone_pins)} and its original {sorted(original_pins)}")
    if clone_pins.get("QN") is None:
        problems.append(f"{clone} drives no net")

    # timing repair copies the inverter in front of some D pins, so inverters count on D as on clock and enable
    for pin in ("D", "CLK", "SE"):
        if pin not in original_pins:
            continue
        sources = []
        for name, pins in ((clone, clone_pins), (original, original_pins)):
            net = pins.get(pin)
            if net is None:
                problems.append(f"{name}/{pin} is not connected")
                break
            root, parity, fault = drivers.source(net)
            if fault:
                problems.append(f"{name}/{pin}: {fault}")
                break
            sources.append((root, parity))
        if len(sources) == 2 and sources[0] != sources[1]:
            (clone_root, clone_parity), (original_root, original_parity) = sources
            problems.append(f"{clone}/{pin} comes from {clone_root}{' inverted' * clone_parity}, "
                            f"{original}/{pin} from {original_root}{' inverted' * original_parity}")
    return problems


# merged netlist

class Statements:
    """Where each instance statement of a netlist text begins and ends."""

    def __init__(self, text, instances):
        self.text = text
        self.instances = instances
        self.starts = {}
        for match in STATEMENT.finditer(text):
            name = match.group("name")
            self.starts[name[1:] if name.startswith("\\") else name] = (match.start(), match.group("master"))

    def span(self, name):
        if name not in self.starts or self.starts[name][1] != self.instances[name][0]:
            raise CannotRun(f"cannot find the statement of {name}")
        begin = self.starts[name][0]
        return begin, self.text.index(";", begin) + 1

    def net(self, name, pin):
        """The net on a pin as it is written, escaped names with their closing space."""
        begin, end = self.span(name)
        match = re.search(r"\." + pin + r"\(\s*(" + NET + r")\s*\)", self.text[begin:end])
        if not match:
            raise CannotRun(f"cannot read the {pin} net of {name}")
        net = match.group(1).strip()
        return net + " " if net.startswith("\\") else net


def merge(path, pairs, instances, output):
    """Copy of the netlist without the clones, each clone's loads on the output net of its original."""
    text = Path(path).read_text()
    statements = Statements(text, instances)

    moved = {}
    removed = []
    for clone, original in pairs:
        wire = statements.net(clone, "QN")
        if not wire.startswith("\\"):
            raise CannotRun(f"{clone} drives {wire}, which is not a wire of its own")
        if wire in moved:
            raise CannotRun(f"{clone} drives {wire.strip()}, which another clone drives too")
        moved[wire] = statements.net(original, "QN")
        removed.append(statements.span(clone))

    # clone statements and the wires of their outputs out, then every connection to those wires moved
    declarations = {f"wire {wire};" for wire in moved}
    pieces = []
    position = 0
    for begin, end in sorted(removed):
        pieces.append(text[position:begin])
        position = end
    pieces.append(text[position:])
    lines = "".join(pieces).split("\n")
    kept = [line for line in lines if line.strip() not in declarations]
    if len(lines) - len(kept) != len(moved):
        raise CannotRun(f"{len(lines) - len(kept)} clone output wires declared, {len(moved)} expected")
    merged = "\n".join(kept)

    count = 0

    def move(match):
        nonlocal count
        net = match.group(2).rstrip()
        if net.startswith("\\") and net + " " in moved:
            count += 1
            return match.group(1) + moved[net + " "] + match.group(3)
        return match.group(0)

    merged = CONNECTION.sub(move, merged)
    for wire in moved:
        if wire in merged:
            raise CannotRun(f"{wire.strip()} is still named in the merged netlist outside a plain connection")
    Path(output).write_text(merged)
    return count


OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "CON", "SN"}


def load_counts(instances):
    loads = defaultdict(int)
    for name, (master, pins) in instances.items():
        if CLONE.match(name):
            continue
        for pin, net in pins.items():
            if net is not None and pin not in OUTPUT_PINS:
                loads[net] += 1
    return loads


def check_merged(output, pairs, instances):
    """The merged netlist read back: no clone left, and each original drives its clones' loads as well."""
    merged, _, _ = read_netlist(output)
    problems = []
    left = [name for name in merged if CLONE.match(name)]
    if left:
        problems.append(f"{len(left)} clones left in the merged netlist, such as {left[0]}")
    if len(merged) != len(instances) - len(pairs):
        problems.append(f"{len(merged)} instances in the merged netlist, {len(instances) - len(pairs)} expected")

    # loads on pins of other clones go with them
    loads = load_counts(instances)
    merged_loads = load_counts(merged)
    clones_of = defaultdict(list)
    for clone, original in pairs:
        clones_of[original].append(clone)
    for original, clones in clones_of.items():
        net = instances[original][1]["QN"]
        expected = loads[net] + sum(loads[instances[clone][1]["QN"]] for clone in clones)
        if merged_loads[net] != expected:
            problems.append(f"{original} drives {merged_loads[net]} pins in the merged netlist, {expected} expected")
        for clone in clones:
            if merged_loads[instances[clone][1]["QN"]]:
                problems.append(f"the output net of {clone} still has loads in the merged netlist")
    return problems


def damage(path, pairs, instances, assigns, output):
    """Copy of the netlist in which the first clone takes its D from the D net of another register."""
    clone, original = pairs[0]
    drivers = Drivers(instances, assigns)
    source = drivers.source(instances[original][1]["D"])[:2]
    other = next((name for name, (master, pins) in sorted(instances.items())
                  if is_register(pins) and not CLONE.match(name) and pins.get("D") is not None
                  and drivers.source(pins["D"])[:2] != source), None)
    if other is None:
        raise CannotRun("no other register to take a D net from")
    text = Path(path).read_text()
    statements = Statements(text, instances)
    net = statements.net(other, "D")
    begin, end = statements.span(clone)
    changed, done = re.subn(r"\.D\(\s*(" + NET + r")\s*\)", lambda match: f".D({net})", text[begin:end], count=1)
    if not done:
        raise CannotRun(f"cannot rewire D of {clone}")
    Path(output).write_text(text[:begin] + changed + text[end:])
    print(f"damage: {clone} takes its D from {net.strip()}, the D net of {other}")


def print_failure(check, problems, path):
    for problem in problems[:20]:
        print(f"  {problem}")
    print(f"FAIL {check}: {len(problems)} problems in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed flat netlist")
    parser.add_argument("--report", required=True, help="clone report written at placement")
    parser.add_argument("-o", "--output", help="write the pairs here, one 'clone original' a line")
    parser.add_argument("--merged", help="write the netlist without clones here")
    parser.add_argument("--damage", metavar="NETLIST",
                        help="write a copy in which one clone takes its D from another net, and check nothing")
    arguments = parser.parse_args()

    try:
        instances, assigns, _ = read_netlist(arguments.netlist)
        counts = read_report(arguments.report)
        pairs, problems = pair_clones(instances)
        if arguments.damage:
            if not pairs:
                raise CannotRun("no clone to damage")
            damage(arguments.netlist, pairs, instances, assigns, arguments.damage)
            return 0
        problems += compare_with_report(pairs, counts)
        drivers = Drivers(instances, assigns)
        for clone, original in pairs:
            problems += check_pair(clone, original, instances, drivers)
    except CannotRun as error:
        print(f"FAIL clone pairs cannot run: {error}")
        return 2

    if problems:
        print_failure("clone pairs", problems, arguments.netlist)
        return 1

    if arguments.output:
        Path(arguments.output).write_text("".join(f"{clone} {original}\n" for clone, original in pairs))
    originals = len({original for _, original in pairs})
    print(f"PASS clone pairs: {len(pairs)} clones of {originals} registers, as in the report, each with the D, "
          f"clock and scan enable sources and the function of its original")

    if arguments.merged:
        try:
            moved = merge(arguments.netlist, pairs, instances, arguments.merged)
            problems = check_merged(arguments.merged, pairs, instances)
        except CannotRun as error:
            print(f"FAIL merged netlist cannot be written: {error}")
            return 2
        if problems:
            print_failure("merged netlist", problems, arguments.merged)
            return 1
        print(f"PASS merged netlist: {len(pairs)} clones removed, {moved} loads moved to their originals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
