#!/usr/bin/env python3
"""Power of a netlist of csie or a derivative such as csie16 over windows of the workload run, from the netlist's own
switching activity."""

import argparse
import gzip
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import power_groups  # noqa: E402
from scan_shift import CannotRun as NetlistError, netlist_module  # noqa: E402
from tops import Top, TopError  # noqa: E402

BENCH = ROOT / "tb/csie_tb.sv"
WINDOW_MODULE = ROOT / "tests/power/power_window.sv"
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.v"))
CASES = ROOT / "tests/cases"
TOP_SCOPE = "csie_tb.dut"
# the bench rounds the half period to whole ps, so +period_ns=0.7407 runs clk at 740 ps
BENCH_PERIOD_NS = 0.740
# the typical corner's supply
SUPPLY_V = 0.7
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
VT_NAMES = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeregfile_64x64", "fakeram_256x128"]
TIME_UNIT_PS = {"1s": 1e12, "1ms": 1e9, "1us": 1e6, "1ns": 1e3, "1ps": 1.0, "1fs": 1e-3, "10ps": 10.0, "100ps": 100.0}


class CannotRun(Exception):
    pass


def run(command, log, timeout, cwd=None):
    begun = time.monotonic()
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"took over {timeout} s: {command}")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise CannotRun(f"exit {result.returncode} from {command.split()[0]}, log {log}:\n{tail}")
    return result.stdout + result.stderr, time.monotonic() - begun


# liberty

def tt_libraries(platform):
    folder = Path(platform, "lib/NLDM")
    files = []
    for vt in VT_NAMES:
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotRun(f"expected one TT library of {group} {vt} in {folder}, found {len(found)}")
            files.append(found[0])
        found = sorted(folder.glob(f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib"))
        if len(found) != 1:
            raise CannotRun(f"expected one TT library of SEQ {vt} in {folder}, found {len(found)}")
        files.append(found[0])
    for macro in MACROS:
        path = folder / f"{macro}.lib"
        if not path.is_file():
            raise CannotRun(f"missing macro library {path}")
        files.append(path)
    return files


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def group_body(text, brace):
    """Text between the brace at index brace and its partner."""
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise CannotRun("unbalanced braces in a library")


def top_groups(body, kind):
    """Groups of one kind directly inside body, as (name, text)."""
    found = []
    depth = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    index = 0
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and body.startswith(kind, index):
            match = pattern.match(body, index)
            if match and (index == 0 or not (body[index - 1].isalnum() or body[index - 1] == "_")):
                inner = group_body(body, match.end() - 1)
                found.append((match.group(1).strip(), inner))
                index = match.end() + len(inner) + 1
                continue
        index += 1
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def library_cells(path, wanted):
    text = read_text(path)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = group_body(text, match.end() - 1)
        pins = {}
        for pin, pin_body in top_groups(body, "pin"):
            pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"),
                         attribute(pin_body, "state_function"))
        flops = [(args, attribute(ff_body, "clocked_on"), attribute(ff_body, "next_state"),
                  attribute(ff_body, "clear"), attribute(ff_body, "preset"))
                 for args, ff_body in top_groups(body, "ff")]
        cells[name] = {"pins": pins, "ff": flops, "icg": attribute(body, "clock_gating_integrated_cell"),
                       "latch": bool(top_groups(body, "latch"))}
    return cells


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S)")


