#!/usr/bin/env python3
"""Fails on a router violation (or a DRC marker of the final stage), a wiring fault (an open, a dead end or a ring of
metal) or a negative slack of the layout flow that signoff/pending does not list, and on a summary without a wiring
fault count. Only the slack lines of the last stage in the summary are judged, because the ECO stage repairs what
routing left."""
import argparse
import re
import sys
import tempfile

SLACK = re.compile(r"^(\S+(?: \S+)?)\s+(ss|ff)\s+setup wns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+)\s*$")
VIOLATIONS = re.compile(r"^(?:router violations|drc markers) (\d+)\s*$")
WIRING = re.compile(r"^wiring faults (\d+)\s*$")


def pending_keys(path):
    keys = []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return [key for key in keys if key.split(":")[1:2] == [check]]


def judge(summary, pending):
    keys = pending_keys(pending)
    slacks = []
    violations = None
    wiring = []
    for line in open(summary).read().splitlines():
        match = WIRING.match(line)
        if match:
            wiring.append(int(match.group(1)))
        match = SLACK.match(line)
        if match:
            slacks.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
        match = VIOLATIONS.match(line)
        if match:
            violations = int(match.group(1))
    last_stage = slacks[-1][0] if slacks else None
    judged = [(corner, setup, hold) for stage, corner, setup, hold in slacks if stage == last_stage]
    problems = []
    if not slacks:
        problems.append(f"no slack line in {summary}")
    if violations is None:
        problems.append(f"no router violation count in {summary}")
    for corner, setup, hold in judged:
        for kind, value in (("setup", setup), ("hold", hold)):
            if value < 0 and not listed(keys, "slack"):
                problems.append(f"{kind} slack {value} ps at {corner} {last_stage}, "
                                f"and signoff/pending lists no slack item")
    if violations and not listed(keys, "routing"):
        problems.append(f"{violations} router violations, and signoff/pending lists no routing item")
    if not wiring:
        problems.append(f"no wiring fault count in {summary}")
    for faults in wiring:
        if faults and not listed(keys, "routing"):
            problems.append(f"{faults} wiring faults, and signoff/pending lists no routing item")
    for stage, corner, setup, hold in slacks:
        print(f"{stage} {corner}: setup wns {setup} ps, hold wns {hold} ps")
    print(f"judged: {last_stage}")
    print(f"router violations: {violations}")
    print(f"wiring faults: {', '.join(str(faults) for faults in wiring) or None}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL flow gate" if problems else "PASS flow gate")
    return 1 if problems else 0


# summaries with one fault each, which the gate must fail
BAD_SUMMARIES = {
    "slack": "wiring faults 0\nrouter violations 0\nrouted         ss  setup wns    -3.0  hold wns    2.0\n",
    "wiring": "wiring faults 12\nrouter violations 0\nrouted         ss  setup wns     3.0  hold wns    2.0\n"
              "routed         ff  setup wns    40.0  hold wns    1.0\n",
    "no-wiring-count": "router violations 0\nrouted         ss  setup wns     3.0  hold wns    2.0\n",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--selftest-bad", choices=sorted(BAD_SUMMARIES),
                        help="judge a summary with one fault against an empty pending list")
    args = parser.parse_args()
    if args.selftest_bad:
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as summary, \
             tempfile.NamedTemporaryFile("w", delete=False) as pending:
            summary.write(BAD_SUMMARIES[args.selftest_bad])
        return judge(summary.name, pending.name)
    return judge(args.summary, args.pending)


if __name__ == "__main__":
    sys.exit(main())
