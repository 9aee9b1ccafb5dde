#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py : spare cells of a routed level against their plan
# ----------------------------------------------------------------------------
"""Measure the spare cells of a routed level and check them against the plan.

A group's place is the mean of its cells' centres, and a register's reach
to a type is the straight distance from its centre to the nearest group that
holds that type, as the plan's pitch assumes.
"""

import argparse
import gzip
import hashlib
import json
import math
import re
import sys
import time
from collections import defaultdict

SPARE_PREFIX = "spare_"
GROUP_NAME = re.compile(r"^spare_(g\d+)_")
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP"}
EMPTY_WIRE = hashlib.blake2b(digest_size=16).digest()


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================
def read_lefs(paths):
    """Masters by name, with class, size and pin directions, and site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO":
                        name = words[1]
                        macro = {"class": "", "width": None, "height": None, "pins": {}}
                        masters[name] = macro
                    elif words[0] == "SITE" and macro is None:
                        site = words[1]
                    elif site is not None:
                        if words[0] == "SIZE":
                            sites[site] = (float(words[1]), float(words[3]))
                        elif words[0] == "END" and words[1] == site:
                            site = None
                    elif macro is None or words == ["END"]:
                        continue
                    elif words[0] == "END" and pin is not None and words[1] == pin:
                        pin = None
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        if macro["width"] is None:
                            raise InputError(f"LEF {path}:{number}: {name} has no SIZE")
                        macro = None
                    elif words[0] == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                    elif words[0] == "DIRECTION" and pin is not None:
                        macro["pins"][pin]["direction"] = words[1].rstrip(";")
                    elif words[0] == "USE" and pin is not None:
                        macro["pins"][pin]["use"] = words[1].rstrip(";")
                    elif words[0] == "CLASS" and pin is None:
                        macro["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "SIZE" and pin is None:
                        macro["width"], macro["height"] = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"LEF {path}:{number}: cannot read {line.strip()!r}")
    if not masters or not sites:
        raise InputError("no MACRO or no SITE in the LEF files")
    return masters, sites


# ============================================================================
# Liberty
# ============================================================================
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"Liberty {path}: {error.strerror}")


def read_liberty(paths):
    """Cells by name: leakage in pW, pins, and whether they store or gate."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        leakage = None
        pin = None
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = {"leakage": [], "clock_pins": set(), "storage": False, "gating": False,
                                "pins": {}}
                        cells[name] = cell
                    elif cell is not None and kind == "leakage_power":
                        leakage = {"value": None, "when": None}
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        pin = name
                        cell["pins"][pin] = ""
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell["storage"] = True
                elif "{" in line:
                    raise InputError(f"Liberty {path}:{number}: unparsed line {line.strip()!r}")
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        value = value.strip()
                        try:
                            if leakage is not None and key == "value":
                                leakage["value"] = float(value)
                            elif leakage is not None and key == "when":
                                leakage["when"] = value
                            elif pin is not None and key == "direction":
                                cell["pins"][pin] = value
                            elif pin is not None and key == "clock" and value == "true":
                                cell["clock_pins"].add(pin)
                            elif key == "clock_gating_integrated_cell":
                                cell["gating"] = True
                        except ValueError:
                            raise InputError(f"Liberty {path}:{number}: cannot read {line.strip()!r}")
                for _ in range(line.count("}")):
                    if not stack:
                        raise InputError(f"Liberty {path}:{number}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "leakage_power" and leakage is not None:
                        if leakage["value"] is None:
                            raise InputError(f"Liberty {path}:{number}: leakage_power without a value")
                        if not leakage["when"]:
                            cell["leakage"].append(leakage["value"])
                        leakage = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
                    elif kind == "cell":
                        cell = None
        if stack:
            raise InputError(f"Liberty {path}: ends inside {stack[-1]}")
    if not cells:
        raise InputError("no cell in the Liberty files")
    return cells


def cell_leakage(cell):
    """The Liberty's leakage without a state, summed over the supply pins."""
    return sum(cell["leakage"]) if cell["leakage"] else None


# ============================================================================
# DEF
# ============================================================================
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINS", "SPECIALNETS",
                    "PROPERTYDEFINITIONS", "STYLES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "HISTORY"}
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) "
                       r"([NSEW]|F[NSEW]))?(?: \+ HALO (?:SOFT )?-?\d+ -?\d+ -?\d+ -?\d+)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NET_OPTION = re.compile(r"^\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+$")
