"""Single-clock model of a survivor miter, run inside yosys:
yosys -y cone_model.py -- IN.il OUT.il [KEPT ...] [--share KEPT ...].

A flop of the mutated copy is merged into its twin only together with an assertion that both next values are
equal, so a merge that does not hold fails the proof instead of hiding a difference. The flops named in KEPT
(paths below u_orig. and u_mut.) stay as two flops, which the miter relates by its own assertions. A kept flop
named after --share loads a product: the mutated copy takes the original copy's product whenever both operand
pairs are equal, and its own product otherwise, which is the same function.
"""

import argparse
import sys

from pyosys import libyosys as ys

ORIGINAL = "u_orig."
MUTANT = "u_mut."
GATE_CELL = "\\ICGx1_ASAP7_75t_R"
OTHER_STORAGE = {"$ff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
                 "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def fail(message):
    print(f"cone_model: {message}")
    sys.exit(1)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.union(bit_key(a), bit_key(b))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "const":
                a, b = b, a
            self.parent[a] = b

    def key(self, signal):
        if signal.size() != 1:
            fail(f"expected one bit, got {signal.size()}")
        return self.find(bit_key(signal.bits()[0]))


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def wire_name(signal):
    names = {bit.wire.name.str() for bit in signal.bits() if bit.wire is not None}
    if len(names) != 1 or any(bit.wire is None for bit in signal.bits()):
        return None
    return names.pop()


def bit_keys(signal):
    return tuple(bit_key(bit) for bit in signal.bits())


def share_products(module, shared):
    flops = {}
    products = {}
    for cell in module.cells_.values():
        if cell.type.str() == "$dff":
            name = wire_name(port(cell, "\\Q"))
            if name is not None:
                flops[name] = cell
        elif cell.type.str() == "$mul":
            products[bit_keys(port(cell, "\\Y"))] = cell

    for index, path in enumerate(sorted(shared)):
        pair = []
        for copy in (ORIGINAL, MUTANT):
            flop = flops.get("\\" + copy + path)
            if flop is None:
                fail(f"no flop {copy}{path} to share")
            product = products.get(bit_keys(port(flop, "\\D")))
            if product is None:
                fail(f"{copy}{path} is not loaded straight from a product")
            pair.append((flop, product))
        (_, original), (flop, mutant) = pair
        for parameter in ("\\A_SIGNED", "\\B_SIGNED", "\\A_WIDTH", "\\B_WIDTH", "\\Y_WIDTH"):
            key = ys.IdString(parameter)
            if original.getParam(key).as_int() != mutant.getParam(key).as_int():
                fail(f"the products of {path} differ in {parameter[1:]}")

        same = module.And(ys.IdString(f"$share$same${index}"),
                          module.Eq(ys.IdString(f"$share$a${index}"), port(original, "\\A"), port(mutant, "\\A")),
                          module.Eq(ys.IdString(f"$share$b${index}"), port(original, "\\B"), port(mutant, "\\B")))
        flop.setPort(ys.IdString("\\D"), module.Mux(ys.IdString(f"$share${path}"), port(mutant, "\\Y"),
                                                     port(original, "\\Y"), same))


def main():
    parser = argparse.ArgumentParser(prog="cone_model.py")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("kept", nargs="*")
    parser.add_argument("--share", nargs="*", default=[])
    args = parser.parse_args(sys.argv[1:])
    source, target = args.source, args.target
    kept_apart = set(args.kept)
    if not set(args.share) <= kept_apart:
        fail(f"{sorted(set(args.share) - kept_apart)} shared but not kept apart")

    design = ys.Design()
    ys.run_pass(f"read_rtlil {source}", design)
    module = design.top_module()
    share_products(module, args.share)
    aliases = Aliases(module)

    clk = module.wire(ys.IdString("\\clk"))
    axi_clk = module.wire(ys.IdString("\\axi_clk"))
    axi_edge = module.wire(ys.IdString("\\axi_edge"))
    started = module.wire(ys.IdString("\\started"))
    if None in (clk, started):
        fail("clk or started missing")
    clk_key = aliases.key(ys.SigSpec(clk))
    axi_key = aliases.key(ys.SigSpec(axi_clk)) if axi_clk is not None else None

    # a gated flop takes D on the clk edges where the gate was enabled
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() != GATE_CELL:
            continue
        if aliases.key(port(cell, "\\CLK")) != clk_key:
            fail(f"{cell.name.str()} is not on clk")
        enable = module.Or(ys.IdString(f"$gate_enable${len(gates)}"), port(cell, "\\ENA"), port(cell, "\\SE"))
        gates[aliases.key(port(cell, "\\GCLK"))] = enable
        module.remove(cell)

    flops = {}
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind in OTHER_STORAGE or kind.startswith("$_") or kind.startswith("$mem"):
            fail(f"{cell.name.str()}: unexpected storage cell {kind}")
        if not kind.startswith("$"):
            fail(f"{cell.name.str()}: unexpected cell {kind}")
        if kind != "$dff":
            continue
        if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
            fail(f"{cell.name.str()} is on a falling edge")
        clock = aliases.key(port(cell, "\\CLK"))
        if clock == clk_key:
            enable = None
        elif clock in gates:
            enable = gates[clock]
        elif axi_key is not None and clock == axi_key:
            if axi_edge is None:
                fail("axi_clk flops without an axi_edge input")
            enable = ys.SigSpec(axi_edge)
        else:
            fail(f"{cell.name.str()} has an unknown clock {clock}")
        if enable is not None:
            held = module.Mux(ys.IdString(f"$enable${cell.name.str()}"), port(cell, "\\Q"), port(cell, "\\D"), enable)
            cell.setPort(ys.IdString("\\D"), held)
            cell.setPort(ys.IdString("\\CLK"), ys.SigSpec(clk))
        name = wire_name(port(cell, "\\Q"))
        if name is None:
            fail(f"{cell.name.str()} drives more than one wire")
        if name in flops:
            fail(f"{name} is driven by more than one flop")
        flops[name] = cell

    # merge the twins
    merged = 0
    kept = set()
    for name in sorted(flops):
        if not name.startswith("\\" + ORIGINAL):
            continue
        path = name[len(ORIGINAL) + 1:]
        twin_name = "\\" + MUTANT + path
        if twin_name not in flops:
            fail(f"no twin for {name}")
        cell = flops[name]
        twin = flops.pop(twin_name)
        q = port(cell, "\\Q")
        twin_q = port(twin, "\\Q")
        if [bit.offset for bit in q.bits()] != [bit.offset for bit in twin_q.bits()]:
            fail(f"{name} and its twin do not line up")
        if path in kept_apart:
            kept.add(path)
            continue
        same = module.Eq(ys.IdString(f"$merge$eq${path}"), port(cell, "\\D"), port(twin, "\\D"))
        module.addAssert(ys.IdString(f"$merge$assert${path}"), same, ys.SigSpec(started))
        module.remove(twin)
        module.connect(twin_q, q)
        merged += 1

    for name in flops:
        if name.startswith("\\" + MUTANT) and name[len(MUTANT) + 1:] not in kept:
            fail(f"{name} has no twin")
    if kept != kept_apart:
        fail(f"{sorted(kept_apart - kept)} not found")

    print(f"cone_model: {len(gates)} clock gates, {merged} flops merged, {len(kept)} kept apart")
    ys.run_pass("opt_clean", design)
    ys.run_pass("check -assert", design)
    ys.run_pass("opt", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass(f"write_rtlil {target}", design)


main()