def verilog_expression(text):
    """A Liberty function in Verilog operators; adjacent operands are ANDed, as Liberty reads a space."""
    tokens = EXPRESSION_TOKEN.findall(text.strip())
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_]\w*|[01]", token)
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "'":
            out[-1] = f"~({out[-1]})"
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(token)
        else:
            raise CannotRun(f"unparsed library function {text!r}")
        previous_operand = token == ")" or token == "'" or bool(re.fullmatch(r"[A-Za-z_]\w*|[01]", token))
    return " ".join(out)


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]
    if cell["icg"]:
        if not cell["icg"].startswith("latch_posedge") or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise CannotRun(f"clock gate {name} is not a positive-edge gate with CLK, ENA, SE and GCLK")
        # the enable is latched while the clock is low, as the kit's statetable says
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable_latch <= ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;"]
    else:
        if cell["latch"]:
            raise CannotRun(f"no model for the latch {name}")
        for args, clocked_on, next_state, clear, preset in cell["ff"]:
            if clear or preset:
                raise CannotRun(f"no model for the flop {name} with clear or preset")
            state, inverse = [word.strip() for word in args.split(",")]
            clock = clocked_on.strip()
            if not re.fullmatch(r"\w+", clock):
                raise CannotRun(f"unparsed clock {clocked_on!r} of {name}")
            lines += [f"  reg {state};",
                      f"  wire {inverse} = ~{state};",
                      f"  always @(posedge {clock}) {state} <= {verilog_expression(next_state)};"]
        for pin in outputs:
            function = pins[pin][1]
            if function is None:
                raise CannotRun(f"output {pin} of {name} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(masters, libraries, target):
    wanted = set(masters) - set(MACROS)
    cells = {}
    for path in libraries:
        if Path(path).name.split(".")[0] in MACROS:
            continue
        cells.update(library_cells(path, wanted - set(cells)))
    missing = sorted(wanted - set(cells))
    if missing:
        raise CannotRun(f"no library cell for {', '.join(missing[:6])}")
    text = ["`timescale 1ns/1ps"] + [cell_model(name, cells[name]) for name in sorted(cells)]
    target.write_text("\n".join(text))
    return cells


# netlist

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);", re.M | re.S)
INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def read_netlist(path):
    """Net names as the SAIF spells them, mapped to the sta name, and the cell masters."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    nets = {}
    ports = {}
    for kind, high, low, names in DECLARATION.findall(text):
        for name in re.split(r"\s*,\s*", names.strip()):
            if not name:
                continue
            if name.startswith("\\"):
                # an escaped scalar: sta escapes its brackets, the SAIF leaves them bare
                bare = name[1:].strip()
                entries = [(bare, bare.replace("[", "\\[").replace("]", "\\]"))]
            elif high:
                step = 1 if int(low) >= int(high) else -1
                entries = [(f"{name}\\[{bit}\\]", f"{name}[{bit}]") for bit in range(int(high), int(low) + step, step)]
            else:
                entries = [(name, name)]
            for saif_name, sta_name in entries:
                if saif_name in nets and nets[saif_name] != sta_name:
                    raise CannotRun(f"two nets read as {saif_name} in {path}")
                nets[saif_name] = sta_name
                if kind in ("input", "output", "inout"):
                    ports[saif_name] = kind
    masters = {master for master in INSTANCE_HEAD.findall(text) if master not in KEYWORDS}
    if not nets or not masters:
        raise CannotRun(f"no nets or no cells in {path}")
    return nets, ports, masters


# saif

SAIF_NET = re.compile(r"^\s*\((\S+)\s+(\(.*\))\)\s*$")
SAIF_FIELD = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")


def read_saif(path, scope):
    """Toggle counts and high times of the nets directly in scope (a dotted instance path)."""
    wanted = scope.split(".")
    stack = []
    unit_ps = None
    values = {}
    in_net = False
    depth_of_net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                unit = stripped[len("(TIMESCALE"):].strip(" )").replace(" ", "")
                if unit not in TIME_UNIT_PS:
                    raise CannotRun(f"unparsed SAIF time scale {stripped}")
                unit_ps = TIME_UNIT_PS[unit]
            elif stripped.startswith("(INSTANCE"):
                stack.append(stripped.split(None, 1)[1].strip())
                in_net = False
            elif stripped == "(NET":
                in_net = True
                depth_of_net = len(stack)
            elif stripped == ")":
                if in_net and depth_of_net == len(stack):
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net and stack == wanted:
                match = SAIF_NET.match(line)
                if not match:
                    raise CannotRun(f"unparsed SAIF line {stripped[:80]!r}")
                fields = dict((key, int(value)) for key, value in SAIF_FIELD.findall(match.group(2)))
                if "TC" not in fields or "T1" not in fields or "T0" not in fields:
                    raise CannotRun(f"SAIF net without T0, T1 or TC: {stripped[:80]!r}")
                values[match.group(1)] = fields
    if unit_ps is None:
        raise CannotRun(f"no TIMESCALE in {path}")
    if not values:
        raise CannotRun(f"no nets under {scope} in {path}")
    return values, unit_ps


def write_activity(values, nets, ports, start_ns, stop_ns, target):
    """set_power_activity for every net of the netlist, density in transitions per ns of the window."""
    # The SAIF counts TC from the dump at the window's start, but its DURATION, T0 and T1 count from time 0, so
    # the density is TC / (stop - start), and the duty, from T0 and T1, covers the run up to the stop.
    window_ns = stop_ns - start_ns
    missing = sorted(set(nets) - set(values))
    lines = ["set ns [expr {1e-9 / [sta::time_ui_sta 1.0]}]"]
    for saif_name, sta_name in sorted(nets.items()):
        fields = values.get(saif_name)
        if fields is None:
            continue
        density = fields["TC"] / window_ns
        known = fields["T0"] + fields["T1"]
        duty = fields["T1"] / known if known else 0.0
        quoted = "{" + sta_name + "}"
        if ports.get(saif_name) == "input":
            lines.append(f"set_power_activity -input_ports [get_ports {quoted}] -density [expr {{{density:.9g} / $ns}}] "
                         f"-duty {duty:.6f}")
        lines.append(f"set pins [get_pins -quiet -of_objects [get_nets {quoted}]]")
        lines.append(f"if {{[llength $pins]}} {{set_power_activity -pins $pins -density [expr {{{density:.9g} / $ns}}] "
                     f"-duty {duty:.6f}}}")
    Path(target).write_text("\n".join(lines) + "\n")
    return len(nets) - len(missing), missing


# sta

STA_SCRIPT = """\
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design {top}
{constraints}
read_spef {spef}
source {activity}
report_activity_annotation > {annotation}
set stream [open {table} w]
puts $stream "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"
set scene [sta::cmd_scene]
foreach instance [get_cells *] {{
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $stream "[get_full_name $instance]\\t[get_property $instance ref_name]\\t$internal\\t$switching\\t$leakage\\t$total"
}}
close $stream

