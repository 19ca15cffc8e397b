#!/usr/bin/env python3
"""Cell counts of a flat netlist by module, by instance of the top level and by threshold voltage."""

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
RTL_INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s+(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\dx|TIE)")


def hierarchy(sources):
    """{(parent module, instance name): child module} from the RTL text."""
    texts = {path: re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S) for path in sources}
    modules = {name for text in texts.values() for name in MODULE.findall(text)}
    children = {}
    for text in texts.values():
        for body in re.split(r"\bendmodule\b", text):
            head = MODULE.search(body)
            if not head:
                continue
            for kind, name in RTL_INSTANCE.findall(body[head.end():]):
                if kind in modules:
                    children[head[1], name] = kind
    return children


def owner(path, top, children):
    """The module that holds a flat cell name, the path of that instance, and the name of its top-level unit."""
    module, instance, unit = top, None, None
    parts = path.split(".")
    for depth, part in enumerate(parts[:-1]):
        child = children.get((module, re.sub(r"\[.*\]$", "", part)))
        if child:
            instance = ".".join(parts[:depth + 1])
            unit = unit or instance
            module = child
    return module, instance, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", default="fake", help="start of the macros' cell names")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    children = hierarchy(args.rtl)
    text = Path(args.netlist).read_text()
    body = text[text.index(f"module {args.top}"):]
    by_module, by_unit, instances = collections.Counter(), collections.Counter(), collections.defaultdict(set)
    kinds, flavours = collections.Counter(), collections.Counter()
    for cell, name in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        module, instance, unit = owner(name, args.top, children)
        by_module[module] += 1
        by_unit[unit or args.top] += 1
        instances[module].add(instance)
        kind = "macro" if cell.startswith(args.macros) else "flop" if FLOP.match(cell) else "buffer" if BUFFER.match(cell) else "logic"
        kinds[kind] += 1
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        flavours[flavour[1] if flavour else "other"] += 1

    total = sum(kinds.values())
    if not total:
        sys.exit(f"cell_count.py: no cells found in {args.netlist}")
    standard = total - kinds["macro"]
    print(f"cells {total}")
    for kind in ("logic", "buffer", "flop", "macro"):
        print(f"{kind} {kinds[kind]}")
    for flavour, label in (("L", "lvt"), ("R", "rvt"), ("SL", "slvt")):
        print(f"{label} {flavours[flavour]} ({100 * flavours[flavour] / standard:.1f}% of standard cells)")
    print()
    print(f"{'module':<20} {'instances':>9} {'cells':>8} {'per instance':>12}")
    for module, count in by_module.most_common():
        copies = len(instances[module])
        print(f"{module:<20} {copies:>9} {count:>8} {count // copies:>12}")
    print()
    print(f"{'unit':<28} {'cells':>8}")
    for unit, count in sorted(by_unit.items()):
        print(f"{unit:<28} {count:>8}")


if __name__ == "__main__":
    main()
