#!/usr/bin/env python3
"""Clock-pin activity of the SRAM macros in the workload run of the testbench, RTL or netlist."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import CELL_MODELS, FLAVOUR, MODEL_FILES, PHYSICAL_MODELS, netlist_module
from scan_shift import CannotRun as NetlistError
from tops import Top, TopError

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/csie_tb.sv"
TOP = "csie_tb"
MONITOR = ROOT / "tests/power/sram_clock_monitor.sv"
KIT_CELLS = ROOT / "tb/kit_cells.v"
PLUSARGS = "+test=workload +period_ns=0.7407"
PHASES = ["idle", "accumulate", "beam", "delay", "report", "readback"]
PINS = {"regfile": ["rclk", "wclk"], "ram": ["clk"]}
# SRAMs of each kind: a register file a lane, and the four subband RAMs
SUBBAND_RAMS = 4
COUNTS = ["cycles", "access", "unknown", "rises", "with_access", "without_access", "access_without_rise"]
SRAM_LINE = re.compile(r"^SRAM_CLOCKS (regfile|ram) (\w+) (\w+) " +
                       " ".join(rf"{name} (\d+)" for name in COUNTS) + r" (.+)$")
PHASE_LINE = re.compile(r"^SRAM_PHASE (\w+) cycles (\d+) (.+)$")
MONITOR_SUFFIX = re.compile(r"\.u_sram_clocks\.u_\w+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_R$")
# flop output delay of the netlist run in ns, inside the 10 ps in which the testbench lets outputs settle
FLOP_DELAY = 0.005


class CannotRun(Exception):
    pass


# sources

def rtl_files(arguments, top):
    if len(arguments) == 1 and Path(arguments[0]).is_dir():
        folder = Path(arguments[0])
        ordered = []
        for name in top.design["files"]:
            path = folder / Path(name).name
            if not path.is_file():
                raise CannotRun(f"{folder} has no {Path(name).name}")
            ordered.append(path)
        ordered += sorted(path for path in folder.glob("*.sv") if path not in ordered)
        return ordered
    paths = [Path(name) for name in arguments]
    for path in paths:
        if not path.is_file():
            raise CannotRun(f"missing RTL file {path}")
    return paths


def module_ports(text, name):
    match = re.search(rf"^\s*module\s+{name}\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.M | re.S)
    if not match:
        return None
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
        for port in names.split(","):
            directions[port.strip()] = direction
    order = [port.strip() for port in match.group(1).split(",")]
    if any(port not in directions for port in order):
        return None
    return [(port, directions[port]) for port in order]


def netlist_files(netlist, platform, scratch):
    """The netlist on the kit's RVT models, each flop answering FLOP_DELAY after its clock edge."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {netlist}: {error}")
    # every threshold flavour has the function of its RVT twin
    mapped = FLAVOUR.sub("_ASAP7_75t_R", text)
    models = [Path(platform, "verilog/stdcell", MODEL_FILES[group]) for group in CELL_MODELS]
    models.append(Path(platform, "verilog/stdcell", PHYSICAL_MODELS))
    for path in models:
        if not path.is_file():
            raise CannotRun(f"missing cell model {path}")
    model_text = "\n".join(path.read_text(errors="replace") for path in models)
    defined = set(re.findall(r"^\s*module\s+(\w+)", model_text, re.M))
    macros = sorted((ROOT / "tb/macros").glob("*.v"))
    for path in macros:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))

    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", mapped, re.M)) - {"module"}
    missing = sorted(masters - defined)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing[:6])}")

    # Clock buffers take no time in a run without timing, so a flop on a deep leaf of the tree would take the
    # new value of a flop on a shallow one. Every flop therefore drives its output through a wrapper that delays
    # it. Clock gates keep their models, so gated clocks stay in step with the others.
    flops = sorted(master for master in masters if SEQUENTIAL.match(master))
    wrappers = []
    for flop in flops:
        ports = module_ports(model_text, flop)
        if ports is None:
            raise CannotRun(f"unparsed port list of {flop}")
        outputs = [port for port, direction in ports if direction == "output"]
        declarations = ", ".join(f"{direction} {port}" for port, direction in ports)
        connections = ", ".join(f".{port}({port + '_early' if direction == 'output' else port})"
                                for port, direction in ports)
        body = "".join(f"  wire {port}_early;\n  assign #{FLOP_DELAY} {port} = {port}_early;\n" for port in outputs)
        wrappers.append(f"module {flop}_late ({declarations});\n{body}  {flop} model ({connections});\nendmodule\n")
        mapped = re.sub(rf"^(\s*){flop}(?=\s)", rf"\g<1>{flop}_late", mapped, flags=re.M)
    if not flops:
        raise CannotRun(f"no flops in {netlist}")
    late = scratch / "late_flops.v"
    late.write_text("`timescale 1ns/1ps\n" + "\n".join(wrappers))
    target = scratch / "netlist_rvt.v"
    target.write_text(mapped)
    return models + macros + [late, target], len(flops)


