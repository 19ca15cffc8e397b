#!/usr/bin/env python3
"""Checks the floorplan and placement of a macro (csie or a derivative such as csie16) against the physical plan.

Reads a placed DEF (and optionally the floorplan DEF), the flow settings with the macro's own, the kit's LEF files
and the specification's limits, prints one line for each check and exits 1 if any check fails or cannot run.
"""

import argparse
import fnmatch
import gzip
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from tops import TopError, read_settings as read_flow_settings

NORTH_ORDER = (
    [f"elem_data[{bit}]" for bit in range(128)]
    + ["elem_valid", "elem_last", "elem_ready"]
    + [f"rpt_data[{bit}]" for bit in range(64)]
    + ["rpt_valid", "rpt_last", "rpt_ready"]
)
SOUTH_PATTERN = re.compile(r"^(s_axi_\w+(\[\d+\])?|irq|clk|axi_clk|rst_n|axi_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|DLH)")
LAYER_NUMBER = re.compile(r"^M(\d+)$")
MUTATIONS = ["die", "crowd", "pin", "orient", "turn", "mirror", "fence", "keepout", "layer", "scan", "chain", "fanout"]
ARRANGEMENTS = {"strips": ["lane_strips"], "pairs": ["lane_pairs", "lane_pair_gap"]}
SITE_WIDTH = 0.054


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# settings of the flow

def read_settings(path, top):
    try:
        settings = read_flow_settings(top, path)
    except TopError as error:
        raise CannotRun(str(error))
    needed = ["core_utilization", "die_aspect", "macro_halo", "pin_layers", "signal_layers", "clock_layers",
              "scan_master", "sync_master_pattern", "scan_chains", "clone_fanout_limit",
              "clone_register_patterns", "lane_master_pattern", "subband_master_pattern", "lane_count",
              "lane_arrangement", "lane_accumulator_regexp", "accumulator_width", "name_prefix",
              "subband_channel", "max_placed_utilization"]
    missing = [name for name in needed if name not in settings]
    if not missing:
        if settings["lane_arrangement"] not in ARRANGEMENTS:
            raise CannotRun(f"unknown lane_arrangement {settings['lane_arrangement']}")
        missing = [name for name in ARRANGEMENTS[settings["lane_arrangement"]] if name not in settings]
    if missing:
        raise CannotRun(f"settings lack {', '.join(missing)}")
    return settings


# kit views

def read_lefs(platform):
    masters = {}
    files = sorted(Path(platform, "lef").glob("*.lef"))
    if not files:
        raise CannotRun(f"no LEF files in {platform}/lef")
    for path in files:
        master = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "RECT":
                master["pins"][pin]["rects"].append(tuple(float(word) for word in words[1:5]))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# placed layout