WIRE = re.compile(r"^(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )")
WIRE_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
BLOCKAGE = re.compile(r"^- (PLACEMENT|LAYER \S+)(?: \+ \w+(?: \S+)?)* RECT \( (-?\d+) (-?\d+) \) "
                      r"\( (-?\d+) (-?\d+) \) ;$")


def read_def(path):
    layout = {"path": path, "dbu": None, "die": None, "rows": [], "components": {}, "nets": {},
              "wires": {}, "blockages": []}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")

    def bad(number, line):
        raise InputError(f"DEF {path}:{number}: unparsed line {line.strip()[:100]!r}")

    section = None
    declared = {}
    statement = ""
    net = None
    in_wire = False
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                bad(number, line)
            if section in SKIPPED_SECTIONS:
                if text == f"END {section}":
                    section = None
                continue
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    section = None
                    continue
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    bad(number, statement)
                name, master, status, x, y, orient = match.groups()
                if status is None:
                    bad(number, statement)
                layout["components"][name] = (master, int(x), int(y), orient, status)
                statement = ""
                continue
            if section == "NETS":
                if text == "END NETS":
                    if net is not None:
                        bad(number, line)
                    section = None
                    continue
                if text.startswith("- "):
                    if net is not None:
                        bad(number, line)
                    words = text.split(" ", 2)
                    net = words[1]
                    layout["nets"][net] = []
                    layout["wires"][net] = hashlib.blake2b(digest_size=16)
                    in_wire = False
                    text = words[2] if len(words) > 2 else ""
                elif net is None:
                    bad(number, line)
                if in_wire:
                    if not WIRE.match(text):
                        bad(number, line)
                    layout["wires"][net].update(text.encode())
                else:
                    header = text
                    wire = WIRE_START.search(header)
                    if wire:
                        layout["wires"][net].update(header[wire.start():].encode())
                        header = header[:wire.start()]
                        in_wire = True
                    header = header.rstrip(";").strip()
                    layout["nets"][net].extend(CONNECTION.findall(header))
                    for option in re.split(r"\s*(?=\+ )", CONNECTION.sub("", header).strip()):
                        if option and not NET_OPTION.match(option):
                            bad(number, line)
                if text.endswith(";"):
                    net = None
                continue
            if section == "BLOCKAGES":
                if text == "END BLOCKAGES":
                    section = None
                    continue
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = BLOCKAGE.match(statement)
                if not match:
                    bad(number, statement)
                if match.group(1) == "PLACEMENT":
                    layout["blockages"].append(tuple(int(value) for value in match.groups()[1:]))
                statement = ""
                continue

            words = text.split()
            keyword = words[0]
            if keyword in HEADER:
                continue
            if keyword == "UNITS" and len(words) == 5:
                layout["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                corners = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(corners) != 4:
                    bad(number, line)
                layout["die"] = corners
            elif keyword == "ROW" and len(words) == 14 and words[6] == "DO":
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                       int(words[9]), int(words[11]), int(words[12])))
            elif keyword in SKIPPED_SECTIONS | {"COMPONENTS", "NETS", "BLOCKAGES"} and len(words) == 3:
                section = keyword
                declared[keyword] = int(words[1])
            elif text == "END DESIGN":
                ended = True
            else:
                bad(number, line)
    if not ended:
        raise InputError(f"DEF {path}: no END DESIGN, the file is cut short")
    if section is not None:
        raise InputError(f"DEF {path}: section {section} has no END")
    if layout["dbu"] is None or layout["die"] is None or not layout["rows"]:
        raise InputError(f"DEF {path}: UNITS, DIEAREA or ROW missing")
    for keyword, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if declared.get(keyword) != len(layout[key]):
            raise InputError(f"DEF {path}: {keyword} declares {declared.get(keyword)} "
                             f"and holds {len(layout[key])}")
    return layout