# results

def read_lines(lines, phases):
    """Counts per (sram, pin, phase), the kind of each SRAM and the phase cycles of the core."""
    counts = {}
    kinds = {}
    phase_cycles = {}
    problems = []
    for line in lines:
        if line.startswith("SRAM_CLOCKS"):
            match = SRAM_LINE.match(line.rstrip())
            if not match:
                problems.append(f"unparsed line: {line.strip()}")
                continue
            kind, pin, phase = match.group(1), match.group(2), match.group(3)
            values = dict(zip(COUNTS, (int(value) for value in match.groups()[3:3 + len(COUNTS)])))
            where = match.group(3 + len(COUNTS) + 1)
            sram = MONITOR_SUFFIX.sub("", where)
            if sram == where:
                problems.append(f"unexpected monitor path {where}")
                continue
            if pin not in PINS[kind] or phase not in phases:
                problems.append(f"unexpected pin or phase: {line.strip()}")
                continue
            if (sram, pin, phase) in counts:
                problems.append(f"repeated line for {sram} {pin} {phase}")
            counts[(sram, pin, phase)] = values
            kinds[sram] = kind
        elif line.startswith("SRAM_PHASE"):
            match = PHASE_LINE.match(line.rstrip())
            if not match or match.group(1) not in PHASES:
                problems.append(f"unparsed line: {line.strip()}")
                continue
            phase_cycles[match.group(1)] = int(match.group(2))
    return counts, kinds, phase_cycles, problems


def completeness(counts, kinds, phase_cycles, phases, rtl_mode, expected):
    problems = []
    for kind, number in expected.items():
        found = sum(1 for value in kinds.values() if value == kind)
        if found != number:
            problems.append(f"{found} {kind} SRAMs reported, {number} expected")
    for sram, kind in kinds.items():
        for pin in PINS[kind]:
            for phase in phases:
                if (sram, pin, phase) not in counts:
                    problems.append(f"no line for {sram} {pin} {phase}")
    if rtl_mode:
        for phase in PHASES:
            if phase not in phase_cycles:
                problems.append(f"no SRAM_PHASE line for {phase}")
    # every counter sees the same clk edges and phases
    for phase in phases:
        seen = {values["cycles"] for (sram, pin, each), values in counts.items() if each == phase}
        if rtl_mode and phase in phase_cycles:
            seen.add(phase_cycles[phase])
        if len(seen) > 1:
            problems.append(f"counters disagree on the cycles of phase {phase}: {sorted(seen)}")
    return problems


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def sram_rows(counts, kinds, phases):
    """One row per SRAM and phase: both clock pins of a register file are summed."""
    rows = []
    for sram in sorted(kinds, key=lambda name: (kinds[name], natural(name))):
        kind = kinds[sram]
        for phase in phases:
            pins = [counts[(sram, pin, phase)] for pin in PINS[kind]]
            rows.append({
                "sram": sram,
                "kind": kind,
                "phase": phase,
                "cycles": pins[0]["cycles"],
                "access_cycles": pins[0]["access"],
                "unknown_cycles": pins[0]["unknown"],
                "clock_rises": sum(pin["rises"] for pin in pins),
                "rises_without_access": sum(pin["without_access"] for pin in pins),
                "accesses_without_rise": sum(pin["access_without_rise"] for pin in pins),
            })
    return rows


COLUMNS = ["sram", "kind", "phase", "cycles", "access_cycles", "unknown_cycles", "clock_rises",
           "rises_without_access", "accesses_without_rise"]


def write_table(rows, path):
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(str(row[column]) for column in COLUMNS))
    Path(path).write_text("\n".join(lines) + "\n")


