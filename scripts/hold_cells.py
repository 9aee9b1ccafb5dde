#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_cells.py : sorts hold cells by path class
# ----------------------------------------------------------------------------
import argparse
import collections
import fnmatch
import gzip
import re
import statistics
import sys
import textwrap


class InputError(Exception):
    pass


# ============================================================================
# Settings of each level
# ============================================================================
# Hold cells are the buffers that the hold repair inserts, named hold<N> and
# marked SOURCE TIMING in the DEF.
HOLD_NAME = r"hold\d+"

CLASSES = {
    "ctt_top": ["SRAM inputs", "top to lane", "lane to top", "scan shift", "other"],
    "ctt_lane": ["link inputs", "core-side inputs", "scan shift", "outputs", "other"],
}

# In shift mode the top's clock muxes pass scan_clk, and the lane's rx clock
# mux passes its core_clk pin, which then carries scan_clk. A register behind
# such a mux is counted on its other arm.
Settings = collections.namedtuple("Settings", "macros blocks clocks link_ports core_clock shift_arm")
SETTINGS = {
    "ctt_top":  Settings(("fakeram*", "fakeregfile*"), ("ctt_lane",), ("*clk*",), (), "core_clk", "scan_clk"),
    "ctt_lane": Settings(("fakeram*", "fakeregfile*"), (), ("*clk*",), ("rx_data*", "rx_valid*"), "core_clk",
                         "core_clk"),
}
SCAN_CLOCK = "scan_clk"
SCAN_PORT = re.compile(r"^scan_(in|out|en)\b")
SCAN_ENDS = {"SI", "SE", "latch D"}


# ============================================================================
# Liberty
# ============================================================================
Pin = collections.namedtuple("Pin", "direction clock function related")

LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]

    def is_buffer(self):
        if self.kind != "logic" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return False
        source = self.inputs()[0]
        function = self.pins[self.outputs()[0]].function.replace(" ", "").strip("()")
        return function in (source, "!" + source)


def close_group(level, stack):
    if level["kind"] == "timing":
        owner = next((up for up in reversed(stack) if "pin" in up), None)
        if owner and re.match(r"(setup|hold|rising|falling)", level.get("timing_type", "")):
            owner["pin"]["related"].add(level.get("related_pin", ""))
    elif "pin" in level:
        owner = next((up for up in reversed(stack) if "cell" in up), None)
        if owner:
            data = level["pin"]
            owner["cell"].pins[level["name"]] = Pin(data["direction"], data["clock"], data["function"],
                                                    frozenset(data["related"]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                lines = source.readlines()
        except OSError as error:
            raise InputError("cannot read Liberty %s: %s" % (path, error))

        stack = []
        for line in lines:
            group = LIBERTY_GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                level = {"kind": kind, "name": name}
                if kind == "cell":
                    level["cell"] = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and not any("pin" in up for up in stack):
                    level["pin"] = {"direction": "", "clock": False, "function": "", "related": set()}
                elif kind in ("ff", "latch"):
                    for up in stack:
                        if "cell" in up:
                            up["cell"].kind = kind
                stack.append(level)
                if line.count("}") >= line.count("{"):
                    close_group(stack.pop(), stack)
                continue

            attribute = LIBERTY_ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                level = stack[-1]
                if key == "clock_gating_integrated_cell" and "cell" in level:
                    level["cell"].kind = "gate"
                elif key in ("direction", "function") and "pin" in level:
                    level["pin"][key] = value
                elif key == "clock" and "pin" in level:
                    level["pin"]["clock"] = value == "true"
                elif key in ("related_pin", "timing_type") and level["kind"] == "timing":
                    level[key] = value
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    close_group(stack.pop(), stack)
        if stack:
            raise InputError("Liberty %s ends inside group %s" % (path, stack[-1]["kind"]))
    return cells


# ============================================================================
# Netlist
# ============================================================================
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
                           r"|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+)|(\S)")


class Design:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)


def tokens_of(text):
    kinds = ("name", "name", "constant", "select", "number", "symbol")
    for match in VERILOG_TOKEN.finditer(text):
        for kind, value in zip(kinds, match.groups()):
            if value is not None:
                yield (kind, value.replace(" ", "") if kind == "select" else value)
                break