def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "routed_layers": set(),
              "regions": {}}
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    layout["design"] = design.group(1) if design else None
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        region = re.search(r"\+ REGION (\S+)", rest)
        component = {"master": master, "placed": bool(place), "region": region.group(1) if region else None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale,
                             y=int(place.group(3)) / scale, orient=place.group(4))
        layout["components"][plain(name)] = component

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(.*?);",
                                 section.group(1), re.M | re.S):
            boxes = [tuple(int(value) / scale for value in box)
                     for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]
            kind = re.search(r"\+ TYPE (\w+)", match.group(3))
            layout["regions"][match.group(1)] = {"boxes": boxes, "type": kind.group(1) if kind else None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no PINS")
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        net = re.search(r"\+ NET (\S+)", block)
        pin = {"net": plain(net.group(1)) if net else None, "placed": bool(layer and place)}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            pin.update(layer=layer.group(1), x=x / scale, y=y / scale,
                       box=((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
        layout["pins"][plain(name)] = pin

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            layout["blockages"].append(tuple(int(value) / scale for value in match.groups()))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no NETS")
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = plain(block.split()[0])
        head = block.split("+", 1)[0]
        layout["nets"][name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", block):
            layout["routed_layers"].add(layer)
    return layout


# geometry

def transform(orient, x, y, width, height):
    table = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (height - y, width - x), "FE": (y, x),
    }
    if orient not in table:
        raise CannotRun(f"unknown orientation {orient}")
    return table[orient]


def footprint(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, master):
    """Side of the placed macro that holds its signal pins."""
    width, height = master["size"]
    points = []
    for name, pin in master["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            points.append(transform(component["orient"], (x1 + x2) / 2, (y1 + y2) / 2, width, height))
    if not points:
        raise CannotRun(f"{component['master']} has no signal pins in its LEF")
    box = footprint(component, master)
    local_width, local_height = box[2] - box[0], box[3] - box[1]
    sides = {
        "west": sum(x for x, _ in points),
        "east": sum(local_width - x for x, _ in points),
        "south": sum(y for _, y in points),
        "north": sum(local_height - y for _, y in points),
    }
    return min(sides, key=sides.get)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer, tolerance=1e-3):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    if not match:
        raise CannotRun(f"no index in the name {name}")
    return int(match.group(1))


def layer_number(name):
    match = LAYER_NUMBER.match(name)
    if not match:
        raise CannotRun(f"unknown layer {name}")
    return int(match.group(1))


# connectivity

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, terminals in layout["nets"].items():
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        master = self.layout["components"][inst]["master"]
        return self.masters[master]["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                continue
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        result = []
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                result.append((inst, pin))
            elif self.direction(inst, pin) == "INPUT":
                result.append((inst, pin))
        return result

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def output_net(self, inst):
        master = self.masters[self.master(inst)]
        for pin, info in master["pins"].items():
            if info["direction"] == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for node, pin in self.layout["nets"][net] if node == "PIN"]
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None:
                return None
            gate = self.master(driver[0])
            if gate.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif BUFFER.match(gate):
                net = self.net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def leaves(self, net):
        """Input pins behind a net through buffers and inverters, and whether a port is among them."""
        found = []
        front = [net]
        seen = set()
        while front:
            following = []
            for current in front:
                if current in seen or current is None:
                    continue
                seen.add(current)
                for inst, pin in self.loads(current):
                    if inst == "PIN":
                        found.append((inst, pin))
                    elif BUFFER.match(self.master(inst)):
                        following.append(self.output_net(inst))
                    else:
                        found.append((inst, pin))
            front = following
        return found


# checks

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def utilization(layout, masters):
    rows = layout["rows"]
    if not rows:
        raise CannotRun("no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    area = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for {component['master']}")
        if master["class"].startswith("CORE WELLTAP") or component["master"].startswith("TAPCELL"):
            continue
        if master["class"].startswith("CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area, core


def check_size(report, settings, floorplan, placed, masters):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["die_aspect"])
    report.item("die aspect", abs(width / height - aspect) <= 0.01 and width > height,
                f"{width:.3f} x {height:.3f} um, {width / height:.4f} wide for {aspect} asked, long edge north")
    if floorplan is not None:
        start, core = utilization(floorplan, masters)
        target = float(settings["core_utilization"])
        report.item("starting utilization", abs(start - target) <= 1.0,
                    f"{start:.2f}% of the core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                    f"{target}% +/- 1 asked")
    final, _ = utilization(placed, masters)
    limit = float(settings["max_placed_utilization"])
    report.item("placed utilization", final <= limit, f"{final:.2f}%, at most {limit}%")


def check_keepouts(report, settings, layout, masters):
    halo = float(settings["macro_halo"])
    _, core = utilization(layout, masters)
    macros = {name: c for name, c in layout["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    die = layout["die"]
    problems = []
    boxes = {}
    for name, component in macros.items():
        if not component["placed"]:
            problems.append(f"{name} unplaced")
            continue
        box = footprint(component, masters[component["master"]])
        boxes[name] = box
        if not inside(box, die):
            problems.append(f"{name} outside the die")
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        clipped = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
        blockage = [b for b in layout["blockages"] if inside(box, b)]
        if not blockage:
            problems.append(f"{name} has no placement blockage")
        else:
            short = []
            for b in blockage:
                for side, gap, limit in (("west", box[0] - b[0], box[0] - clipped[0]),
                                         ("south", box[1] - b[1], box[1] - clipped[1]),
                                         ("east", b[2] - box[2], clipped[2] - box[2]),
                                         ("north", b[3] - box[3], clipped[3] - box[3])):
                    if gap < min(halo, limit) - 1e-3:
                        short.append(side)
            if short:
                problems.append(f"{name} keep-out short on the {', '.join(sorted(set(short)))}")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                problems.append(f"{names[first]} overlaps {names[second]}")
    intruders = 0
    for name, component in layout["components"].items():
        if name in macros or not component["placed"]:
            continue
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        width, height = master["size"]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for box in boxes.values():
            keepout = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
            if overlaps(cell, keepout):
                intruders += 1
                if intruders <= 3:
                    problems.append(f"{name} inside a keep-out")
                break
    report.item("keep-outs", not problems,
                f"{len(macros)} macros, halo {halo} um, {intruders} cells inside"
                + ("; " + "; ".join(problems[:8]) if problems else ""))


def check_pins(report, settings, layout):
    die = layout["die"]
    layers = settings["pin_layers"].split()
    pins = layout["pins"]
    problems = []
    unplaced = [name for name, pin in pins.items() if not pin["placed"]]
    if unplaced:
        problems.append(f"unplaced {', '.join(unplaced[:5])}")

    def edge(pin):
        box = pin["box"]
        if abs(box[3] - die[3]) < 1e-3:
            return "north"
        if abs(box[1] - die[1]) < 1e-3:
            return "south"
        if abs(box[0] - die[0]) < 1e-3:
            return "west"
        if abs(box[2] - die[2]) < 1e-3:
            return "east"
        return "inside"

    missing = [name for name in NORTH_ORDER if name not in pins]
    if missing:
        problems.append(f"no port {', '.join(missing[:5])}")
    north = [name for name in NORTH_ORDER if name in pins and pins[name]["placed"]]
    wrong = [name for name in north if edge(pins[name]) != "north"]
    if wrong:
        problems.append(f"not on the north edge: {', '.join(wrong[:5])}")
    order = [pins[name]["x"] for name in north]
    swapped = [north[index + 1] for index in range(len(order) - 1) if order[index + 1] <= order[index]]
    if swapped:
        problems.append(f"out of west-to-east order at {', '.join(swapped[:5])}")
    south = [name for name in pins if name not in NORTH_ORDER]
    stray = [name for name in south if not SOUTH_PATTERN.match(name)]
    if stray:
        problems.append(f"no side planned for {', '.join(stray[:5])}")
    wrong = [name for name in south if pins[name]["placed"] and edge(pins[name]) != "south"]
    if wrong:
        problems.append(f"not on the south edge: {', '.join(wrong[:5])}")
    bad_layers = sorted({pin["layer"] for pin in pins.values() if pin["placed"] and pin["layer"] not in layers})
    if bad_layers:
        problems.append(f"pins on {', '.join(bad_layers)}")
    report.item("pins", not problems,
                f"{len(north)} north, {len(south)} south, layers {' '.join(layers)}"
                + ("; " + "; ".join(problems) if problems else ""))


def check_macros(report, settings, layout, masters, netlist):
    die = layout["die"]
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    subband = {}
    lanes = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if fnmatch.fnmatchcase(master, settings["subband_master_pattern"]):
            subband[index_of(name)] = name
        elif fnmatch.fnmatchcase(master, settings["lane_master_pattern"]):
            lanes[index_of(name)] = name
    problems = []
    subband_boxes = {}
    if sorted(subband) != [0, 1, 2, 3]:
        problems.append(f"subband memories {sorted(subband)}")
    for index, name in sorted(subband.items()):
        component = layout["components"][name]
        master = masters[component["master"]]
        box = footprint(component, master)
        north = index < 2
        west = index % 2 == 0
        wanted = "FN" if west else "N"
        if component["orient"] != wanted:
            problems.append(f"subband {index} is {component['orient']}, not {wanted}")
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if (middle_y > centre_y) != north or (middle_x < centre_x) != west:
            problems.append(f"subband {index} in the wrong corner")
        side = pin_edge(component, master)
        if side != ("east" if west else "west"):
            problems.append(f"subband {index} pins face {side}")
        subband_boxes[index] = box
    channel = float(settings["subband_channel"])
    for north_index, south_index in ((0, 2), (1, 3)):
        if north_index not in subband_boxes or south_index not in subband_boxes:
            continue
        first, second = subband_boxes[north_index], subband_boxes[south_index]
        gap = max(second[0] - first[2], first[0] - second[2])
        if gap < channel - 0.1:
            problems.append(f"subband {north_index} and {south_index} {gap:.2f} um apart, channel {channel} um")
    lane_count = int(settings["lane_count"])
    arrangement = settings["lane_arrangement"]
    if arrangement == "strips":
        half_lanes = int(settings["lane_strips"])
    else:
        half_lanes = 2 * int(settings["lane_pairs"])
    if 2 * half_lanes != lane_count:
        problems.append(f"{lane_count} lanes, but {arrangement} for {2 * half_lanes}")
    if sorted(lanes) != list(range(lane_count)):
        problems.append(f"lane memories {sorted(lanes)}")
    lane_x = {}
    lane_boxes = {}
    for index, name in sorted(lanes.items()):
        component = layout["components"][name]
        master = masters[component["master"]]
        box = footprint(component, master)
        lane_boxes[index] = box
        north = index < half_lanes
        if arrangement == "strips":
            if component["orient"] not in ("N", "FS", "FN", "S"):
                problems.append(f"lane {index} memory turned ({component['orient']})")
        else:
            # lane 2k unmirrored with its pins west, lane 2k+1 mirrored with its pins east
            east = index % 2 == 1
            wanted = ("FN" if east else "N") if north else ("S" if east else "FS")
            if component["orient"] != wanted:
                problems.append(f"lane {index} memory is {component['orient']}, not {wanted}")
            side = pin_edge(component, master)
            if side != ("east" if east else "west"):
                problems.append(f"lane {index} pins face {side}")
        if ((box[1] + box[3]) / 2 > centre_y) != north:
            problems.append(f"lane {index} memory in the wrong half")
        lane_x.setdefault(north, []).append(((box[0] + box[2]) / 2, index))
        side = pin_edge(component, master)
        drivers = []
        for pin in master["pins"]:
            if pin.startswith("wdata_in"):
                net = netlist.net_of.get((name, pin))
                driver = netlist.driver(net) if net else None
                if driver:
                    other = layout["components"][driver[0]]
                    drivers.append((other["x"], other["y"]))
        if not drivers:
            problems.append(f"lane {index} memory has no write data drivers")
            continue
        x = sum(point[0] for point in drivers) / len(drivers)
        y = sum(point[1] for point in drivers) / len(drivers)
        facing = {"west": x < box[0], "east": x > box[2], "south": y < box[1], "north": y > box[3]}[side]
        if not facing:
            problems.append(f"lane {index} pins face {side}, away from its accumulators ({x:.1f}, {y:.1f})")
    for north, entries in lane_x.items():
        order = [index for _, index in sorted(entries)]
        if order != sorted(order):
            problems.append(f"lane {arrangement} out of order in the {'north' if north else 'south'}: {order}")
    gaps = []
    if arrangement == "pairs":
        # the planned gap of two sites, moved by up to one site when each memory steps onto its pin tracks
        planned = float(settings["lane_pair_gap"])
        for west in range(0, lane_count, 2):
            if west not in lane_boxes or west + 1 not in lane_boxes:
                continue
            first, second = lane_boxes[west], lane_boxes[west + 1]
            gap = second[0] - first[2]
            gaps.append(gap)
            if abs(first[1] - second[1]) > 1e-3:
                problems.append(f"lanes {west} and {west + 1} not side by side ({first[1]:.3f}, {second[1]:.3f})")
            if gap <= 0 or abs(gap - planned) > SITE_WIDTH + 1e-3:
                problems.append(f"lanes {west} and {west + 1} {gap:.3f} um apart, {planned} um planned")
    if arrangement == "strips":
        layout_text = "in strips"
    else:
        layout_text = ("in back-to-back pairs (N and FN north, FS and S south)"
                       + (f" {min(gaps):.3f} to {max(gaps):.3f} um apart" if gaps else ""))
    report.item("macros", not problems,
                f"{len(subband)} subband memories (FN west, N east, pins to the centre), {len(lanes)} lane "
                f"memories {layout_text}, pins towards their accumulators"
                + ("; " + "; ".join(problems) if problems else ""))


def check_fences(report, settings, layout, masters):
    """Each lane's accumulators in one fence of accumulator_width at the pin edge of its memory."""
    halo = float(settings["macro_halo"])
    width = float(settings["accumulator_width"])
    pattern = re.compile(settings["lane_accumulator_regexp"])
    lanes = {}
    members = defaultdict(list)
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if fnmatch.fnmatchcase(component["master"], settings["lane_master_pattern"]):
            lanes[index_of(name)] = name
        elif not master["class"].startswith("BLOCK") and not component["master"].startswith("TIE"):
            # the memories' tie cells carry their names but are added after the fences
            match = pattern.match(name)
            if match:
                members[int(match.group(1))].append(name)
    problems = []
    owners = {}
    counts = []
    for index, memory in sorted(lanes.items()):
        cells = members.get(index, [])
        counts.append(len(cells))
        if not cells:
            problems.append(f"lane {index} has no accumulator cells")
            continue
        regions = sorted({str(layout["components"][name]["region"]) for name in cells})
        if len(regions) != 1 or regions[0] == "None":
            problems.append(f"lane {index} accumulators in regions {', '.join(regions[:3])}")
            continue
        region_name = regions[0]
        if region_name in owners:
            problems.append(f"lanes {owners[region_name]} and {index} share {region_name}")
        owners[region_name] = index
        region = layout["regions"].get(region_name)
        if region is None:
            problems.append(f"lane {index} region {region_name} is not defined")
            continue
        if region["type"] != "FENCE" or len(region["boxes"]) != 1:
            problems.append(f"{region_name} is {region['type']} with {len(region['boxes'])} boxes, one fence expected")
            continue
        fence = region["boxes"][0]
        component = layout["components"][memory]
        master = masters[component["master"]]
        box = footprint(component, master)
        side = pin_edge(component, master)
        if side == "west":
            edge_gap = box[0] - fence[2]
        elif side == "east":
            edge_gap = fence[0] - box[2]
        else:
            problems.append(f"lane {index} pins face {side}")
            continue
        if abs(edge_gap - halo) > 1e-3 or abs(fence[2] - fence[0] - width) > 1e-3:
            problems.append(f"lane {index} fence {fence[2] - fence[0]:.3f} um wide at {edge_gap:.3f} um "
                            f"{'west' if side == 'west' else 'east'} of its memory, pins {side}")
        if abs(fence[1] - box[1]) > 1e-3 or abs(fence[3] - box[3]) > 1e-3:
            problems.append(f"lane {index} fence spans {fence[1]:.3f} to {fence[3]:.3f}, its memory "
                            f"{box[1]:.3f} to {box[3]:.3f}")
        outside = []
        for name in cells:
            cell = layout["components"][name]
            if not cell["placed"]:
                outside.append(name)
                continue
            size = masters[cell["master"]]["size"]
            if not inside((cell["x"], cell["y"], cell["x"] + size[0], cell["y"] + size[1]), fence):
                outside.append(name)
        if outside:
            problems.append(f"{len(outside)} lane {index} accumulator cells outside their fence, such as {outside[0]}")
    stray = sorted(set(members) - set(lanes))
    if stray:
        problems.append(f"accumulator cells of lanes without a memory: {stray[:5]}")
    report.item("accumulator fences", not problems,
                f"{len(owners)} fences of {width} um at the pin edge of their lane memory, "
                f"{min(counts) if counts else 0} to {max(counts) if counts else 0} cells each"
                + ("; " + "; ".join(problems[:8]) if problems else ""))


def check_layers(report, settings, layout, limits):
    top = limits.get("routing", {}).get("top_layer")
    if top is None:
        raise CannotRun("the limits give no [routing] top_layer")
    problems = []
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if layer_number(high) > layer_number(top):
            problems.append(f"{name} reach {high}")
    for layer in settings["pin_layers"].split():
        if layer_number(layer) > layer_number(top):
            problems.append(f"pins on {layer}")
    above = sorted(layer for layer in layout["routed_layers"] if layer_number(layer) > layer_number(top))
    if above:
        problems.append(f"signal wires on {', '.join(above)}")
    report.item("routing layers", not problems,
                f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, top {top}"
                + ("; " + "; ".join(problems) if problems else ""))


def check_scan(report, settings, layout, netlist):
    sync_pattern = settings["sync_master_pattern"]
    flops = {name: c["master"] for name, c in layout["components"].items() if FLOP.match(c["master"])}
    sync = sorted(name for name, master in flops.items() if fnmatch.fnmatchcase(master, sync_pattern))
    plain_flops = sorted(name for name, master in flops.items()
                         if name not in sync and not master.startswith("SDFH"))
    scan = {name for name, master in flops.items() if master.startswith("SDFH")}
    problems = []
    if len(sync) != 4:
        problems.append(f"{len(sync)} synchronizer flops, 4 expected")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    report.item("scan flops", not problems,
                f"{len(scan)} scan flops, {len(sync)} synchronizer flops" + ("; " + "; ".join(problems) if problems else ""))

    chains = int(settings["scan_chains"])
    problems = []
    seen = set()
    lengths = []
    for index in range(chains):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = layout["pins"].get(port_in, {}).get("net")
        chain = []
        ended = False
        for _ in range(len(scan) + 1):
            if net is None:
                break
            leaves = netlist.leaves(net)
            if ("PIN", port_out) in leaves:
                ended = True
                break
            following = [inst for inst, pin in leaves if pin == "SI" and inst in scan]
            if len(following) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops")
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"chain {index} revisits {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        if not ended:
            problems.append(f"chain {index} never reaches {port_out}")
            continue
        domains = {netlist.clock_port(flop) for flop in chain}
        wanted = "axi_clk" if index == 0 else "clk"
        if domains != {wanted}:
            problems.append(f"chain {index} clocked by {sorted(str(d) for d in domains)}, {wanted} expected")
        if chain and chain[-1] in sync:
            problems.append(f"chain {index} ends on a synchronizer")
        lengths.append(len(chain))
    left = scan - seen
    if left:
        problems.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    core_lengths = lengths[1:]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk chains from {min(core_lengths)} to {max(core_lengths)} flops")
    report.item("scan chains", not problems,
                f"{len(lengths)} chains, lengths {lengths[0] if lengths else '-'} (axi_clk) and "
                f"{min(core_lengths) if core_lengths else '-'} to {max(core_lengths) if core_lengths else '-'} (clk)"
                + ("; " + "; ".join(problems[:6]) if problems else ""))


def check_fanout(report, settings, layout, netlist):
    patterns = settings["clone_register_patterns"].split()
    limit = int(settings["clone_fanout_limit"])
    registers = [name for name, c in layout["components"].items()
                 if FLOP.match(c["master"]) and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not registers:
        raise CannotRun(f"no register matches {' '.join(patterns)}")
    worst = 0
    over = []
    for name in registers:
        net = netlist.output_net(name)
        count = len(netlist.leaves(net)) if net else 0
        worst = max(worst, count)
        if count > limit:
            over.append(f"{name} ({count})")
    report.item("register fanout", not over,
                f"{len(registers)} registers of the clone patterns, at most {worst} loads, limit {limit}"
                + ("; over: " + ", ".join(over[:5]) if over else ""))


def mutate(layout, settings, masters, kind):
    """Spoils a copy of the layout in one way, for a run that must fail."""
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    if kind == "die":
        die = layout["die"]
        layout["die"] = (die[0], die[1], die[2], die[1] + (die[3] - die[1]) * 1.1)
        detail = "die 10% taller"
    elif kind == "crowd":
        for name, component in list(components.items()):
            if component["master"].startswith(("SDFH", "FA", "XOR", "XNOR")):
                components[name + "_twin"] = dict(component)
        detail = "every scan flop, full adder and xor placed twice"
    elif kind == "pin":
        first, second = pins["elem_data[1]"], pins["elem_data[2]"]
        for key in ("x", "box"):
            first[key], second[key] = second[key], first[key]
        detail = "elem_data[1] and elem_data[2] swap places"
    elif kind == "orient":
        name = next(n for n, c in components.items() if c["master"].startswith("fakeram") and index_of(n) == 0)
        components[name]["orient"] = "N"
        detail = f"{name} not mirrored, pins to the west"
    elif kind == "turn":
        name = next(n for n, c in components.items() if c["master"].startswith("fakeregfile") and index_of(n) == 0)
        components[name]["orient"] = "W"
        detail = f"{name} turned by 90 degrees"
    elif kind == "mirror":
        name = next(n for n, c in components.items() if c["master"].startswith("fakeregfile") and index_of(n) == 1)
        flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
        components[name]["orient"] = flipped.get(components[name]["orient"], "FN")
        detail = f"{name} mirrored to {components[name]['orient']}, pins to the other side"
    elif kind == "fence":
        name = next(n for n, c in components.items() if c["master"].startswith("fakeregfile") and index_of(n) == 1)
        pattern = re.compile(settings["lane_accumulator_regexp"])
        region = next(c["region"] for n, c in components.items()
                      if c["region"] and pattern.match(n) and pattern.match(n).group(1) == "1")
        box = footprint(components[name], masters[components[name]["master"]])
        x1, y1, x2, y2 = layout["regions"][region]["boxes"][0]
        # reflected about the memory's middle, to the side away from its pins
        middle = box[0] + box[2]
        layout["regions"][region]["boxes"][0] = (middle - x2, y1, middle - x1, y2)
        detail = f"{region} moved to the far side of {name}"
    elif kind == "keepout":
        name = next(n for n, c in components.items() if c["master"].startswith("fakeregfile"))
        cell = next(n for n, c in components.items() if c["master"].startswith("INV") and c["placed"])
        components[cell]["x"] = components[name]["x"] - 0.5
        components[cell]["y"] = components[name]["y"] + 1.0
        detail = f"{cell} moved beside {name}"
    elif kind == "layer":
        pins["clk"]["layer"] = "M8"
        settings["signal_layers"] = "M2-M8"
        detail = "clk pin and signal routing on M8"
    elif kind == "scan":
        name = next(n for n, c in components.items() if c["master"].startswith("SDFH"))
        components[name]["master"] = "DFFHQNx1_ASAP7_75t_L"
        detail = f"{name} made a plain flop"
    elif kind == "chain":
        name = next(n for n in sorted(components) if components[n]["master"].startswith("SDFH"))
        for net, terminals in nets.items():
            if (name, "SI") in terminals:
                terminals.remove((name, "SI"))
                break
        detail = f"scan input of {name} cut"
    elif kind == "fanout":
        name = next(n for n in sorted(components) if n.startswith(settings["name_prefix"] + "u_vector.broadcast"))
        net = next(net for net, terminals in nets.items() if (name, "QN") in terminals)
        loads = [(n, "A") for n, c in components.items() if c["master"].startswith("NAND2")][:20]
        nets[net].extend(loads)
        detail = f"{name} given 20 more loads"
    else:
        raise CannotRun(f"unknown mutation {kind}")
    print(f"mutant: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl",
                        help="the flow settings; the macro's own settings_TOP.tcl beside them are read over them")
    parser.add_argument("--top", help="the macro, csie or csie16; by default the design that the DEF names")
    parser.add_argument("--limits", help="the specification's limits, by default signoff/TOP.limits.toml")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--mutate", choices=MUTATIONS, help="spoil a copy of the layout in one way")
    arguments = parser.parse_args()

    report = Report()
    try:
        placed = read_def(arguments.placed)
        top = arguments.top or placed["design"]
        if placed["design"] != top:
            raise CannotRun(f"{arguments.placed} is a layout of {placed['design']}, not {top}")
        settings = read_settings(arguments.settings, top)
        limits = tomllib.loads(Path(arguments.limits or f"signoff/{top}.limits.toml").read_text())
        masters = read_lefs(arguments.platform)
        floorplan = read_def(arguments.floorplan) if arguments.floorplan else None
        for layout in (placed, floorplan):
            if layout is None:
                continue
            unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
            if unknown:
                raise CannotRun(f"no LEF for {', '.join(unknown[:5])}")
        if arguments.mutate:
            try:
                mutate(placed, settings, masters, arguments.mutate)
            except StopIteration:
                raise CannotRun(f"the layout has nothing that the {arguments.mutate} mutation spoils")
        netlist = Netlist(placed, masters)
        check_size(report, settings, floorplan, placed, masters)
        check_keepouts(report, settings, placed, masters)
        check_pins(report, settings, placed)
        check_macros(report, settings, placed, masters, netlist)
        check_fences(report, settings, placed, masters)
        check_layers(report, settings, placed, limits)
        check_scan(report, settings, placed, netlist)
        check_fanout(report, settings, placed, netlist)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 1
    print(f"{report.passed} checks passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