def summarize(rows, phases, source, timing, expected):
    lines = [f"SRAM clock pins in the workload run of {source}", ""]
    lines.append(timing)
    lines.append("")
    header = f"{'kind':8s} {'phase':11s} {'SRAMs':>5s} {'cycles':>8s} {'access':>9s} {'rises':>9s} " \
             f"{'no access':>9s} {'no rise':>7s} {'wasted':>7s}"
    lines.append(header)
    for kind in expected:
        for phase in phases + (["total"] if len(phases) > 1 else []):
            chosen = [row for row in rows if row["kind"] == kind and (phase == "total" or row["phase"] == phase)]
            if not chosen:
                continue
            srams = len({row["sram"] for row in chosen})
            cycles = sum(row["cycles"] for row in chosen) // srams
            access = sum(row["access_cycles"] for row in chosen)
            rises = sum(row["clock_rises"] for row in chosen)
            idle = sum(row["rises_without_access"] for row in chosen)
            missed = sum(row["accesses_without_rise"] for row in chosen)
            share = f"{100.0 * idle / rises:6.1f}%" if rises else "      -"
            lines.append(f"{kind:8s} {phase:11s} {srams:5d} {cycles:8d} {access:9d} {rises:9d} {idle:9d} "
                         f"{missed:7d} {share}")
    unknown = sum(row["unknown_cycles"] for row in rows)
    if unknown:
        lines.append(f"enable neither 0 nor 1 at {unknown} clk edges in all, summed over the SRAMs")
    lines.append("")
    lines.append("access and rises are summed over the SRAMs of a kind, and a register file has two clock pins. "
                 "no access: rises without access. no rise: access cycles without a rise. wasted: share of the "
                 "rises without access.")
    return lines


# run

