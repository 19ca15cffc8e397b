#!/usr/bin/env python3
"""Reset pin structure of a netlist of csie or a derivative such as csie16: each reset pin reaches only its
synchronizer, and no flop clears asynchronously."""

import argparse
import re
import sys
from collections import defaultdict

from scan_shift import CannotRun, netlist_top, read_netlist

RESETS = {"rst_n": "u_sync.u_first", "axi_rst_n": "u_axi_sync.u_first"}
SYNC_MASTER = re.compile(r"^DFFHQNx1_ASAP7_75t_R$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
ASYNC_PINS = {"RESETN", "SETN", "RESET", "SET", "CLR", "PRE"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CONSTANT = re.compile(r"^\d+'[bB][01]$")
TIE = re.compile(r"^TIE(HI|LO)")


def loads_of(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return loads


def reset_loads(port, instances, assigns, loads):
    """Pins behind a reset port, through buffers, inverters and assigns."""
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)
    found = []
    front = [port]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        front.extend(aliases.get(net, []))
        for inst, pin in loads.get(net, []):
            master, pins = instances[inst]
            if PASS_THROUGH.match(master) and pin == "A" and pins.get("Y") is not None:
                front.append(pins["Y"])
            else:
                found.append((inst, master, pin))
    return found


def tie_nets(instances):
    return {net for master, pins in instances.values() if TIE.match(master)
            for pin, net in pins.items() if pin in ("H", "L") and net is not None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized, placed or routed flat netlist")
    parser.add_argument("--top", default="csie", help="the macro, csie or csie16")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="add a flop cleared from rst_n behind the netlist's back, which must fail")
    arguments = parser.parse_args()

    try:
        top = netlist_top(arguments.top, arguments.netlist)
        instances, assigns, _ = read_netlist(arguments.netlist)
    except CannotRun as error:
        print(f"FAIL reset pins cannot run: {error}")
        return 1

    if arguments.selftest_bad:
        instances["selftest_clear"] = ("DFFASRHQNx1_ASAP7_75t_R",
                                       {"CLK": "clk", "D": "selftest_d", "RESETN": "rst_n", "SETN": "1'b1",
                                        "QN": "selftest_q"})
        print("damage: a DFFASRHQNx1 cleared from rst_n is added")

    loads = loads_of(instances)
    problems = []

    for port, first_stage in RESETS.items():
        first_stage = top.prefix + first_stage
        found = reset_loads(port, instances, assigns, loads)
        expected = [entry for entry in found
                    if entry[0] == first_stage and SYNC_MASTER.match(entry[1]) and entry[2] == "D"]
        if len(expected) != 1 or len(found) != 1:
            shown = ", ".join(f"{inst}/{pin} ({master})" for inst, master, pin in found[:4]) or "nothing"
            problems.append(f"{port} reaches {len(found)} pins ({shown}), only D of {first_stage} expected")
        else:
            print(f"{port}: one load, D of {expected[0][0]} ({expected[0][1]})")

    ties = tie_nets(instances)
    cleared = []
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ASYNC_PINS and net is not None and not CONSTANT.match(net) and net not in ties:
                cleared.append(f"{name}/{pin} on {net}")
    if cleared:
        problems.append(f"{len(cleared)} asynchronous set or clear pins on live nets, such as {cleared[0]}")
    else:
        print("asynchronous set and clear pins: none on a live net")

    ok = not problems
    for problem in problems:
        print(f"problem: {problem}")
    print(f"{'PASS' if ok else 'FAIL'} reset pins ({arguments.netlist})")
    if arguments.selftest_bad:
        print(f"{'PASS' if not ok else 'FAIL'} reset pins self-test: the damaged netlist is "
              f"{'rejected' if not ok else 'accepted'}")
        return 0 if not ok else 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