# the macro views name no supply on their pins, so sta gives their outputs no switching power; their nets' loads
# are written out and the switching power is added from the window's activity
set stream [open {macro_loads} w]
foreach instance [get_cells *] {{
  if {{![string match fake* [get_property $instance ref_name]]}} continue
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {{
    set net [get_nets -quiet -of_objects $pin]
    if {{$net eq ""}} continue
    puts $stream "[get_full_name $instance]\t[get_full_name $net]\t[$net capacitance $scene max]"
  }}
}}
close $stream
report_power > {report}
"""

# clocks as the functional constraints give them, in the libraries' ps
CLOCKS = """\
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name axi_clk -period 1481.4 -waveform {0 740.7} [get_ports axi_clk]
set_propagated_clock [all_clocks]
"""


def write_sta_script(folder, libraries, netlist, top, spef, activity):
    script = folder / "power.tcl"
    script.write_text(STA_SCRIPT.format(
        libraries=" ".join(str(path) for path in libraries), netlist=Path(netlist).resolve(), top=top,
        constraints=CLOCKS, spef=Path(spef).resolve(), activity=activity.resolve(),
        annotation=(folder / "annotation.txt").resolve(), table=(folder / "instances.tsv").resolve(),
        macro_loads=(folder / "macro_loads.tsv").resolve(),
        report=(folder / "report_power.txt").resolve()))
    return script


def add_macro_switching(folder, values, nets, window_ns):
    """Switching power of the macro outputs, 0.5 C V^2 times the density, added to the macros' rows."""
    density = {}
    for saif_name, sta_name in nets.items():
        if saif_name in values:
            plain = sta_name.replace("\\[", "[").replace("\\]", "]")
            density[plain] = values[saif_name]["TC"] / (window_ns * 1e-9)
    added = {}
    lines = (folder / "macro_loads.tsv").read_text().splitlines()
    if not lines:
        raise CannotRun(f"no macro output loads in {folder / 'macro_loads.tsv'}")
    for line in lines:
        instance, net, capacitance = line.split("\t")
        if net not in density:
            raise CannotRun(f"no activity for the macro output net {net}")
        added[instance] = added.get(instance, 0.0) + 0.5 * float(capacitance) * SUPPLY_V ** 2 * density[net]
    table = folder / "instances.tsv"
    rows = table.read_text().splitlines()
    for index, row in enumerate(rows[1:], start=1):
        fields = row.split("\t")
        if fields[0] in added:
            switching = float(fields[3]) + added.pop(fields[0])
            total = float(fields[2]) + switching + float(fields[4])
            rows[index] = "\t".join(fields[:3] + [repr(switching), fields[4], repr(total)])
    if added:
        raise CannotRun(f"macros missing from the table: {', '.join(sorted(added))}")
    table.write_text("\n".join(rows) + "\n")


# windows

def parse_window(text):
    """name:start_ns:stop_ns:start_event:stop_event, events as the window module names them or '-'."""
    parts = text.split(":")
    if len(parts) != 5:
        raise CannotRun(f"window {text!r} is not name:start_ns:stop_ns:start_event:stop_event")
    name, start, stop, start_event, stop_event = parts
    try:
        start_ns, stop_ns = float(start), float(stop)
    except ValueError:
        raise CannotRun(f"window {text!r} has no times in ns")
    if stop_ns <= start_ns:
        raise CannotRun(f"window {name} stops before it starts")
    return {"name": name, "start": start_ns, "stop": stop_ns, "start_event": start_event, "stop_event": stop_event}


