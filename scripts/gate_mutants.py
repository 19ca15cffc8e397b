#!/usr/bin/env python3
"""Mutants of the SRAM clock gating, each run through the workload test with the SRAM clock-pin check."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/sram_clocks.py"
MUTANTS = ROOT / "tests/power/gate_mutants"
COLUMNS = ["mutant", "verdict", "check_exit", "seconds", "detail", "patch"]
CAUGHT = ("bench", "own check")


def apply_patch(patch, rtl, log):
    """Copies the RTL and applies one patch to the copy; returns a problem or None."""
    shutil.copytree(ROOT / "rtl", rtl / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(rtl), "-i", str(patch)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"patch did not apply (exit {result.returncode}), log {log}"
    changed = [path.name for path in sorted((rtl / "rtl").iterdir())
               if path.read_bytes() != (ROOT / "rtl" / path.name).read_bytes()]
    if not changed:
        return "patch changed no RTL file"
    return None


def run_check(arguments, rtl, scratch):
    command = [sys.executable, str(CHECK), "--rtl", str(rtl), "--top", arguments.top, "--scratch", str(scratch),
               "--simulator", arguments.simulator, "--allow-extra", str(arguments.allow_extra),
               "--timeout", str(arguments.timeout)]
    if arguments.build:
        command += ["--build", arguments.build]
    # the check ends its own steps at --timeout, so this limit only covers a hung check
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=3 * arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, "the SRAM clock check did not end"
    (scratch / "check.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def classify(status, output, scratch):
    """Verdict and detail from the exit of the SRAM clock check and the testbench log it leaves."""
    lines = output.splitlines()
    verdict_lines = [line for line in lines if line.startswith(("PASS sram clocks", "FAIL sram clocks"))]
    if status == 0 and verdict_lines and verdict_lines[-1].startswith("PASS sram clocks:"):
        return "survived", verdict_lines[-1]
    if status == 1 and verdict_lines and verdict_lines[-1].startswith("FAIL sram clocks:"):
        faults = [line.strip() for line in lines if line.startswith("  ") and "without" in line]
        return "own check", "; ".join(faults[:3]) or verdict_lines[-1]
    if status == 2 and any("the testbench did not pass" in line for line in lines):
        # a bench stopped by $fatal prints no counts, so the bench's own failure line decides
        sim_log = scratch / "sim.log"
        failures = []
        if sim_log.is_file():
            failures = [line.strip() for line in sim_log.read_text(errors="replace").splitlines()
                        if line.startswith("BENCH FAIL")]
        if failures and "BENCH PASS" not in sim_log.read_text(errors="replace").splitlines():
            return "bench", failures[0]
        return "cannot run", f"the testbench failed without a BENCH FAIL line, log {sim_log}"
    reason = verdict_lines[-1] if verdict_lines else (lines[-1] if lines else "no output")
    return "cannot run", f"check exit {status}: {reason}"


def judge(arguments, patch, folder):
    begun = time.monotonic()
    rtl = folder / "source"
    scratch = folder / "check"
    if patch is None:
        shutil.copytree(ROOT / "rtl", rtl / "rtl")
        problem = None
    else:
        problem = apply_patch(patch, rtl, folder / "patch.log")
    if problem:
        return {"verdict": "cannot run", "check_exit": "-", "detail": problem}, time.monotonic() - begun
    status, output = run_check(arguments, rtl / "rtl", scratch)
    if status is None:
        return {"verdict": "cannot run", "check_exit": "-", "detail": output}, time.monotonic() - begun
    verdict, detail = classify(status, output, scratch)
    return {"verdict": verdict, "check_exit": str(status), "detail": detail}, time.monotonic() - begun


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit 0 when every mutant is caught by the bench or by the SRAM clock "
                                            "check, 1 when one survives, 2 when one cannot run or the unchanged "
                                            "RTL does not pass.")
    parser.add_argument("patches", nargs="*", help=f"patch files, default every *.patch in {MUTANTS}")
    parser.add_argument("--top", default="csie", help="the macro, csie or csie16, passed on to the SRAM clock check")
    parser.add_argument("--build", help="compile command, passed on to the SRAM clock check")
    parser.add_argument("--simulator", required=True, help="run command, passed on to the SRAM clock check")
    parser.add_argument("--allow-extra", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each compile and each run")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--table", help="TSV table, default in the scratch folder")
    arguments = parser.parse_args()

    patches = [Path(name).resolve() for name in arguments.patches] or sorted(MUTANTS.glob("*.patch"))
    if not patches:
        print(f"FAIL gate mutants cannot run: no patches in {MUTANTS}")
        return 2
    missing = [str(path) for path in patches if not path.is_file()]
    if missing:
        print(f"FAIL gate mutants cannot run: missing {', '.join(missing)}")
        return 2
    names = [path.stem for path in patches]
    if len(set(names)) != len(names):
        print("FAIL gate mutants cannot run: two patches share a name")
        return 2

    scratch = Path(arguments.scratch).resolve()
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    table = Path(arguments.table) if arguments.table else scratch / "gate_mutants.tsv"
    start = time.monotonic()

    # the unchanged RTL must pass both, or no verdict below means anything
    baseline, seconds = judge(arguments, None, scratch / "unchanged")
    print(f"{'unchanged':28s} {baseline['verdict']:11s} {seconds:5.0f} s  {baseline['detail']}")
    if baseline["verdict"] != "survived":
        print("FAIL gate mutants cannot run: the unchanged RTL does not pass the bench and the SRAM clock check")
        return 2

    rows = []
    for name, patch in zip(names, patches):
        result, seconds = judge(arguments, patch, scratch / name)
        rows.append({"mutant": name, "seconds": f"{seconds:.0f}", "patch": str(patch), **result})
        print(f"{name:28s} {result['verdict']:11s} {seconds:5.0f} s  {result['detail']}", flush=True)

    lines = ["\t".join(COLUMNS)]
    lines += ["\t".join(row[column].replace("\t", " ") for column in COLUMNS) for row in rows]
    table.write_text("\n".join(lines) + "\n")

    survivors = [row["mutant"] for row in rows if row["verdict"] == "survived"]
    broken = [row["mutant"] for row in rows if row["verdict"] == "cannot run"]
    caught = {kind: sum(1 for row in rows if row["verdict"] == kind) for kind in CAUGHT}
    elapsed = time.monotonic() - start
    print(f"table {table}")
    if survivors:
        print(f"survivors: {', '.join(survivors)}")
    if broken:
        print(f"cannot run: {', '.join(broken)}")
    if survivors or broken:
        print(f"FAIL gate mutants: {len(survivors)} survived, {len(broken)} cannot run, "
              f"{caught['bench']} caught by the bench, {caught['own check']} by the SRAM clock check, "
              f"of {len(rows)} ({elapsed:.0f} s)")
        return 2 if broken else 1
    print(f"PASS gate mutants: all {len(rows)} caught, {caught['bench']} by the bench and "
          f"{caught['own check']} by the SRAM clock check ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
