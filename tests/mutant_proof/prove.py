#!/usr/bin/env python3
"""Sequential equivalence of csie and a mutated copy of its pilot generators, by k-induction on a miter."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
CONE_RTL = ["csie_axi.sv", "csie_regs.sv", "csie_pilot.sv", "csie_despread.sv", "csie_clock_gate.sv",
            "csie_vector.sv", "csie_sequencer.sv"]
PILOT = "rtl/csie_pilot.sv"
PILOT_HEADER = "module csie_pilot ("
MUTANT_HEADER = "module csie_pilot_mutant ("
JOB = "pilot_miter"


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def mutated_pilot(patch, scratch):
    copy = scratch / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree("rtl", copy)
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(scratch), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")
    text = (scratch / PILOT).read_text()
    if text == Path(PILOT).read_text():
        raise RuntimeError(f"{patch} leaves {PILOT} unchanged")
    for name in CONE_RTL:
        if name != Path(PILOT).name and (copy / name).read_text() != Path("rtl", name).read_text():
            raise RuntimeError(f"{patch} changes rtl/{name}, and the proof takes that module from rtl/")

    # renamed so that both copies elaborate side by side
    if text.count(PILOT_HEADER) != 1:
        raise RuntimeError(f"expected one '{PILOT_HEADER}' in the mutated copy")
    renamed = scratch / "csie_pilot_mutant.sv"
    renamed.write_text(text.replace(PILOT_HEADER, MUTANT_HEADER))
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutation", required=True, help="patch on rtl/csie_pilot.sv, applied with -p1")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--expect-counterexample", action="store_true",
                        help="pass only when the proof fails in its base case, with a trace from reset")
    args = parser.parse_args()

    start = time.monotonic()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    try:
        mutant = mutated_pilot(args.mutation, scratch)
    except (OSError, RuntimeError) as error:
        print(f"FAIL mutant proof: {error}")
        return 1

    # elaboration
    sources = [str(Path("rtl", name).resolve()) for name in CONE_RTL]
    sources += [str(mutant), str(HERE / "pilot_miter.sv")]
    elaborate = (f"read_slang {' '.join(sources)} --top pilot_miter; proc; memory; opt_clean; "
                 f"write_rtlil {scratch / 'elab.il'}")
    if run(["yosys", "-q", "-p", elaborate], scratch / "elab.log") != 0:
        print(f"FAIL mutant proof: elaboration failed, see {scratch / 'elab.log'}")
        return 1

    # single-clock model with the twin flops merged
    if run(["yosys", "-q", "-y", str(HERE / "cone_model.py"), "--", "elab.il", "model.il"],
           scratch / "cone_model.log", cwd=scratch) != 0:
        print(f"FAIL mutant proof: model preparation failed, see {scratch / 'cone_model.log'}")
        return 1
    summary = (scratch / "cone_model.log").read_text().strip().splitlines()
    model_line = next((line for line in summary if line.startswith("cone_model:")), "")

    # proof
    shutil.copy(HERE / f"{JOB}.sby", scratch / f"{JOB}.sby")
    returncode = run(["sby", "-f", f"{JOB}.sby"], scratch / "sby.log", cwd=scratch)
    elapsed = time.monotonic() - start
    status_file = scratch / JOB / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    log = (scratch / JOB / "logfile.txt").read_text() if (scratch / JOB / "logfile.txt").is_file() else ""
    base_failure = re.search(r"failed assertion \S+\.(\S+) at (\S*)\s*step (\d+)", log)
    trace = scratch / JOB / "engine_0" / "trace.vcd"

    print(model_line)
    if args.expect_counterexample:
        if status == "FAIL" and "returned FAIL for basecase" in log and base_failure and trace.is_file():
            where = Path(base_failure.group(2)).name or base_failure.group(1)
            print(f"PASS mutant proof self-test: {args.mutation} fails from reset at step {base_failure.group(3)} "
                  f"({where}), trace {trace} ({elapsed:.0f} s)")
            return 0
        print(f"FAIL mutant proof self-test: {args.mutation} gave {status} (sby exit {returncode}) "
              f"without a base-case trace, see {scratch / JOB / 'logfile.txt'} ({elapsed:.0f} s)")
        return 1

    if status == "PASS" and returncode == 0 and "successful proof by k-induction" in log:
        print(f"PASS mutant proof: {args.mutation} is equivalent at the cone outputs, by k-induction "
              f"({elapsed:.0f} s)")
        return 0
    print(f"FAIL mutant proof: {args.mutation} gave {status} (sby exit {returncode}), "
          f"see {scratch / JOB / 'logfile.txt'} ({elapsed:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
