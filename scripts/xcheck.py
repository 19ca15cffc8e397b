#!/usr/bin/env python3
"""Four-state simulation of the RTL: no control output may be unknown after reset."""

import argparse
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from tops import Top, TopError

BENCH = "tests/xcheck/csie_xcheck_tb.sv"
TOP = "csie_xcheck_tb"
SEQUENTIAL_MODEL = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def file_list(rtl_dir, platform):
    sources = sorted(Path(rtl_dir).glob("*.sv"))
    if not sources:
        raise FileNotFoundError(f"no RTL in {rtl_dir}")
    ordered = [path for path in sources if path.name.endswith("_pkg.sv")]
    ordered += [path for path in sources if not path.name.endswith("_pkg.sv")]
    macros = sorted(Path("tb/macros").glob("*.v"))
    if not macros:
        raise FileNotFoundError("no macro models in tb/macros")
    model = Path(platform, SEQUENTIAL_MODEL)
    bench = Path(BENCH)
    for path in (model, bench):
        if not path.is_file():
            raise FileNotFoundError(f"missing {path}")
    return [str(path.resolve()) for path in ordered + macros + [model, bench]]


def prepare_fault(patch, scratch):
    rtl = Path(scratch, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree("rtl", rtl)
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(scratch), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    return rtl


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} (a file list) and {top}, run in four states")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--top", default="csie", help="the macro, csie or csie16")
    parser.add_argument("--fault", help="patch of the RTL that the bench must catch")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    try:
        top = Top(arguments.top)
        rtl = prepare_fault(arguments.fault, scratch) if arguments.fault else Path("rtl")
        files = file_list(rtl, arguments.platform)
    except (OSError, RuntimeError, TopError) as error:
        print(f"FAIL four-state check cannot run: {error}")
        return 1
    if not any(Path(path).name == f"{top.name}.sv" for path in files):
        print(f"FAIL four-state check cannot run: no {top.name}.sv in {rtl}")
        return 1
    list_file = scratch / "files.f"
    list_file.write_text("\n".join(top.bench_defines + files) + "\n")

    command = arguments.simulator.format(files=shlex.quote(str(list_file)), top=TOP)
    start = time.monotonic()
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL four-state check timed out after {arguments.timeout} s")
        return 1
    elapsed = time.monotonic() - start
    output = result.stdout + result.stderr
    (scratch / "sim.log").write_text(output)

    lines = output.splitlines()
    passed = [line for line in lines if line.startswith("XCHECK PASS")]
    reported = [line for line in lines if line.startswith("XCHECK ") and not line.startswith("XCHECK PASS")]
    failed = [line for line in lines if line.startswith("XCHECK FAIL")]
    for line in reported[:10]:
        print(f"  {line}")
    summary = f"{len(files)} files, {elapsed:.1f} s, exit {result.returncode}, log {scratch / 'sim.log'}"

    if arguments.fault:
        caught = failed and not passed and result.returncode != 0
        print(f"{'PASS' if caught else 'FAIL'} four-state check with fault {Path(arguments.fault).name}: "
              f"{'reported' if caught else 'not reported'} ({summary})")
        return 0 if caught else 1

    ok = result.returncode == 0 and len(passed) == 1 and not reported
    if not passed and not failed:
        print("  the bench printed no verdict")
    print(f"{'PASS' if ok else 'FAIL'} four-state check: "
          f"{passed[0] if ok else 'unknown outputs or no verdict'} ({summary})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