def run_step(command, log, timeout, label):
    """Runs a shell command in its own process group, which a time-out ends whole."""
    begun = time.monotonic()
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        raise CannotRun(f"the {label} took over {timeout} s, log {log}")
    log.write_text(output)
    return process.returncode, output, time.monotonic() - begun


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit 0 passes, 1 is a judged fail, 2 a run that cannot be judged "
                                            "(missing lines, a crash, a time-out or a failing testbench).")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", nargs="+", metavar="FILE",
                        help="RTL files in compile order, or one folder, read in the order of the top's design file")
    design.add_argument("--netlist", help="flat netlist of the top, simulated on the platform's cell models")
    parser.add_argument("--top", default="csie", help="the macro, csie or csie16")
    parser.add_argument("--cells", default=str(KIT_CELLS), help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--platform", help="the kit's platform folder, for a netlist")
    parser.add_argument("--build", help="compile command with {files} (a file list), {top} and {build} (a folder)")
    parser.add_argument("--simulator", required=True,
                        help="run command with {plusargs}, and {files}, {top} and {build} as for --build")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--table", help="TSV table, default in the scratch folder")
    parser.add_argument("--summary", help="text summary, default in the scratch folder")
    parser.add_argument("--cases", default=str(ROOT / "tests/cases"))
    parser.add_argument("--allow-extra", type=int, default=0, metavar="N",
                        help="rises without access tolerated on each clock pin of each SRAM, for the enable "
                             "timing of its clock gate")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the compile and for the run each")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    table = Path(arguments.table) if arguments.table else scratch / "sram_clocks.tsv"
    summary_path = Path(arguments.summary) if arguments.summary else scratch / "summary.txt"
    rtl_mode = arguments.rtl is not None
    phases = PHASES if rtl_mode else ["all"]
    start = time.monotonic()

    try:
        try:
            top = Top(arguments.top)
        except TopError as error:
            raise CannotRun(str(error))
        expected = {"regfile": top.lane_count, "ram": SUBBAND_RAMS}
        if rtl_mode:
            sources = rtl_files(arguments.rtl, top)
            if not any(path.name == f"{top.name}.sv" for path in sources):
                raise CannotRun(f"no {top.name}.sv among the RTL files")
            cells = Path(arguments.cells)
            if not cells.is_file():
                raise CannotRun(f"missing cell models {cells}")
            macros = sorted((ROOT / "tb/macros").glob("*.v"))
            files = sources + macros + [cells]
            # the phase monitor binds into csie, which csie16 holds as u_csie
            defines = ["+define+SRAM_CLOCKS_PHASES", f"+define+SRAM_CLOCKS_DUT={top.core_scope('csie_tb.dut')}"]
            source = "the RTL in " + (arguments.rtl[0] if len(arguments.rtl) == 1 else str(sources[0].parent))
        else:
            if not arguments.platform:
                raise CannotRun("a netlist needs --platform")
            try:
                module = netlist_module(arguments.netlist)
            except NetlistError as error:
                raise CannotRun(str(error))
            if module != top.name:
                raise CannotRun(f"{arguments.netlist} is a netlist of {module}, not {top.name}")
            files, flop_kinds = netlist_files(arguments.netlist, arguments.platform, scratch)
            defines = []
            source = f"the netlist {arguments.netlist}"
            print(f"netlist on the kit's RVT models, {flop_kinds} flop kinds behind a {FLOP_DELAY} ns output delay")
        for path in (MONITOR, BENCH):
            if not path.is_file():
                raise CannotRun(f"missing {path}")
        if not Path(arguments.cases).is_dir():
            raise CannotRun(f"missing test cases {arguments.cases}")
        files = files + [MONITOR, BENCH]
        list_file = scratch / "files.f"
        list_file.write_text("\n".join(top.bench_defines + defines + [str(Path(path).resolve()) for path in files])
                             + "\n")

        build = scratch / "build"
        fields = {"files": shlex.quote(str(list_file)), "top": TOP, "build": shlex.quote(str(build)),
                  "plusargs": f"{PLUSARGS} +cases={shlex.quote(str(Path(arguments.cases).resolve()))}"}
        compile_seconds = 0.0
        if arguments.build:
            status, output, compile_seconds = run_step(arguments.build.format(**fields), scratch / "build.log",
                                                       arguments.timeout, "compile")
            if status != 0:
                tail = "\n".join(output.splitlines()[-12:])
                raise CannotRun(f"the compile ended with exit {status}, log {scratch / 'build.log'}:\n{tail}")
            print(f"compiled in {compile_seconds:.0f} s")
        status, output, run_seconds = run_step(arguments.simulator.format(**fields), scratch / "sim.log",
                                               arguments.timeout, "run")
        lines = output.splitlines()
        print(f"ran in {run_seconds:.0f} s, log {scratch / 'sim.log'}")
        ended = [line for line in lines if line.startswith("run ended at clk cycle")]
        bench_failed = [line for line in lines if "BENCH FAIL" in line]
        if bench_failed or "BENCH PASS" not in lines or status != 0:
            shown = bench_failed[:3] or lines[-8:]
            raise CannotRun(f"the testbench did not pass (exit {status}):\n" + "\n".join(shown))

        counts, kinds, phase_cycles, problems = read_lines(lines, phases)
        problems += completeness(counts, kinds, phase_cycles, phases, rtl_mode, expected)
        if problems:
            raise CannotRun("incomplete monitor output:\n" + "\n".join(f"  {problem}" for problem in problems[:12]))
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL sram clocks cannot run: {error}")
        return 2

    rows = sram_rows(counts, kinds, phases)
    write_table(rows, table)
    timing = (f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, "
              f"{ended[0] if ended else 'no end cycle printed'}")
    report = summarize(rows, phases, source, timing, expected)

    # judged per clock pin over the whole run
    tolerated = 0
    faults = []
    faulty = set()
    for sram in sorted(kinds, key=natural):
        kind = kinds[sram]
        for pin in PINS[kind]:
            idle = sum(counts[(sram, pin, phase)]["without_access"] for phase in phases)
            missed = sum(counts[(sram, pin, phase)]["access_without_rise"] for phase in phases)
            tolerated += min(idle, arguments.allow_extra)
            if idle > arguments.allow_extra:
                faults.append(f"{sram} {pin}: {idle} rises without access")
                faulty.add(sram)
            if missed:
                faults.append(f"{sram} {pin}: {missed} accesses without rise")
                faulty.add(sram)
    report.append("")
    report.append(f"rises without access tolerated by --allow-extra {arguments.allow_extra}: {tolerated}")
    for fault in faults[:8]:
        report.append(f"  {fault}")
    if len(faults) > 8:
        report.append(f"  and {len(faults) - 8} more")
    verdict = not faults
    srams = len(kinds)
    manner = f"within --allow-extra {arguments.allow_extra}" if tolerated else "exactly"
    report.append(f"{'PASS' if verdict else 'FAIL'} sram clocks: {srams - len(faulty)} of {srams} SRAMs clocked "
                  f"{manner} in their access cycles, bench passed ({time.monotonic() - start:.0f} s in all)")
    summary_path.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"table {table}, summary {summary_path}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
