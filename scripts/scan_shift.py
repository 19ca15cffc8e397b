#!/usr/bin/env python3
"""Scan shift simulation of a netlist of csie or a derivative such as csie16, with stitched chains."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from tops import Top, TopError

CHAINS = 16
OVERLAP = 256
CELL_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MODEL_FILES = {
    "AO": "asap7sc7p5t_AO_RVT_TT_201020.v",
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "OA": "asap7sc7p5t_OA_RVT_TT_201020.v",
    "SEQ": "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
}
PHYSICAL_MODELS = "empty.v"
BENCH = "tests/scan/csie_scan_tb.sv"
TOP = "csie_scan_tb"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class CannotRun(Exception):
    pass


# netlist

def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word[1:] if word.startswith("\\") else word


def netlist_module(path):
    """Name of the first module of a netlist."""
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+\\?([^\s(]+)", line)
                if match:
                    return match.group(1)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    raise CannotRun(f"no module in {path}")



def netlist_top(name, netlist):
    """The macro of that name, which must be the module of the netlist."""
    try:
        top = Top(name)
    except TopError as error:
        raise CannotRun(str(error))
    module = netlist_module(netlist)
    if module != top.name:
        raise CannotRun(f"{netlist} is a netlist of {module}, not {top.name}")
    return top

def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    words = list(tokens(text))
    instances = {}
    assigns = []
    ports = {}
    position = 0
    count = len(words)

    def net_at(start):
        """One net reference at start: a name with an optional bit, or a constant."""
        name = words[start]
        if start + 3 < count and words[start + 1] == "[" and words[start + 3] == "]":
            return f"{name}[{words[start + 2]}]", start + 4
        return name, start + 1

    while position < count:
        word = words[position]
        if word in ("module", "endmodule"):
            position += 1
            if word == "module":
                while words[position] != ";":
                    position += 1
                position += 1
            continue
        if word in ("input", "output", "wire", "inout"):
            end = words.index(";", position)
            width = 1
            names = words[position + 1:end]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            if word in ("input", "output"):
                for name in names:
                    if name != ",":
                        ports[name] = (word, width)
            position = end + 1
            continue
        if word == "assign":
            left, after = net_at(position + 1)
            if words[after] != "=":
                raise CannotRun(f"unparsed assign to {left}")
            right, after = net_at(after + 1)
            if words[after] != ";":
                raise CannotRun(f"unparsed assign to {left}: only plain nets are read")
            assigns.append((left, right))
            position = after + 1
            continue
        # an instance: master, name, then a list of named connections
        master, name = word, words[position + 1]
        if words[position + 2] != "(":
            raise CannotRun(f"unparsed statement at {master} {name}")
        pins = {}
        position += 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise CannotRun(f"unparsed connection of {name}")
            pin = words[position + 1]
            if words[position + 3] == ")":
                pins[pin] = None
                position += 4
                continue
            if words[position + 3] == "{":
                # bus connections occur on the memories alone, which no chain passes through
                if SCAN_FLOP.match(master) or BUFFER.match(master) or INVERTER.match(master):
                    raise CannotRun(f"unparsed connection {pin} of {name}")
                position = words.index("}", position + 3) + 1
                if words[position] != ")":
                    raise CannotRun(f"unparsed connection {pin} of {name}")
                pins[pin] = None
                position += 1
                continue
            net, after = net_at(position + 3)
            if words[after] != ")":
                raise CannotRun(f"unparsed connection {pin} of {name}: only plain nets are read")
            pins[pin] = net
            position = after + 1
        if words[position + 1] != ";":
            raise CannotRun(f"unparsed end of {name}")
        position += 2
        instances[name] = (master, pins)
    if not instances:
        raise CannotRun(f"no instances in {path}")
    return instances, assigns, ports


class Connectivity:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net is not None and self.is_input(master, pin):
                    self.loads[net].append((name, pin))
        self.aliases = defaultdict(list)
        for left, right in assigns:
            self.aliases[right].append(left)

    @staticmethod
    def is_input(master, pin):
        if SCAN_FLOP.match(master):
            return pin in ("D", "SI", "SE", "CLK")
        if BUFFER.match(master) or INVERTER.match(master):
            return pin == "A"
        return False

    @staticmethod
    def output_pin(master):
        return "QN" if SCAN_FLOP.match(master) else "Y"

    def reach(self, net):
        """Scan inputs and ports behind a net, through buffers, inverters and assigns, with their polarity."""
        found = []
        front = [(net, 0, 0)]
        seen = set()
        while front:
            current, parity, inverters = front.pop()
            if current in seen:
                continue
            seen.add(current)
            # a routed netlist drives an output port from its buffer directly, a placed one through an assign
            if current.startswith("scan_out["):
                found.append(("port", current, parity, inverters))
            for alias in self.aliases.get(current, []):
                found.append(("port", alias, parity, inverters))
                front.append((alias, parity, inverters))
            for inst, pin in self.loads.get(current, []):
                master, pins = self.instances[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, parity, inverters))
                elif BUFFER.match(master) or INVERTER.match(master):
                    inverting = 1 if INVERTER.match(master) else 0
                    output = pins.get("Y")
                    if output is not None:
                        front.append((output, parity ^ inverting, inverters + inverting))
        return found


def trace_chains(instances, assigns):
    connectivity = Connectivity(instances, assigns)
    chains = []
    problems = []
    visited = set()
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    for index in range(CHAINS):
        source, sink = f"scan_in[{index}]", f"scan_out[{index}]"
        net = source
        length = 0
        parity = 0
        inverters = 0
        done = False
        for _ in range(len(flops) + 1):
            reached = connectivity.reach(net)
            ends = [entry for entry in reached if entry[0] == "port" and entry[1] == sink]
            following = [entry for entry in reached if entry[0] == "flop"]
            if ends and not following:
                parity ^= ends[0][2]
                inverters += ends[0][3]
                done = True
                break
            if len(following) != 1 or ends:
                problems.append(f"chain {index} forks or breaks after {length} flops")
                break
            _, flop, step_parity, step_inverters = following[0]
            if flop in visited:
                problems.append(f"chain {index} revisits {flop}")
                break
            visited.add(flop)
            length += 1
            parity ^= step_parity ^ 1
            inverters += step_inverters
            net = instances[flop][1].get("QN")
            if net is None:
                problems.append(f"chain {index}: {flop} has no QN net")
                break
        if done:
            chains.append({"index": index, "length": length, "parity": parity, "inverters": inverters})
    left = flops - visited
    if left:
        problems.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    return chains, problems, len(flops)


# simulation

def prepare(netlist, platform, scratch, instances, defines):
    """Scratch copy of the netlist on the kit's RVT models, which have the same function in every flavour."""
    text = Path(netlist).read_text()
    mapped = FLAVOUR.sub("_ASAP7_75t_R", text)

    # every scan flop answers 50 ps after its clock, so that clock buffers, which take no time here, cannot
    # race the data of the next flop in the chain
    flops = sorted(set(re.findall(r"\b(SDFHx\d+_ASAP7_75t_R)\s", mapped)))
    if not flops:
        raise CannotRun(f"no scan flops in {netlist}")
    mapped = re.sub(r"\b(SDFHx\d+_ASAP7_75t_R)(?=\s)", r"\1_shift", mapped)
    wrappers = []
    for flop in flops:
        wrappers.append(f"module {flop}_shift (output QN, input D, SE, SI, CLK);\n"
                        f"  wire early;\n"
                        f"  {flop} model (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                        f"  assign #0.05 QN = early;\n"
                        f"endmodule\n")
    delayed = scratch / "shift_flops.v"
    delayed.write_text("`timescale 1ns/1ps\n" + "\n".join(wrappers))
    target = scratch / "csie_rvt.v"
    target.write_text(mapped)
    models = [Path(platform, "verilog/stdcell", MODEL_FILES[group]) for group in CELL_MODELS]
    models.append(Path(platform, "verilog/stdcell", PHYSICAL_MODELS))
    for path in models:
        if not path.is_file():
            raise CannotRun(f"missing cell model {path}")
    defined = set()
    for path in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    macros = sorted(Path("tb/macros").glob("*.v"))
    for path in macros:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    masters = {FLAVOUR.sub("_ASAP7_75t_R", master) for master, _ in instances.values()}
    missing = sorted(masters - defined)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing[:6])}")
    files = [str(path.resolve()) for path in models + macros] + [str(delayed), str(target),
                                                                  str(Path(BENCH).resolve())]
    list_file = scratch / "files.f"
    list_file.write_text("\n".join(defines + files) + "\n")
    return list_file


