#!/usr/bin/env python3
"""Sequential equivalence of the cone around one surviving mutant (of csie or csie16) and a mutated copy, on a miter."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# the pilot generators and the despreader with every module that drives or reads them (front_miter.sv)
FRONT_CONE = ["csie_axi.sv", "csie_regs.sv", "csie_pilot.sv", "csie_despread.sv", "csie_clock_gate.sv", "csie_vector.sv",
              "csie_sequencer.sv"]

# cone files, the mutated module, its miter and the flops that stay apart in the model
JOBS = {
    # csie (LANES = 12): the pilot generators' idle decode
    "pilot_state": {
        "cone": FRONT_CONE,
        "module": "csie_pilot",
        "miter": "front_miter",
        "parameters": {"LANES": 12, "MUTATE_PILOT": 1},
        "kept": ["g_pilot.u_pilot.state"],
        "engine": "smtbmc yices",
        # deep enough for the base case to reach the first accepted beat after an arm
        "options": ["depth 12", "timeout 900"],
    },
    # csie16 (LANES = 16) from here on
    # a property of csie_regs, with no mutant (both copies of the miter alike): it arms only a configuration in
    # range (the quantizer proof's assumption); its self-test patches both copies
    "regs_range": {
        "cone": ["csie_axi.sv", "csie_regs.sv"],
        "module": "csie_regs",
        "miter": "regs_miter",
        "parameters": {"RANGE_ONLY": 1},
        "single": True,
        "kept": [],
        "engine": "abc pdr",
    },
    "cross_entry": {
        "cone": ["csie_axi.sv", "csie_regs.sv"],
        "module": "csie_regs",
        "miter": "regs_miter",
        "kept": ["g_regs.u_regs.cross_entry", "g_regs.u_regs.cov_entry"],
        "engine": "abc pdr",
    },
    "subband_mask": {
        "cone": FRONT_CONE,
        "module": "csie_despread",
        "miter": "front_miter",
        "parameters": {"LANES": 16, "MUTATE_PILOT": 0},
        "kept": ["g_despread.u_despread.subband_mask"],
        "engine": "smtbmc yices",
        "options": ["depth 12", "timeout 900"],
    },
    "below_mask": {
        "cone": FRONT_CONE,
        "module": "csie_despread",
        "miter": "front_miter",
        "parameters": {"LANES": 16, "MUTATE_PILOT": 0},
        "kept": ["g_despread.u_despread.below_mask"],
        "engine": "smtbmc yices",
        "options": ["depth 12", "timeout 900"],
    },
    "capture_count": {
        "cone": ["csie_clock_gate.sv", "csie_delay.sv"],
        "module": "csie_delay",
        "miter": "delay_miter",
        "kept": ["g_delay.u_delay.capture_count"],
        "engine": "smtbmc yices",
        "options": ["depth 12", "timeout 900"],
        # a drain wait can end 25 clk cycles after reset at the earliest, with N_SB at 0
        "selftest_options": ["depth 40", "timeout 900"],
    },
    "quant_enable": {
        "cone": ["csie_clock_gate.sv", "csie_subband.sv", "csie_sequencer.sv", "csie_delay.sv", "csie_quant.sv"],
        "module": "csie_quant",
        "miter": "quant_miter",
        "kept": ["g_quant.u_quant.enable", "u_delay.average_sum", "u_delay.multiply_product", "u_delay.word_buffer",
                 "u_delay.operand_i", "u_delay.operand_q", "u_delay.product_cos", "u_delay.product_sin"],
        # the delay engine's products of its own read data, taken from the original copy while the operands agree
        "shared": ["u_delay.multiply_product", "u_delay.product_cos", "u_delay.product_sin"],
        "engine": "smtbmc yices",
        "options": ["depth 3", "timeout 900"],
    },
}


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def mutated_module(job, patch, scratch, rename=True):
    copy = scratch / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree("rtl", copy)
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(scratch), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")
    changed = [path.name for path in sorted(copy.iterdir()) if path.read_bytes() != (Path("rtl") / path.name).read_bytes()]
    target = None
    for name in changed:
        text = (copy / name).read_text()
        if re.search(rf"\bmodule\s+{job['module']}\b", text):
            target = name
        else:
            raise RuntimeError(f"{patch} changes rtl/{name}, and the proof takes that file from rtl/")
    if target is None:
        raise RuntimeError(f"{patch} leaves module {job['module']} unchanged")

    if not rename:
        return copy / target

    # renamed so that both copies elaborate side by side
    text = (copy / target).read_text()
    renamed_text, count = re.subn(rf"\bmodule\s+{job['module']}\b", f"module {job['module']}_mutant", text)
    if count != 1:
        raise RuntimeError(f"expected one module {job['module']} in the mutated copy")
    renamed = scratch / f"{job['module']}_mutant.sv"
    renamed.write_text(renamed_text)
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--job", required=True, choices=sorted(JOBS))
    parser.add_argument("--mutation", help="patch on one file of rtl/, applied with -p1 (a single-copy job may go "
                                           "without)")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--expect-counterexample", action="store_true",
                        help="pass only when the proof fails with a trace from reset")
    args = parser.parse_args()

    job = JOBS[args.job]
    start = time.monotonic()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    single = job.get("single", False)
    if single and args.mutation is not None and not args.expect_counterexample:
        print(f"FAIL {args.job} proof: a single-copy job proves rtl/ itself; a patch is for its self-test only")
        return 1
    if args.mutation is None and not single:
        print(f"FAIL {args.job} proof: the job compares a mutant, and no --mutation was given")
        return 1
    try:
        mutant = None if args.mutation is None else mutated_module(job, args.mutation, scratch, rename=not single)
    except (OSError, RuntimeError) as error:
        print(f"FAIL {args.job} proof: {error}")
        return 1

    # elaboration; a single-copy job takes the patched file in place of the original
    sources = [str(Path("rtl", name).resolve()) for name in job["cone"]]
    if single and mutant is not None:
        sources = [str(mutant) if Path(source).name == mutant.name else source for source in sources]
    elif mutant is not None:
        sources.append(str(mutant))
    sources.append(str(HERE / f"{job['miter']}.sv"))
    overrides = "".join(f" -G {name}={value}" for name, value in job.get("parameters", {}).items())
    elaborate = (f"read_slang {' '.join(sources)} --top {job['miter']}{overrides} --compat vcs; proc; memory; "
                 f"opt_clean; "
                 f"write_rtlil {scratch / 'elab.il'}")
    if run(["yosys", "-q", "-p", elaborate], scratch / "elab.log") != 0:
        print(f"FAIL {args.job} proof: elaboration failed, see {scratch / 'elab.log'}")
        return 1

    # single-clock model with the twin flops merged
    shared = ["--share", *job["shared"]] if job.get("shared") else []
    if run(["yosys", "-q", "-y", str(HERE / "cone_model.py"), "--", "elab.il", "model.il", *job["kept"], *shared],
           scratch / "cone_model.log", cwd=scratch) != 0:
        print(f"FAIL {args.job} proof: model preparation failed, see {scratch / 'cone_model.log'}")
        return 1
    summary = (scratch / "cone_model.log").read_text().strip().splitlines()
    model_line = next((line for line in summary if line.startswith("cone_model:")), "")

    # proof
    name = args.job
    options = job.get("selftest_options" if args.expect_counterexample else "options", job.get("options", []))
    (scratch / f"{name}.sby").write_text(
        "[options]\nmode prove\n" + "".join(f"{line}\n" for line in options) +
        f"\n[engines]\n{job['engine']}\n\n[script]\nread_rtlil model.il\nprep -top {job['miter']}\n\n"
        "[files]\nmodel.il\n")
    returncode = run(["sby", "-f", f"{name}.sby"], scratch / "sby.log", cwd=scratch)
    elapsed = time.monotonic() - start
    status_file = scratch / name / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    log = (scratch / name / "logfile.txt").read_text() if (scratch / name / "logfile.txt").is_file() else ""
    traces = sorted((scratch / name).glob("engine_*/trace*.vcd"))

    print(model_line)
    if args.expect_counterexample:
        # a counterexample from reset: the base case of k-induction, or any trace of pdr, which starts from reset
        from_reset = "counterexample trace [basecase]" in log or (job["engine"].startswith("abc") and traces)
        failed = re.search(r"failed assertion \S+?\.(\S+) at (\S*)\s*(?:step (\d+))?$", log, re.MULTILINE)
        if status == "FAIL" and from_reset and failed:
            where = Path(failed.group(2)).name or failed.group(1)
            step = f" at step {failed.group(3)}" if failed.group(3) else ""
            print(f"PASS {name} self-test: {args.mutation} fails from reset{step} ({where}), trace {traces[0]} "
                  f"({elapsed:.0f} s)")
            return 0
        print(f"FAIL {name} self-test: {args.mutation} gave {status} (sby exit {returncode}) without a trace from "
              f"reset, see {scratch / name / 'logfile.txt'} ({elapsed:.0f} s)")
        return 1

    if status == "PASS" and returncode == 0:
        if single:
            print(f"PASS {name} proof: every assertion holds on {job['module']} from rtl/ ({elapsed:.0f} s)")
        else:
            print(f"PASS {name} proof: {args.mutation} is equivalent at the cone outputs ({elapsed:.0f} s)")
        return 0
    print(f"FAIL {name} proof: {args.mutation} gave {status} (sby exit {returncode}), "
          f"see {scratch / name / 'logfile.txt'} ({elapsed:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