# ============================================================================
# Places
# ============================================================================
def footprint(layout, masters, name):
    """Box of a placed component in microns."""
    master, x, y, orient, _ = layout["components"][name]
    view = masters[master]
    width, height = view["width"], view["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = layout["dbu"]
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def rows_area(layout, sites):
    area = 0.0
    for site, _, _, count_x, count_y, step_x, _ in layout["rows"]:
        area += count_x * count_y * step_x / layout["dbu"] * sites[site][1]
    return area


def cell_area(layout, masters, exclude=None):
    area = 0.0
    for name, (master, *_rest) in layout["components"].items():
        view = masters[master]
        if view["class"].startswith("BLOCK") or view["class"] in PHYSICAL_ONLY:
            continue
        if exclude and exclude(name):
            continue
        area += view["width"] * view["height"]
    return area


# ============================================================================
# Registers and clocks
# ============================================================================
def connections(layout):
    """Net of every instance pin, and the pins of every net."""
    net_of = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    return net_of, layout["nets"]


def driver(layout, masters, members, net):
    for inst, pin in members.get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        master = layout["components"].get(inst, (None,))[0]
        if master and masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def clock_root(layout, masters, cells, net_of, members, inst, pin):
    """Port that clocks a pin through buffers, inverters and clock gates."""
    seen = set()
    while (inst, pin) not in seen:
        seen.add((inst, pin))
        net = net_of.get((inst, pin))
        source = driver(layout, masters, members, net) if net else None
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        inst = source[0]
        cell = cells.get(layout["components"][inst][0])
        if cell is None:
            return None
        inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
        clocks = [name for name in inputs if name in cell["clock_pins"]]
        if cell["gating"] and clocks:
            pin = clocks[0]
        elif len(inputs) == 1 and not cell["storage"]:
            pin = inputs[0]
        else:
            return None
    return None


def unit_registers(layout, masters, cells, prefix, clock, wiring):
    net_of, members = wiring
    found = []
    for name, (master, *_rest) in layout["components"].items():
        if not name.startswith(prefix):
            continue
        cell = cells.get(master)
        if cell is None or not cell["storage"] or cell["gating"]:
            continue
        if clock:
            pins = sorted(cell["clock_pins"])
            if not pins or clock_root(layout, masters, cells, net_of, members, name, pins[0]) != clock:
                continue
        found.append(name)
    return sorted(found)


def parse_unit(text):
    """PREFIX or PREFIX@CLOCK, with the prefix ending at a hierarchy dot."""
    prefix, _, clock = text.partition("@")
    return prefix, clock or None


# ============================================================================
# Spare groups
# ============================================================================
def spare_groups(layout, masters):
    groups = defaultdict(list)
    stray = []
    for name, (master, *_rest) in layout["components"].items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = GROUP_NAME.match(name)
        if not match:
            stray.append(name)
            continue
        groups[match.group(1)].append(name)
    places = {}
    for group, names in groups.items():
        points = [centre(footprint(layout, masters, name)) for name in names]
        places[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return groups, places, stray


def reach(point, places_by_type):
    """Distance from a point to the nearest group of each type, and the worst."""
    worst = (0.0, None, None)
    for kind, places in places_by_type.items():
        best = (math.inf, None)
        for group, (x, y) in places:
            distance = math.hypot(x - point[0], y - point[1])
            if distance < best[0]:
                best = (distance, group)
        if best[0] > worst[0]:
            worst = (best[0], kind, best[1])
    return worst


def short_type(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


# ============================================================================
# Report
# ============================================================================
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, name, detail):
        self.failures += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {name:<28} {detail}")


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_level(arguments, report):
    plan_path = arguments.plan
    try:
        with open(plan_path) as handle:
            plan = json.load(handle)
    except OSError as error:
        raise InputError(f"plan {plan_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"plan {plan_path}: {error}")

    masters, sites = read_lefs(arguments.lef)
    cells_ss = read_liberty(arguments.liberty_ss)
    cells_tt = read_liberty(arguments.liberty_tt)
    before = read_def(arguments.before)
    after = read_def(arguments.after)
    for layout in (before, after):
        missing = sorted({master for master, *_rest in layout["components"].values()} - set(masters))
        if missing:
            raise InputError(f"DEF {layout['path']}: masters not in the LEF files: {missing[:5]}")

    level = plan["level"]
    print(f"Level {level}")
    print(f"  before  {arguments.before}")
    print(f"  after   {arguments.after}")
    print(f"  plan    {plan_path}")
    print()
    print(f"Plan: reach L/2 = {plan['reach_um']:.2f} um, pitch {plan['pitch_um']:.2f} um, "
          f"grid pitch {plan['grid_pitch_um']:.2f} um, "
          f"{len(plan['groups'])} groups ({plan['grid_groups']} on the grid, "
          f"{len(plan['groups']) - plan['grid_groups']} extra)")
    print()

    # ------------------------------------------------------------------------
    # Spares by type
    # ------------------------------------------------------------------------
    groups, places, stray = spare_groups(after, masters)
    report.result(not stray, "spare names", f"{len(stray)} spare_ instances outside a group "
                  f"{stray[:3] if stray else ''}")
    counted = defaultdict(int)
    types_of_group = defaultdict(set)
    for group, names in groups.items():
        for name in names:
            master = after["components"][name][0]
            counted[master] += 1
            types_of_group[group].add(master)
    template = dict(plan["template"])
    template[plan["tie"]] = 1
    planned_groups = len(plan["groups"])
    print(f"{'Type':<26} {'Planned':>8} {'Found':>8}")
    for master in sorted(set(template) | set(counted)):
        print(f"{master:<26} {template.get(master, 0) * planned_groups:>8} {counted.get(master, 0):>8}")
    print(f"{'total':<26} {sum(template.values()) * planned_groups:>8} {sum(counted.values()):>8}")
    print()
    wrong = [master for master in set(template) | set(counted)
             if counted.get(master, 0) != template.get(master, 0) * planned_groups]
    report.result(not wrong, "count per type", f"{len(groups)} groups of {planned_groups} planned, "
                  f"{len(wrong)} types off the plan {sorted(wrong)[:4] if wrong else ''}")
    names_planned = {group["name"] for group in plan["groups"]}
    missing_groups = sorted(names_planned - set(groups))
    report.result(not missing_groups and set(groups) <= names_planned, "groups by name",
                  f"missing {missing_groups[:5]}, unplanned {sorted(set(groups) - names_planned)[:5]}")

    # ------------------------------------------------------------------------
    # Masters, status, wiring
    # ------------------------------------------------------------------------
    spares = [name for names in groups.values() for name in names]
    not_fixed = [name for name in spares if after["components"][name][4] != "FIXED"]
    report.result(not not_fixed, "spares FIXED", f"{len(spares) - len(not_fixed)} of {len(spares)}")
    logic = [master for master in counted if master not in cells_ss or master not in cells_tt]
    physical = [master for master in counted if masters[master]["class"] in PHYSICAL_ONLY]
    report.result(not logic and not physical, "masters in Liberty",
                  f"{len(counted)} masters, without timing {logic[:3]}, physical only {physical[:3]}")

    wiring = connections(after)
    net_of, members = wiring
    tie = plan["tie"]
    loose = []
    for group, names in groups.items():
        for name in names:
            master = after["components"][name][0]
            for pin, view in masters[master]["pins"].items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if view["direction"] == "OUTPUT":
                    if master == tie:
                        if net is None:
                            loose.append(f"{name}/{pin} open")
                        continue
                    if net is not None:
                        loose.append(f"{name}/{pin} on {net}")
                    continue
                source = driver(after, masters, members, net) if net else None
                if source is None or not source[0].startswith(f"spare_{group}_") \
                        or after["components"][source[0]][0] != tie:
                    loose.append(f"{name}/{pin} not tied in its group")
        for name in names:
            for pin, _view in masters[after["components"][name][0]]["pins"].items():
                net = net_of.get((name, pin))
                if net and any(not inst.startswith(f"spare_{group}_") for inst, _ in members[net]):
                    loose.append(f"{name}/{pin} shares {net} with the design")
    report.result(not loose, "inputs tied, outputs open", f"{len(loose)} faults {loose[:3] if loose else ''}")

    # ------------------------------------------------------------------------
    # Start cells
    # ------------------------------------------------------------------------
    filler = lambda layout, name: masters[layout["components"][name][0]]["class"] == "CORE SPACER"
    start = [name for name in before["components"] if not filler(before, name)]
    moved = [name for name in start if name in after["components"]
             and after["components"][name] != before["components"][name]]
    removed = [name for name in start if name not in after["components"]]
    added = [name for name in after["components"] if name not in before["components"]
             and not filler(after, name) and not name.startswith(SPARE_PREFIX)]
    report.result(not moved and not removed and not added, "start cells kept",
                  f"{len(start)} cells, {len(moved)} moved or changed, {len(removed)} removed, "
                  f"{len(added)} others added {(moved + removed + added)[:3] or ''}")

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------
    # The router may move wires of start nets to make way, which is counted
    # but allowed. A start net that lost its connections is not.
    new_nets = [net for net in after["nets"] if net not in before["nets"]]
    gone_nets = [net for net in before["nets"] if net not in after["nets"]]
    rewired = [net for net in after["nets"] if net in before["nets"]
               and sorted(after["nets"][net]) != sorted(before["nets"][net])]
    rerouted = [net for net in after["nets"] if net in before["nets"]
                and after["wires"][net].digest() != before["wires"][net].digest()]
    report.result(all(net.startswith(SPARE_PREFIX) for net in new_nets) and not gone_nets and not rewired,
                  "start nets kept", f"{len(new_nets)} nets added, {len(gone_nets)} removed, "
                  f"{len(rewired)} start nets with other pins {(gone_nets + rewired)[:3] or ''}")
    unrouted = [net for net in new_nets if after["wires"][net].digest() == EMPTY_WIRE]
    report.result(not unrouted, "tie nets routed", f"{len(new_nets) - len(unrouted)} of {len(new_nets)}")
    print(f"     nets rerouted: {len(new_nets)} tie nets routed, {len(rerouted)} start nets with "
          f"moved wires {rerouted[:5] if rerouted else ''}")

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------
    halo = plan["halo_um"]
    scale = after["dbu"]
    keepouts = []
    for name, (master, *_rest) in after["components"].items():
        if masters[master]["class"].startswith("BLOCK"):
            box = footprint(after, masters, name)
            keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for index, box in enumerate(after["blockages"]):
        keepouts.append((f"blockage {index}", tuple(value / scale for value in box)))
    inside = [f"{name} in {keepout}" for name in spares for keepout, box in keepouts
              if boxes_overlap(footprint(after, masters, name), box)]
    report.result(not inside, "out of halos and blockages",
                  f"{len(keepouts)} keep-outs with a {halo:g} um halo, {len(inside)} spares inside "
                  f"{inside[:2] if inside else ''}")

    # ------------------------------------------------------------------------
    # Reach of the unit registers
    # ------------------------------------------------------------------------
    places_by_type = defaultdict(list)
    for group, kinds in types_of_group.items():
        for master in kinds:
            if master != tie:
                places_by_type[short_type(master)].append((group, places[group]))
    needed = sorted(short_type(master) for master in plan["template"])
    absent = [kind for kind in needed if kind not in places_by_type]
    report.result(not absent, "types present", f"{len(needed)} types needed, absent {absent}")
    limit = plan["reach_um"]
    print()
    print(f"{'Unit':<22} {'Registers':>9} {'Worst (um)':>11} {'Limit (um)':>11}  Worst register, type, group")
    rows = []
    for unit in arguments.unit:
        prefix, clock = parse_unit(unit)
        registers = unit_registers(after, masters, cells_ss, prefix, clock, wiring)
        worst = (0.0, None, None, None)
        over = 0
        for name in registers:
            distance, kind, group = reach(centre(footprint(after, masters, name)), places_by_type)
            rows.append((unit, name, distance, kind, group))
            over += distance > limit
            if distance >= worst[0]:
                worst = (distance, name, kind, group)
        print(f"{unit:<22} {len(registers):>9} {worst[0]:>11.2f} {limit:>11.2f}  "
              f"{worst[1]}, {worst[2]}, {worst[3]}")
        rows_ok = registers and over == 0 and not absent
        report.result(bool(rows_ok), f"reach {unit}",
                      f"{len(registers)} registers, {over} beyond {limit:.2f} um, worst {worst[0]:.2f} um")
    print()
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("unit,register,distance_um,type,group\n")
            for unit, name, distance, kind, group in rows:
                handle.write(f"{unit},{name},{distance:.3f},{kind},{group}\n")

    # ------------------------------------------------------------------------
    # Area and leakage
    # ------------------------------------------------------------------------
    for layout in (before, after):
        for site, *_rest in layout["rows"]:
            if site not in sites:
                raise InputError(f"DEF {layout['path']}: rows of an unknown site {site}")
    area_before = cell_area(before, masters)
    area_after = cell_area(after, masters)
    area_spares = cell_area(after, masters, exclude=lambda name: not name.startswith(SPARE_PREFIX))
    rows_before = rows_area(before, sites)
    rows_after = rows_area(after, sites)
    leak = {}
    for corner, cells in (("SS", cells_ss), ("TT", cells_tt)):
        spare_leak = 0.0
        level_leak = 0.0
        unknown = set()
        for name, (master, *_rest) in after["components"].items():
            if masters[master]["class"].startswith("BLOCK") or masters[master]["class"] in PHYSICAL_ONLY:
                continue
            value = cell_leakage(cells[master]) if master in cells else None
            if value is None:
                unknown.add(master)
                continue
            level_leak += value
            if name.startswith(SPARE_PREFIX):
                spare_leak += value
        leak[corner] = (spare_leak, level_leak, unknown)
        spare_unknown = [master for master in counted if master in unknown]
        report.result(not spare_unknown, f"leakage {corner}",
                      f"{len(spare_unknown)} spare masters without leakage {spare_unknown}")

    print()
    print(f"{'Figure':<34} {'Before':>12} {'After':>12}")
    print(f"{'standard-cell area (um2)':<34} {area_before:>12.1f} {area_after:>12.1f}")
    print(f"{'row area (um2)':<34} {rows_before:>12.1f} {rows_after:>12.1f}")
    print(f"{'utilization':<34} {100 * area_before / rows_before:>11.2f}% {100 * area_after / rows_after:>11.2f}%")
    print(f"{'spare area (um2)':<34} {'':>12} {area_spares:>12.1f}")
    for corner in ("SS", "TT"):
        spare_leak, level_leak, unknown = leak[corner]
        print(f"{'spare leakage ' + corner + ' (nW)':<34} {'':>12} {spare_leak / 1000:>12.2f}")
        print(f"{'cell leakage ' + corner + ' (nW)':<34} {(level_leak - spare_leak) / 1000:>12.2f} "
              f"{level_leak / 1000:>12.2f}")
        if unknown:
            print(f"  {len(unknown)} masters without {corner} leakage left out, such as {sorted(unknown)[:3]}")
    print()
    report.result(abs(area_after - area_before - area_spares) < 0.01, "area added by spares only",
                  f"{area_after - area_before:.2f} um2 added, spares {area_spares:.2f} um2")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="plan.json of the level")
    parser.add_argument("--before", required=True, help="DEF of the release")
    parser.add_argument("--after", required=True, help="DEF with the spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty-ss", nargs="+", required=True)
    parser.add_argument("--liberty-tt", nargs="+", required=True)
    parser.add_argument("--unit", action="append", required=True,
                        help="registers under PREFIX, or PREFIX@CLOCK for one clock's")
    parser.add_argument("--csv", help="distance of every unit register")
    arguments = parser.parse_args()

    started = time.time()
    report = Report()
    try:
        check_level(arguments, report)
    except InputError as error:
        report.result(False, "inputs", str(error))
    except KeyError as error:
        report.result(False, "inputs", f"no entry {error} in the plan or the layout")
    print(f"Run time {time.time() - started:.0f} s, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
