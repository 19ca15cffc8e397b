#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed csie DEF."""

import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0
# taps, fillers and decaps carry no logic, so they are left out with the memories
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_masters(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = Counter()
    declared = None
    inside = False
    with opener(path, "rt") as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                masters[match.group(2)] += 1
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{path} declares {declared} components, {sum(masters.values())} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="count a copy in which every RVT cell is made SLVT, which must fail")
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL SLVT share cannot run: {error}")
        return 1

    if arguments.selftest_bad:
        damaged = Counter()
        for master, count in masters.items():
            damaged[re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_SL", master)] += count
        masters = damaged
        print("damage: every RVT cell counted as SLVT")

    flavours = Counter()
    other = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += count
        else:
            other[master] += count
    unknown = [master for master in other if not master.startswith(("fakeram", "fakeregfile"))]
    if unknown:
        print(f"FAIL SLVT share cannot run: cells of no known flavour, such as {unknown[0]}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL SLVT share cannot run: no standard cells in {arguments.layout}")
        return 1

    print("flavour  cells   share")
    for flavour in ("L", "R", "SL"):
        print(f"{flavour:7s}  {flavours[flavour]:6d}  {100.0 * flavours[flavour] / total:5.1f}%")
    print(f"left out: {sum(other.values())} memories and "
          f"{sum(count for master, count in masters.items() if PHYSICAL.match(master))} taps, fillers and decaps")
    share = 100.0 * flavours["SL"] / total
    ok = share <= arguments.limit
    print(f"{'PASS' if ok else 'FAIL'} SLVT share: {share:.1f}% of {total} standard cells, "
          f"at most {arguments.limit:g}% ({arguments.layout})")
    if arguments.selftest_bad:
        print(f"{'PASS' if not ok else 'FAIL'} SLVT share self-test: the damaged count is "
              f"{'rejected' if not ok else 'accepted'}")
        return 0 if not ok else 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