def check_run(window, log_text):
    lines = log_text.splitlines()
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "%Fatal" in line:
            raise CannotRun(f"window {window['name']}: the bench failed: {line.strip()}")
    if not any(line.startswith("POWER WINDOW stop") for line in lines):
        raise CannotRun(f"window {window['name']}: the run ended before the window's stop")
    events = {}
    for line in lines:
        if line.startswith("POWER EVENT "):
            words = line.split()
            if len(words) != 4:
                raise CannotRun(f"unparsed line {line!r}")
            events[words[2]] = int(words[3])
    found = []
    for key, time_key in (("start_event", "start"), ("stop_event", "stop")):
        event = window[key]
        if event == "-":
            continue
        if event not in events:
            raise CannotRun(f"window {window['name']}: the window module reports no event {event}")
        expected = round(window[time_key] * 1000)
        if events[event] != expected:
            raise CannotRun(f"window {window['name']}: {event} at {events[event]} ps in the netlist run, "
                            f"the window gives {expected} ps")
        found.append(f"{event} at {events[event]} ps")
    return found, events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="csie", help="the macro, csie or csie16")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--simulator", required=True,
                        help="build command with {files} (a file list) and {build} (its folder)")
    parser.add_argument("--run", required=True, help="run command of the built model with {build} and {plusargs}")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--window", action="append", required=True,
                        help="name:start_ns:stop_ns:start_event:stop_event")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.7407")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2, help="windows simulated at once, one thread each")
    parser.add_argument("--min-annotated", type=float, default=0.99)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    # the timer runs in each window's folder, so every path is made absolute
    arguments.netlist = str(Path(arguments.netlist).resolve())
    arguments.spef = str(Path(arguments.spef).resolve())
    arguments.platform = str(Path(arguments.platform).resolve())

    out = Path(arguments.out).resolve()
    build = out / "build"
    build.mkdir(parents=True, exist_ok=True)
    times = []
    try:
        windows = [parse_window(text) for text in arguments.window]
        names = [window["name"] for window in windows]
        if len(set(names)) != len(names):
            raise CannotRun("two windows share a name")

        try:
            top = Top(arguments.top)
            module = netlist_module(arguments.netlist)
        except (TopError, NetlistError) as error:
            raise CannotRun(str(error))
        if module != top.name:
            raise CannotRun(f"{arguments.netlist} is a netlist of {module}, not {top.name}")

        # cell models from the typical libraries
        begun = time.monotonic()
        libraries = tt_libraries(arguments.platform)
        nets, ports, masters = read_netlist(arguments.netlist)
        write_models(masters, libraries, build / "cells.v")
        macros = [path for path in MACRO_MODELS if path.stem in masters]
        missing_macros = sorted((masters & set(MACROS)) - {path.stem for path in macros})
        if missing_macros:
            raise CannotRun(f"no model for {', '.join(missing_macros)}")
        files = [build / "cells.v", *macros, Path(arguments.netlist), BENCH, WINDOW_MODULE]
        for path in files:
            if not Path(path).is_file():
                raise CannotRun(f"missing {path}")
        list_file = build / "files.f"
        list_file.write_text("\n".join(top.bench_defines + [str(Path(path).resolve()) for path in files]) + "\n")
        times.append(("cell models", time.monotonic() - begun))

        # build
        command = arguments.simulator.format(files=shlex.quote(str(list_file.resolve())),
                                             build=shlex.quote(str((build / "model").resolve())))
        _, seconds = run(command, build / "build.log", arguments.timeout)
        times.append(("simulation build", seconds))
        print(f"built the netlist model in {seconds:.0f} s")

        # simulate the windows, a few at once
        begun = time.monotonic()
        running = []
        pending = list(windows)
        while pending or running:
            while pending and len(running) < max(1, arguments.jobs):
                window = pending.pop(0)
                folder = out / window["name"]
                folder.mkdir(parents=True, exist_ok=True)
                saif = (folder / "window.saif").resolve()
                saif.unlink(missing_ok=True)
                plusargs = (f"{arguments.plusargs} +cases={CASES} +window_start_ns={window['start']} "
                            f"+window_stop_ns={window['stop']} +saif={saif}")
                command = arguments.run.format(build=shlex.quote(str((build / "model").resolve())), plusargs=plusargs)
                log = open(folder / "sim.log", "w")
                process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
                running.append((window, process, log, time.monotonic()))
            time.sleep(2)
            for entry in list(running):
                window, process, log, started = entry
                if process.poll() is None:
                    if time.monotonic() - started > arguments.timeout:
                        process.kill()
                        raise CannotRun(f"window {window['name']}: the run took over {arguments.timeout} s")
                    continue
                log.close()
                running.remove(entry)
                folder = out / window["name"]
                text = (folder / "sim.log").read_text(errors="replace")
                if process.returncode != 0:
                    tail = "\n".join(text.splitlines()[-10:])
                    raise CannotRun(f"window {window['name']}: the run ended with exit {process.returncode}:\n{tail}")
                found, _ = check_run(window, text)
                window["events"] = found
                window["sim_s"] = time.monotonic() - started
                print(f"window {window['name']}: simulated to {window['stop']} ns in {window['sim_s']:.0f} s"
                      + (f", {'; '.join(found)}" if found else ""))
        times.append(("simulation of the windows", time.monotonic() - begun))

        # activity and power
        begun = time.monotonic()
        jobs = []
        for window in windows:
            folder = out / window["name"]
            values, _ = read_saif(folder / "window.saif", TOP_SCOPE)
            window["values"] = values
            annotated, missing = write_activity(values, nets, ports, window["start"], window["stop"],
                                                folder / "activity.tcl")
            share = annotated / len(nets)
            window["annotated"] = (annotated, len(nets))
            (folder / "unannotated_nets.txt").write_text("\n".join(missing) + ("\n" if missing else ""))
            print(f"window {window['name']}: {annotated} of {len(nets)} nets have SAIF activity ({100 * share:.2f}%)")
            if share < arguments.min_annotated:
                raise CannotRun(f"window {window['name']}: only {100 * share:.2f}% of the nets have activity, "
                                f"{100 * arguments.min_annotated:.0f}% needed; see {folder / 'unannotated_nets.txt'}")
            script = write_sta_script(folder, libraries, arguments.netlist, top.name, arguments.spef,
                                      folder / "activity.tcl")
            log = open(folder / "sta.log", "w")
            process = subprocess.Popen(f"{arguments.sta} -no_init -no_splash -exit {shlex.quote(str(script))}",
                                       shell=True, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
            jobs.append((window, process, log))
        for window, process, log in jobs:
            try:
                process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                raise CannotRun(f"window {window['name']}: sta took over {arguments.timeout} s")
            log.close()
            folder = out / window["name"]
            text = (folder / "sta.log").read_text(errors="replace")
            errors = [line for line in text.splitlines() if line.startswith("Error")]
            if process.returncode != 0 or errors or not (folder / "instances.tsv").is_file():
                raise CannotRun(f"window {window['name']}: sta failed (exit {process.returncode}), log "
                                f"{folder / 'sta.log'}: {errors[:1]}")
        times.append(("activity and sta", time.monotonic() - begun))

        for window in windows:
            folder = out / window["name"]
            add_macro_switching(folder, window.pop("values"), nets, window["stop"] - window["start"])

        # groups
        resolver = power_groups.repair_resolver(*power_groups.read_connectivity(arguments.netlist), top.prefix)
        summary = ["window\tstart_ns\tstop_ns\tclk_cycles\tstart_event\tstop_event\tnets_annotated"]
        for window in windows:
            folder = out / window["name"]
            rows = power_groups.read_table(folder / "instances.tsv")
            totals, parts, _ = power_groups.split(rows, resolver, top.prefix)
            power_groups.write_groups(totals, parts, folder / "groups.tsv", folder / "groups_detail.tsv")
            cycles = (window["stop"] - window["start"]) / BENCH_PERIOD_NS
            summary.append(f"{window['name']}\t{window['start']}\t{window['stop']}\t{cycles:.0f}\t"
                           f"{window['start_event']}\t{window['stop_event']}\t"
                           f"{window['annotated'][0]}/{window['annotated'][1]}")
            print(f"== {window['name']} ({window['start']} to {window['stop']} ns)")
            print((folder / "groups.tsv").read_text(), end="")
        (out / "windows.tsv").write_text("\n".join(summary) + "\n")
    except (CannotRun, power_groups.CannotRun, OSError) as error:
        print(f"FAIL power windows cannot run: {error}")
        return 1
    (out / "times.txt").write_text("".join(f"{step}\t{seconds:.0f} s\n" for step, seconds in times))
    for step, seconds in times:
        print(f"{step}: {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