def bits_of(range_text):
    if range_text is None:
        return [None]
    numbers = [int(value) for value in re.findall(r"\d+", range_text)]
    if len(numbers) == 1:
        return numbers
    step = -1 if numbers[0] >= numbers[1] else 1
    return list(range(numbers[0], numbers[1] + step, step))


def read_netlist(path, top):
    try:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    except OSError as error:
        raise InputError("cannot read netlist %s: %s" % (path, error))
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    body = next((body for name, body in modules if name.lstrip("\\") == top), None)
    if body is None:
        raise InputError("%s holds no complete module %s" % (path, top))

    design = Design()
    vectors = {}
    for statement in body.split(";")[1:]:
        tokens = list(tokens_of(statement))
        if not tokens:
            continue
        keyword = tokens[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            selects = [value for kind, value in tokens if kind == "select"]
            names = [value for kind, value in tokens[1:] if kind == "name" and value not in ("wire", "signed")]
            for name in names:
                if selects:
                    vectors[name] = bits_of(selects[0])
                if keyword != "wire":
                    for bit in bits_of(selects[0] if selects else None):
                        design.ports[name if bit is None else "%s[%d]" % (name, bit)] = keyword
        elif len(tokens) >= 3 and tokens[0][0] == tokens[1][0] == "name" and tokens[2][1] == "(":
            try:
                read_instance(design, tokens, vectors)
            except (IndexError, ValueError):
                raise InputError("%s: cannot read the pins of %s" % (path, tokens[1][1]))
        else:
            raise InputError("%s: cannot read '%s'" % (path, " ".join(value for kind, value in tokens)[:80]))

    for port, direction in design.ports.items():
        if direction == "input":
            design.drivers[port].append(("", port))
        else:
            design.loads[port].append(("", port))
    return design


# A bus pin takes a concatenation, most significant bit first
def read_instance(design, tokens, vectors):
    cell, name = tokens[0][1], tokens[1][1]
    connections = {}
    position = 3
    while tokens[position][1] != ")":
        if tokens[position][1] == ",":
            position += 1
            continue
        if tokens[position][1] != "." or tokens[position + 2][1] != "(":
            raise ValueError(name)
        pin = tokens[position + 1][1]
        position += 3
        nets = []
        depth = 1
        while depth:
            kind, value = tokens[position]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif kind == "name" and tokens[position + 1][0] == "select":
                nets.append(value + tokens[position + 1][1])
                position += 1
            elif kind == "name" and value in vectors:
                nets.extend("%s[%d]" % (value, bit) for bit in vectors[value])
            elif kind == "name":
                nets.append(value)
            elif kind == "constant":
                nets.append(None)
            position += 1
        if len(nets) == 1:
            connections[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                connections["%s[%d]" % (pin, len(nets) - 1 - index)] = net
    design.instances[name] = (cell, connections)


def pin_of(cell, pin):
    return cell.pins.get(pin) or cell.pins.get(pin.split("[")[0])


def connect(design, cells):
    unknown = collections.Counter()
    for name, (cell_name, connections) in design.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            if any(net is not None for net in connections.values()):
                unknown[cell_name] += 1
            continue
        for pin, net in connections.items():
            data = pin_of(cell, pin)
            if data is None:
                raise InputError("cell %s has no pin %s (instance %s)" % (cell_name, pin, name))
            if net is None:
                continue
            if data.direction == "output":
                design.drivers[net].append((name, pin))
            else:
                design.loads[net].append((name, pin))
    if unknown:
        raise InputError("cells missing from the Liberty files: %s" % ", ".join(
            "%s (%d)" % item for item in unknown.most_common(8)))


# ============================================================================
# Layout and delays
# ============================================================================
def read_def_components(path):
    components = {}
    statement = ""
    inside = False
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return components
                elif inside:
                    statement += line
                    if ";" not in line:
                        continue
                    words = statement.split()
                    statement = ""
                    if len(words) >= 3 and words[0] == "-":
                        origin = words[words.index("SOURCE") + 1] if "SOURCE" in words else ""
                        components[words[1].replace("\\", "")] = (words[2], origin)
    except OSError as error:
        raise InputError("cannot read DEF %s: %s" % (path, error))
    raise InputError("%s ends before END COMPONENTS" % path)


def read_delays(path):
    delays = {}
    corner = ""
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if line.startswith("#"):
                    corner = words[-1]
                elif len(words) == 4:
                    delays[words[0]] = float(words[2]) + float(words[3])
    except (OSError, ValueError) as error:
        raise InputError("cannot read delays %s: %s" % (path, error))
    return delays, corner


# ============================================================================
# Paths through the netlist
# ============================================================================
Point = collections.namedtuple("Point", "kind instance pin")


class Paths:
    def __init__(self, design, cells, settings):
        self.design = design
        self.cells = cells
        self.settings = settings
        self.hold = {}
        self.kinds = {}
        self.clock_memo = {}
        self.padding_memo = {}

    def cell(self, instance):
        return self.cells[self.design.instances[instance][0]]

    def net(self, instance, pin):
        return self.design.instances[instance][1].get(pin)

    def kind(self, instance):
        if instance not in self.kinds:
            cell_name = self.design.instances[instance][0]
            cell = self.cells[cell_name]
            if matches(cell_name, self.settings.macros):
                kind = "macro"
            elif cell_name in self.settings.blocks:
                kind = "block"
            elif cell.kind != "logic":
                kind = cell.kind
            elif cell.is_buffer():
                kind = "buffer"
            elif not cell.inputs():
                kind = "tie"
            else:
                kind = "logic"
            self.kinds[instance] = kind
        return self.kinds[instance]

    def end_point(self, instance, pin):
        if instance == "":
            return Point("output port", "", pin)
        kind = self.kind(instance)
        if kind in ("macro", "block"):
            return Point(kind, instance, pin)
        if pin_of(self.cell(instance), pin).clock:
            return Point("clock", instance, pin)
        if kind == "latch":
            return Point("latch D", instance, pin)
        if kind == "gate":
            return Point("gate enable", instance, pin)
        return Point(pin if pin in ("D", "SI", "SE") else "async", instance, pin)

    def start_point(self, instance, pin):
        if instance == "":
            return Point("input port", "", pin)
        names = {"ff": "register", "gate": "clock gate", "tie": "constant"}
        kind = self.kind(instance)
        return Point(names.get(kind, kind), instance, pin)

    # Forward over buffers and logic to the endpoints. A buffer in the chain
    # that drives nothing means the chain can't be followed.
    def ends(self, instance):
        found = set()
        seen = set()
        pending = [(self.net(instance, self.cell(instance).outputs()[0]), instance)]
        while pending:
            net, buffer = pending.pop()
            if buffer and not self.design.loads.get(net):
                raise InputError("%s: the chain stops at %s, whose output drives nothing" % (instance, buffer))
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.design.loads[net]:
                kind = load and self.kind(load)
                if kind in ("buffer", "logic"):
                    for output in self.cell(load).outputs():
                        pending.append((self.net(load, output), load if kind == "buffer" else ""))
                else:
                    found.add(self.end_point(load, pin))
        if not found:
            raise InputError("%s: no endpoint found behind it" % instance)
        return found

    # Backward over buffers and logic to the startpoints
    def starts(self, instance):
        found = set()
        seen = set()
        pending = [self.net(instance, self.cell(instance).inputs()[0])]
        if pending[0] is None:
            raise InputError("%s: its input is open" % instance)
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            drivers = self.design.drivers.get(net)
            if not drivers:
                raise InputError("%s: net %s before it has no driver" % (instance, net))
            for driver, pin in drivers:
                kind = driver and self.kind(driver)
                if kind in ("buffer", "logic"):
                    pending.extend(self.net(driver, source) for source in self.cell(driver).inputs())
                else:
                    found.add(self.start_point(driver, pin))
        if not found:
            raise InputError("%s: no startpoint found before it" % instance)
        return found

    # Clock ports behind a clock pin, over buffers, gates and clock muxes
    def clock_ports(self, net):
        if net is None:
            return frozenset()
        if net not in self.clock_memo:
            self.clock_memo[net] = frozenset()
            found = set()
            for driver, pin in self.design.drivers.get(net, []):
                kind = driver and self.kind(driver)
                if not driver and matches(pin, self.settings.clocks):
                    found.add(pin)
                elif kind in ("buffer", "logic"):
                    for source in self.cell(driver).inputs():
                        found |= self.clock_ports(self.net(driver, source))
                elif kind == "gate":
                    clock_pin = next(name for name, data in self.cell(driver).pins.items() if data.clock)
                    found |= self.clock_ports(self.net(driver, clock_pin))
            self.clock_memo[net] = frozenset(found)
        return self.clock_memo[net]

    def clock_of(self, point):
        if point.instance == "":
            return "port"
        data = pin_of(self.cell(point.instance), point.pin)
        ports = set()
        for related in sorted(data.related):
            ports |= self.clock_ports(self.net(point.instance, related))
        if len(ports) > 1:
            ports.discard(self.settings.shift_arm)
        return "/".join(sorted(ports)) or "unclocked"

    # Most hold cells, and their delay, on any path into a net
    def padding(self, net):
        if net is None:
            return (0, 0.0)
        if net in self.padding_memo:
            if self.padding_memo[net] is None:
                raise InputError("combinational loop through net %s" % net)
            return self.padding_memo[net]
        self.padding_memo[net] = None
        best = (0, 0.0)
        for driver, pin in self.design.drivers.get(net, []):
            if driver and self.kind(driver) in ("buffer", "logic"):
                for source in self.cell(driver).inputs():
                    best = max(best, self.padding(self.net(driver, source)))
                if driver in self.hold:
                    best = (best[0] + 1, best[1] + self.hold[driver])
        self.padding_memo[net] = best
        return best

    def end_net(self, point):
        return point.pin if point.instance == "" else self.net(point.instance, point.pin)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ============================================================================
# Classes
# ============================================================================
def is_scan_end(point):
    if point.kind in ("block", "output port"):
        return bool(SCAN_PORT.match(point.pin))
    return point.kind in SCAN_ENDS


def classify_top(paths, starts, ends):
    if any(end.kind == "macro" for end in ends):
        return "SRAM inputs"
    if all(is_scan_end(end) for end in ends):
        return "scan shift"
    if any(end.kind == "block" for end in ends):
        return "top to lane"
    if any(start.kind == "block" for start in starts):
        return "lane to top"
    return "other"


def classify_lane(paths, starts, ends):
    ports = [start.pin for start in starts if start.kind == "input port"]
    if any(matches(port, paths.settings.link_ports) for port in ports):
        return "link inputs"
    core_ports = [port for port in ports if not SCAN_PORT.match(port) and not matches(port, paths.settings.clocks)]
    if core_ports and any(paths.clock_of(end) == paths.settings.core_clock for end in ends):
        return "core-side inputs"
    if all(is_scan_end(end) for end in ends):
        return "scan shift"
    if any(end.kind == "output port" for end in ends):
        return "outputs"
    return "other"


# Module of an endpoint, from its flattened instance name
def module_of(point):
    if point.instance == "":
        return "ports"
    if "." in point.instance:
        return point.instance.split(".")[0]
    return re.split(r"[\[$]", point.instance)[0]


def port_group(record):
    ports = sorted({re.sub(r"\[\d+\]$", "", start.pin) for start in record["starts"] if start.kind == "input port"})
    return ", ".join(ports)


def macro_pin_group(paths, record):
    pins = sorted({"%s %s" % (paths.design.instances[end.instance][0], re.sub(r"\[\d+\]$", "", end.pin))
                   for end in record["ends"] if end.kind == "macro"})
    return ", ".join(pins)


def relation(paths, starts, ends, group):
    if group == "scan shift":
        return "%s to %s" % (SCAN_CLOCK, SCAN_CLOCK)
    launch = sorted({paths.clock_of(start) for start in starts})
    capture = sorted({paths.clock_of(end) for end in ends})
    return "%s to %s" % (", ".join(launch), ", ".join(capture))


# ============================================================================
# Hold cells
# ============================================================================
def find_hold_cells(design, components, cells):
    pattern = re.compile(HOLD_NAME)
    in_layout = {name: cell for name, (cell, origin) in components.items()
                 if pattern.fullmatch(name) and origin == "TIMING"}
    in_netlist = {name: cell for name, (cell, connections) in design.instances.items() if pattern.fullmatch(name)}
    if not in_layout and not in_netlist:
        raise InputError("no hold cell (%s) in the DEF or the netlist" % HOLD_NAME)
    only_layout = sorted(set(in_layout) - set(in_netlist))
    only_netlist = sorted(set(in_netlist) - set(in_layout))
    changed = sorted(name for name in set(in_layout) & set(in_netlist) if in_layout[name] != in_netlist[name])
    if only_layout or only_netlist or changed:
        raise InputError("DEF and netlist disagree: %d hold cells only in the DEF %s, %d only in the netlist %s, "
                         "%d of another cell %s" % (len(only_layout), only_layout[:3], len(only_netlist),
                                                    only_netlist[:3], len(changed), changed[:3]))
    for name, cell in in_netlist.items():
        if cell not in cells or not cells[cell].is_buffer():
            raise InputError("hold cell %s is a %s, not a buffer" % (name, cell))
    return sorted(in_netlist, key=lambda name: int(re.sub(r"\D", "", name)))


def analyse(paths, names, level):
    classify = classify_top if level == "ctt_top" else classify_lane
    records = []
    for name in names:
        starts = paths.starts(name)
        ends = paths.ends(name)
        group = classify(paths, starts, ends)
        modules = collections.Counter(module_of(end) for end in ends)
        records.append({
            "name": name,
            "class": group,
            "starts": starts,
            "ends": ends,
            "module": min(modules, key=lambda module: (-modules[module], module)),
            "relation": relation(paths, starts, ends, group) if level == "ctt_top" else "",
        })
    return records


def summary(paths, records, key):
    groups = collections.OrderedDict()
    for record in records:
        group = groups.setdefault(key(record), {"cells": 0, "ends": set()})
        group["cells"] += 1
        group["ends"] |= record["ends"]
    rows = []
    for name, group in groups.items():
        padding = [paths.padding(paths.end_net(end)) for end in group["ends"]]
        rows.append({
            "name": name,
            "cells": group["cells"],
            "ends": len(group["ends"]),
            "median cells": statistics.median([cells for cells, delay in padding]),
            "most cells": max(cells for cells, delay in padding),
            "median delay": statistics.median([delay for cells, delay in padding]),
        })
    return rows


# ============================================================================
# Report
# ============================================================================
def rst_table(header, rows):
    table = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table[1:]]
    return "\n".join(lines + [rule])


def figures(row, measured):
    if not row["cells"]:
        return ["0", "0", "", "", ""]
    return ["{:,}".format(row["cells"]), "{:,}".format(row["ends"]), "%g" % row["median cells"],
            row["most cells"], "%.1f" % row["median delay"] if measured else "n/a"]


FIGURE_HEADER = ["Cells", "Endpoints", "Cells per endpoint", "Most cells", "Delay per endpoint (ps)"]


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


def heading(number, title):
    text = "%d %s" % (number, title)
    return [text, "-" * len(text), ""]


def report(paths, records, options, measured, corner):
    order = CLASSES[options.level]
    by_class = {row["name"]: row for row in summary(paths, records, lambda record: record["class"])}
    every_end = set().union(*(record["ends"] for record in records))
    title = "Hold cells of %s, run %s" % (options.level, options.run)
    if measured:
        delay_note = ("The delay of an endpoint is the sum of those cells' delays at %s, each the timer's early "
                      "cell delay plus its output wire, as the mean of rise and fall on the sign-off "
                      "parasitics and without derate." % corner)
    else:
        delay_note = "No delays were given, so none are shown."

    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [paragraph("The netlist ``%s`` and the DEF ``%s`` hold %s hold cells, the buffers named ``hold<N>`` "
                        "that the DEF marks ``SOURCE TIMING``. Each cell is followed forward over buffers and logic "
                        "to the endpoints that it delays, and back to its startpoints. The padding of an endpoint "
                        "is the largest number of hold cells on a path into it. %s"
                        % (options.netlist, options.layout, "{:,}".format(len(records)), delay_note)), ""]

    lines += heading(1, "Classes")
    lines += [paragraph("The cells of each class and the endpoints that they pad are listed below. The padding "
                        "figures are medians over the class's endpoints. An endpoint padded from two classes "
                        "counts in both, and once in the total."), ""]
    rows = [[name] + figures(by_class.get(name, {"cells": 0}), measured) for name in order]
    rows.append(["total", "{:,}".format(len(records)), "{:,}".format(len(every_end)), "", "", ""])
    lines += [rst_table(["Class"] + FIGURE_HEADER, rows), ""]

    sections = []
    if options.level == "ctt_top":
        relations = summary(paths, records, lambda record: (record["class"], record["relation"]))
        relations.sort(key=lambda row: (order.index(row["name"][0]), -row["cells"]))
        sections.append(("Clock relations",
                         "Each class is split below by the functional clocks of its startpoints and endpoints, "
                         "found over the clock muxes. Scan shift is timed on %s alone, and a port is an input "
                         "or output port of the block." % SCAN_CLOCK,
                         ["Class", "Relation"], [list(row["name"]) + figures(row, measured) for row in relations]))
        sram = summary(paths, [record for record in records if record["class"] == "SRAM inputs"],
                       lambda record: macro_pin_group(paths, record))
        sections.append(("SRAM inputs by pin",
                         "The SRAM input cells are grouped below by the macro pins that they reach.",
                         ["Macro pins"], [[row["name"]] + figures(row, measured)
                                          for row in sorted(sram, key=lambda row: -row["cells"])]))
    else:
        inputs = summary(paths, [record for record in records if record["class"] in order[:2]],
                         lambda record: (record["class"], port_group(record)))
        sections.append(("Inputs by port",
                         "The cells behind input ports are grouped below by port.",
                         ["Class", "Ports"], [list(row["name"]) + figures(row, measured) for row in
                                              sorted(inputs, key=lambda row: (order.index(row["name"][0]), -row["cells"]))]))

    others = summary(paths, [record for record in records if record["class"] == "other"],
                     lambda record: record["module"])
    if others:
        sections.append(("Other cells by module",
                         "The cells of class other are grouped below by the module of most of their endpoints, "
                         "largest first.",
                         ["Module"], [[row["name"]] + figures(row, measured)
                                      for row in sorted(others, key=lambda row: (-row["cells"], row["name"]))[:8]]))

    kinds = collections.Counter((record["class"], ", ".join(sorted({start.kind for start in record["starts"]})),
                                 ", ".join(sorted({end.kind for end in record["ends"]}))) for record in records)
    sections.append(("Pins at the ends",
                     "The kinds of startpoint and endpoint behind the cells of each class are counted below.",
                     ["Class", "Startpoints", "Endpoints", "Cells"],
                     [list(key) + ["{:,}".format(count)] for key, count in
                      sorted(kinds.items(), key=lambda item: (order.index(item[0][0]), -item[1]))]))

    for number, (name, sentence, header, rows) in enumerate(sections, start=2):
        if header[-1] != "Cells":
            header = header + FIGURE_HEADER
        lines += heading(number, name) + [paragraph(sentence), "", rst_table(header, rows), ""]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Sorts the hold cells of a routed level by the paths they pad.")
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="cell, macro and block views")
    parser.add_argument("--delays", help="hold cell delays from hold_cells.tcl")
    parser.add_argument("--run", required=True, help="run that built the layout")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    options = parser.parse_args()
    sys.setrecursionlimit(20000)

    try:
        cells = read_liberty(options.liberty)
        design = read_netlist(options.netlist, options.level)
        connect(design, cells)
        names = find_hold_cells(design, read_def_components(options.layout), cells)

        paths = Paths(design, cells, SETTINGS[options.level])
        paths.hold = {name: 0.0 for name in names}
        corner = ""
        if options.delays:
            delays, corner = read_delays(options.delays)
            missing = [name for name in names if name not in delays]
            if missing:
                raise InputError("%d hold cells have no delay in %s, such as %s" % (
                    len(missing), options.delays, ", ".join(missing[:3])))
            paths.hold = {name: delays[name] for name in names}

        text = report(paths, analyse(paths, names, options.level), options, bool(options.delays), corner)
        with open(options.out, "w") as target:
            target.write(text + "\n")
    except (InputError, OSError) as error:
        print("FAIL hold cells: %s" % error)
        return 1
    print(text)
    print("PASS hold cells: %d sorted into %s" % (len(names), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