def read_trace(lines, cycles):
    inputs = [""] * CHAINS
    outputs = [""] * CHAINS
    expected = 0
    for line in lines:
        if not line.startswith("SHIFT "):
            continue
        words = line.split()
        if len(words) != 4 or int(words[1]) != expected or len(words[2]) != CHAINS or len(words[3]) != CHAINS:
            raise CannotRun(f"unparsed trace line: {line}")
        expected += 1
        for index in range(CHAINS):
            inputs[index] += words[2][CHAINS - 1 - index]
            outputs[index] += words[3][CHAINS - 1 - index].lower()
    if expected != cycles:
        raise CannotRun(f"trace has {expected} cycles, {cycles} asked")
    return inputs, outputs


def delays(source, output):
    """Every delay and polarity at which the output repeats the source, over at least OVERLAP cycles."""
    inverted = source.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(len(source) - OVERLAP + 1):
        tail = output[delay:]
        if tail == source[:len(source) - delay]:
            found.append((delay, 0))
        if tail == inverted[:len(source) - delay]:
            found.append((delay, 1))
    return found


def damage(netlist, scratch):
    """Copy of the netlist with one flop of chain 3 bypassed, so that chain is a cycle short."""
    instances, assigns, _ = read_netlist(netlist)
    chains, problems, _ = trace_chains(instances, assigns)
    if problems or len(chains) < 4:
        raise CannotRun("the netlist to damage has no clean chain 3")
    connectivity = Connectivity(instances, assigns)
    net = "scan_in[3]"
    reached = [entry for entry in connectivity.reach(net) if entry[0] == "flop"]
    first = reached[0][1]
    second = [entry for entry in connectivity.reach(instances[first][1]["QN"]) if entry[0] == "flop"][0][1]
    text = Path(netlist).read_text()
    statements = {}
    for name in (first, second):
        written = name + " " if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
        begin = text.index(f" {instances[name][0]} {written}")
        statements[name] = (begin, text.index(";", begin))
    begin, end = statements[first]
    source = re.search(r"\.SI\([^)]*\)", text[begin:end]).group(0)
    begin, end = statements[second]
    statement = text[begin:end]
    changed = re.sub(r"\.SI\([^)]*\)", source, statement)
    if changed == statement:
        raise CannotRun(f"cannot rewire the scan input of {second}")
    target = scratch / "csie_damaged.v"
    target.write_text(text[:begin] + changed + text[end:])
    print(f"damage: {second} takes the scan input of {first}, so chain 3 skips one flop")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist with stitched chains")
    parser.add_argument("--top", default="csie", help="the macro, csie or csie16")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} (a file list), {top} and {cycles}, in four states")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest-bad", action="store_true",
                        help="simulate a copy in which chain 3 skips one flop behind the traced netlist's back")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        top = netlist_top(arguments.top, arguments.netlist)
        instances, assigns, ports = read_netlist(arguments.netlist)
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in ports:
                raise CannotRun(f"no port {port}")
        chains, problems, flop_count = trace_chains(instances, assigns)
        if problems:
            for problem in problems[:8]:
                print(f"  {problem}")
            print(f"FAIL scan shift: the chains are not whole in {arguments.netlist}")
            return 1
        if len(chains) != CHAINS:
            raise CannotRun(f"{len(chains)} chains traced, {CHAINS} expected")
        print(f"traced {CHAINS} chains over {flop_count} scan flops in {time.monotonic() - start:.1f} s")

        simulated = damage(arguments.netlist, scratch) if arguments.selftest_bad else arguments.netlist
        list_file = prepare(simulated, arguments.platform, scratch, instances, top.bench_defines)
        cycles = max(chain["length"] for chain in chains) + OVERLAP + 16
        command = arguments.simulator.format(files=shlex.quote(str(list_file)), top=TOP, cycles=cycles)
        begun = time.monotonic()
        try:
            result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation took over {arguments.timeout} s")
        output = result.stdout + result.stderr
        (scratch / "sim.log").write_text(output)
        lines = output.splitlines()
        if result.returncode != 0 or f"SCAN DONE {cycles}" not in lines:
            tail = "\n".join(lines[-12:])
            raise CannotRun(f"the simulation ended with exit {result.returncode}, log {scratch / 'sim.log'}:\n{tail}")
        print(f"simulated {cycles} shift cycles at 10 ns in {time.monotonic() - begun:.1f} s")
        inputs, outputs = read_trace(lines, cycles)
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL scan shift cannot run: {error}")
        return 1

    failures = 0
    print("chain  flops  inverters  polarity  seen")
    for chain in chains:
        index = chain["index"]
        wanted = (chain["length"], chain["parity"])
        found = delays(inputs[index], outputs[index])
        ok = found == [wanted]
        failures += 0 if ok else 1
        seen = ", ".join(f"{delay} {'inverted' if parity else 'true'}" for delay, parity in found) or "no match"
        print(f"{index:5d}  {chain['length']:5d}  {chain['inverters']:9d}  "
              f"{'inverted' if chain['parity'] else 'true':8s}  {seen}{'' if ok else '  MISMATCH'}")

    verdict = failures == 0
    label = "scan shift" + (" on a damaged copy" if arguments.selftest_bad else "")
    print(f"{'PASS' if verdict else 'FAIL'} {label}: {CHAINS - failures} of {CHAINS} chains shift through exactly "
          f"their length ({time.monotonic() - start:.0f} s in all)")
    if arguments.selftest_bad:
        print(f"{'PASS' if not verdict else 'FAIL'} scan shift self-test: the damaged chain is "
              f"{'caught' if not verdict else 'missed'}")
        return 0 if not verdict else 1
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
