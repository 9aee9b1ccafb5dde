#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : functional patch from two netlists into a routed database
# ----------------------------------------------------------------------------
"""Find the registers whose next state changed and write their new cones.

The release netlist and the new netlist come from the same synthesis, so
register and port names match while gate and net names do not. Every net of
the three netlists (release synthesis, new synthesis, routed database) gets
a signature from one random simulation in which each register value and
each input port is a random word keyed by its name. A register whose data
input signature differs between the two syntheses has changed.

The new cone of a changed register is copied from the new netlist gate by
gate, back to the first nets whose signature already exists in the routed
database. Those nets are reused, so logic that the patch leaves alone is not
duplicated. Gates of the old cone that drive nothing afterwards are swept.
The patched routed netlist is simulated again with another seed and must
equal the new netlist at every register, macro input and output port.

Flop outputs come from each cell's own Liberty function of its stored
value, so a scan flop's QN in the database and a plain flop's QN in the
netlist carry the same signature, and a cone input is joined to a net of
the right polarity. Signatures are no proof: the sign-off equivalence check
of the final netlist against the new netlist is.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 1024

# Nets that are almost constant over the patterns are never reused, since a
# rare difference could hide behind an equal signature
RARE_BITS = 24


# ============================================================================
# Liberty functions
# ============================================================================
def liberty_expression(text):
    """Liberty boolean function as a Python expression over v['PIN']."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "ONE" if token == "1" else "ZERO"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread tokens in {text!r}")
    return expression


class Library:
    """Pins, directions and functions of the kit's cells."""

    GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
    ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        depth = 0
        cell = pin = state = None
        cell_depth = pin_depth = state_depth = 0
        for line in handle:
            if "{" in line:
                match = self.GROUP.match(line)
                if match:
                    group, argument = match.group(1), match.group(2).strip().strip('"')
                    if group == "cell" and depth == 1:
                        cell = {"pins": {}, "state": None, "kind": "logic"}
                        self.cells[argument] = cell
                        cell_depth = depth + 1
                    elif cell is not None and group == "pin" and depth == cell_depth:
                        pin = {"direction": None, "function": None}
                        cell["pins"][argument] = pin
                        pin_depth = depth + 1
                    elif cell is not None and group in ("ff", "latch"):
                        cell["kind"] = "register"
                        state = cell["state"] = {"names": [name.strip() for name in argument.split(",")]}
                        state_depth = depth + 1
                    elif cell is not None and group == "statetable":
                        cell["kind"] = "clock_gate"
            elif ":" in line and cell is not None:
                match = self.ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if pin is not None and depth == pin_depth and key in ("direction", "function"):
                        pin[key] = value
                    elif state is not None and depth == state_depth and key in ("next_state", "data_in"):
                        state["next"] = value
                    elif key == "clock_gating_integrated_cell":
                        cell["kind"] = "clock_gate"
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if state is not None and depth < state_depth:
                state = None
            if cell is not None and depth < cell_depth:
                cell = None

    def compile(self):
        for name, cell in self.cells.items():
            cell["outputs"] = {}
            for pin_name, pin in cell["pins"].items():
                if pin["direction"] == "output" and pin["function"]:
                    expression = liberty_expression(pin["function"])
                    cell["outputs"][pin_name] = eval(f"lambda v: {expression}", {"ONE": ONE, "ZERO": ZERO})
            if cell["kind"] == "register":
                cell["next"] = eval(f"lambda v: {liberty_expression(cell['state']['next'])}",
                                    {"ONE": ONE, "ZERO": ZERO})
            if cell["kind"] == "logic" and self.outputs(name) and not cell["outputs"]:
                cell["kind"] = "macro"
            cell["buffer"] = (cell["kind"] == "logic" and len(cell["outputs"]) == 1
                              and len(self.inputs(name)) == 1
                              and cell["pins"][next(iter(cell["outputs"]))]["function"].strip("() ")
                              == self.inputs(name)[0])

    def inputs(self, name):
        return [pin for pin, data in self.cells[name]["pins"].items() if data["direction"] == "input"]

    def outputs(self, name):
        return [pin for pin, data in self.cells[name]["pins"].items() if data["direction"] == "output"]


ONE = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZERO = np.zeros(WORDS, dtype=np.uint64)


# ============================================================================
# Netlists
# ============================================================================
class Netlist:
    """A flat netlist: cells with pin-to-net maps, ports and net aliases."""

    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.port_net = {}
        self.net_type = {}
        self.places = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def drivers_and_loads(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            outputs = library.outputs(cell["master"])
            for pin, net in cell["pins"].items():
                net = self.net(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.net(self.port_net[port])].append((None, port))


VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def verilog_name(text):
    text = text.strip()
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?", text)
    if not match:
        return text
    base = match.group(1) or match.group(3)
    index = match.group(2) or match.group(4) or ""
    return base + index


def read_verilog(path, library):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = match.group(3)
    tops = [name for name in modules if not any(re.search(rf"^\s*{re.escape(name)}\s", body, re.M)
                                                 for other, body in modules.items() if other != name)]
    netlist = Netlist()
    expand_module(modules, tops[0], "", {}, netlist, library, top=True)
    return netlist


def expand_module(modules, name, prefix, ports, netlist, library, top=False):
    body = modules[name]
    buses = {}

    def local(net_text):
        net_text = net_text.strip()
        if re.fullmatch(r"\d+'[bh][01]", net_text):
            return "1'b1" if net_text.endswith("1") else "1'b0"
        net = verilog_name(net_text)
        if net in ports:
            return ports[net]
        return prefix + net

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, high, low, names = match.groups()
            for item in names.split(","):
                item = verilog_name(item)
                bits = [item] if high is None else [
                    f"{item}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if high is not None:
                    buses[item] = bits
                if top and kind in ("input", "output"):
                    for bit in bits:
                        netlist.port_net[bit] = bit
                        (netlist.inputs if kind == "input" else netlist.outputs).append(bit)
        elif head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            target, source = local(match.group(1)), local(match.group(2))
            netlist.alias[target] = source
        else:
            match = re.match(rf"(\S+)\s+({VERILOG_NAME})\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unread statement in {name}: {statement[:120]}")
            master, instance, connections = match.groups()
            instance = prefix + verilog_name(instance)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net:
                    pins[pin] = local(net)
            if master in modules:
                expand_module(modules, master, instance + ".", pins, netlist, library)
            elif master in library.cells:
                netlist.cells[instance] = {"master": master, "pins": pins}
            else:
                raise ValueError(f"unknown cell {master} ({instance})")


def read_dump(path, library):
    """The database as dump.tcl writes it."""
    netlist = Netlist()
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "I":
            _, name, master, x, y, status, kind = fields
            netlist.places[name] = (int(x), int(y), status)
            if master in library.cells:
                netlist.cells[name] = {"master": master, "pins": {}}
        elif fields[0] == "P":
            _, name, pin, net, _direction = fields
            if name in netlist.cells:
                netlist.cells[name]["pins"][pin] = net
        elif fields[0] == "B":
            _, name, direction, net = fields
            netlist.port_net[name] = net
            (netlist.inputs if direction == "INPUT" else netlist.outputs).append(name)
        elif fields[0] == "N":
            netlist.net_type[fields[1]] = fields[2]
    return netlist


# ============================================================================
# Simulation
# ============================================================================
def random_word(name, seed):
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    return generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)


def register_name(name):
    """Registers are matched by name. The database escapes brackets."""
    return name.replace("\\", "")


def simulate(netlist, library, seed):
    values = {"1'b0": ZERO, "1'b1": ONE}
    for port in netlist.inputs:
        values[netlist.net(netlist.port_net[port])] = random_word("port:" + port, seed)

    for name, cell in netlist.cells.items():
        data = library.cells[cell["master"]]
        if data["kind"] == "register":
            value = random_word("register:" + register_name(name), seed)
            inputs = {pin: ZERO for pin in library.inputs(cell["master"])}
            inputs["D"] = value
            state = data["next"](inputs)
            first, second = data["state"]["names"][:2]
            state_values = {first: state, second: ~state}
            for pin, function in data["outputs"].items():
                if pin in cell["pins"]:
                    values[netlist.net(cell["pins"][pin])] = function(state_values)
        elif data["kind"] == "clock_gate":
            for pin in library.outputs(cell["master"]):
                if pin in cell["pins"]:
                    values[netlist.net(cell["pins"][pin])] = random_word(f"gate:{name}", seed)
        elif data["kind"] == "macro":
            for pin in library.outputs(cell["master"]):
                if pin in cell["pins"]:
                    values[netlist.net(cell["pins"][pin])] = random_word(
                        f"macro:{register_name(name)}/{pin}", seed)

    pending = {}
    for name, cell in netlist.cells.items():
        if library.cells[cell["master"]]["kind"] == "logic":
            for pin in library.outputs(cell["master"]):
                if pin in cell["pins"]:
                    pending[netlist.net(cell["pins"][pin])] = name

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name = pending.get(current)
            if name is None:
                values[current] = random_word(f"undriven:{current}", seed)
                stack.pop()
                continue
            cell = netlist.cells[name]
            inputs = {}
            missing = []
            for pin in library.inputs(cell["master"]):
                source = netlist.net(cell["pins"].get(pin, "1'b0"))
                if source in values:
                    inputs[pin] = values[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise RuntimeError("combinational loop")
                continue
            for pin, function in library.cells[cell["master"]]["outputs"].items():
                if pin in cell["pins"]:
                    values[netlist.net(cell["pins"][pin])] = function(inputs)
            stack.pop()

    for net in list(pending):
        evaluate(net)
    return values


def data_inputs(netlist, library):
    """Each register's D net, each macro input's net and each output port's net."""
    ends = {}
    netlist.register_names = {}
    for name, cell in netlist.cells.items():
        if library.cells[cell["master"]]["kind"] == "register" and "D" in cell["pins"]:
            ends["register:" + register_name(name)] = netlist.net(cell["pins"]["D"])
            netlist.register_names[register_name(name)] = name
        if library.cells[cell["master"]]["kind"] == "macro":
            for pin in library.inputs(cell["master"]):
                if pin in cell["pins"]:
                    ends[f"macro:{register_name(name)}/{pin}"] = netlist.net(cell["pins"][pin])
    for port in netlist.outputs:
        ends["port:" + port] = netlist.net(netlist.port_net[port])
    return ends


def without(ends, ignore):
    return {end: net for end, net in ends.items()
            if not any(fnmatch.fnmatchcase(end, pattern) for pattern in ignore)}


def key(array):
    return hashlib.sha256(array.tobytes()).hexdigest()


def rare(array):
    ones = int(np.unpackbits(array.view(np.uint8)).sum())
    return ones < RARE_BITS or ones > WORDS * 64 - RARE_BITS


# ============================================================================
# Patch
# ============================================================================
def build_patch(release, new, routed, library, prefix, ignore):
    release_values = simulate(release, library, 1)
    new_values = simulate(new, library, 1)
    routed_values = simulate(routed, library, 1)

    release_ends = without(data_inputs(release, library), ignore)
    new_ends = without(data_inputs(new, library), ignore)
    routed_ends = without(data_inputs(routed, library), ignore)

    added_ends = sorted(set(new_ends) - set(release_ends))
    removed_ends = sorted(set(release_ends) - set(new_ends))
    changed = sorted(end for end in new_ends if end in release_ends
                     and key(new_values[new_ends[end]]) != key(release_values[release_ends[end]]))
    if added_ends or removed_ends:
        raise SystemExit(f"registers or ports added {added_ends} or removed {removed_ends}: "
                         "this patch carries cones only")
    unlike = sorted(end for end in release_ends if end in routed_ends and end not in changed
                    and key(release_values[release_ends[end]]) != key(routed_values[routed_ends[end]]))
    if unlike:
        raise SystemExit(f"the routed database differs from the release netlist at {unlike[:10]}")
    if any(not end.startswith("register:") for end in changed):
        raise SystemExit(f"ports or macro pins changed: {[end for end in changed if not end.startswith('register:')]}")

    routed.drivers_and_loads(library)
    new.drivers_and_loads(library)

    # Reusable nets of the routed database, by signature
    port_nets = {routed.net(routed.port_net[port]) for port in routed.port_net}
    candidates = defaultdict(list)
    for net, value in routed_values.items():
        if net in port_nets or net.startswith("1'b") or routed.net_type.get(net) == "CLOCK":
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        kind = library.cells[routed.cells[driver[0]]["master"]]["kind"]
        if kind == "clock_gate" or routed.cells[driver[0]]["master"].startswith("DLL"):
            continue
        if rare(value):
            continue
        candidates[key(value)].append(net)

    def buffer_depth(net, seen=()):
        name, _ = routed.driver[net]
        master = routed.cells[name]["master"]
        if not library.cells[master]["buffer"]:
            return 0
        source = routed.net(routed.cells[name]["pins"][library.inputs(master)[0]])
        if source in port_nets or source in seen or source not in routed.driver:
            return 0
        return 1 + buffer_depth(source, seen + (net,))

    # Nets that the old cones read are taken first, at the end of their
    # buffer chains, so that the release's slew and hold buffers stay in use
    old_cone = set()
    work = [routed_ends[end] for end in changed]
    while work:
        net = work.pop()
        if net in old_cone:
            continue
        old_cone.add(net)
        driver = routed.driver.get(net)
        if driver and library.cells[routed.cells[driver[0]]["master"]]["kind"] == "logic":
            cell = routed.cells[driver[0]]
            work += [routed.net(cell["pins"][pin]) for pin in library.inputs(cell["master"])
                     if pin in cell["pins"]]

    def reusable(net):
        nets = candidates.get(key(new_values[net]))
        if not nets:
            return None
        inside = [item for item in nets if item in old_cone]
        if inside:
            return max(inside, key=lambda item: (buffer_depth(item), item))
        return min(nets, key=lambda item: (buffer_depth(item), len(routed.loads[item]), item))

    # New cones, copied back to reusable nets
    mapped = {}
    copied = {}
    order = []
    created = []

    def carry(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            match = reusable(current) if current not in ("1'b0", "1'b1") else None
            if match is not None:
                mapped[current] = match
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or library.cells[new.cells[driver[0]]["master"]]["kind"] != "logic":
                raise SystemExit(f"net {current} of the new netlist has no match in the routed database")
            name = driver[0]
            cell = new.cells[name]
            sources = [new.net(cell["pins"][pin]) for pin in library.inputs(cell["master"])
                       if pin in cell["pins"]]
            waiting = [source for source in sources if source not in mapped]
            if waiting:
                stack.extend(waiting)
                continue
            if name not in copied:
                copied[name] = f"{prefix}cell_{len(copied) + 1}"
                order.append(name)
            created.append(current)
            mapped[current] = f"{prefix}net_{len(created)}"
            stack.pop()

    for end in changed:
        carry(new_ends[end])

    # Constants feed new ties
    constants = {}
    cells = []
    for name in order:
        cell = new.cells[name]
        pins = {}
        for pin, net in cell["pins"].items():
            net = new.net(net)
            if pin in library.outputs(cell["master"]) and net not in mapped:
                continue
            if net in ("1'b0", "1'b1"):
                if net not in constants:
                    tie = "TIELOx1_ASAP7_75t_R" if net == "1'b0" else "TIEHIx1_ASAP7_75t_R"
                    tie_name = f"{prefix}tie_{len(constants) + 1}"
                    constants[net] = f"{prefix}net_tie_{len(constants) + 1}"
                    cells.append({"name": tie_name, "master": tie, "source": net,
                                  "pins": {"L" if net == "1'b0" else "H": constants[net]}})
                pins[pin] = constants[net]
            else:
                pins[pin] = mapped[net]
        cells.append({"name": copied[name], "master": cell["master"], "source": name, "pins": pins})

    new_nets = sorted({net for cell in cells for net in cell["pins"].values()
                       if net.startswith(prefix)})
    rewire = []
    for end in changed:
        register = routed.register_names[end.split(":", 1)[1]]
        rewire.append({"instance": register, "pin": "D", "old": routed_ends[end],
                       "new": mapped[new_ends[end]]})

    # Old cones that drive nothing any more
    loads = {net: set(items) for net, items in routed.loads.items()}
    for item in rewire:
        loads[item["old"]].discard((item["instance"], "D"))
    for cell in cells:
        for pin, net in cell["pins"].items():
            if not net.startswith(prefix) and pin in library.inputs(cell["master"]):
                loads.setdefault(net, set()).add((cell["name"], pin))
    removed = []
    work = [item["old"] for item in rewire]
    while work:
        net = work.pop()
        if loads.get(net) or net in port_nets or net not in routed.driver:
            continue
        name, _ = routed.driver[net]
        cell = routed.cells[name]
        if library.cells[cell["master"]]["kind"] != "logic" or name in removed:
            continue
        outputs = [routed.net(cell["pins"][pin]) for pin in library.outputs(cell["master"])
                   if pin in cell["pins"]]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(name)
        for pin in library.inputs(cell["master"]):
            if pin in cell["pins"]:
                source = routed.net(cell["pins"][pin])
                loads.get(source, set()).discard((name, pin))
                work.append(source)
    removed_nets = sorted({routed.net(net) for name in removed for pin, net in routed.cells[name]["pins"].items()
                           if pin in library.outputs(routed.cells[name]["master"])})

    return {"changed": changed, "cells": cells, "nets": new_nets, "rewire": rewire,
            "removed": removed, "removed_nets": removed_nets,
            "reused": sorted({mapped[net] for net in mapped if not mapped[net].startswith(prefix)}),
            "new_ends": new_ends, "new_values": new_values}


def place(patch, routed):
    """A start place for each new cell: the mean of its neighbours."""
    members = defaultdict(list)
    for cell in patch["cells"]:
        for net in cell["pins"].values():
            members[net].append(cell["name"])
    for net in patch["reused"]:
        members[net].append(routed.driver[net][0])
    for item in patch["rewire"]:
        members[item["new"]].append(item["instance"])
    where = {name: place[:2] for name, place in routed.places.items()}
    anchors = [where[item["instance"]] for item in patch["rewire"]]
    centre = tuple(int(sum(axis) / len(anchors)) for axis in zip(*anchors))
    for _ in range(20):
        for cell in patch["cells"]:
            points = [where[other] for net in cell["pins"].values() for other in members[net]
                      if other != cell["name"] and other in where]
            if points:
                where[cell["name"]] = tuple(int(sum(axis) / len(points)) for axis in zip(*points))
    for cell in patch["cells"]:
        cell["place"] = where.get(cell["name"], centre)


def check(patch, routed, new, library, ignore):
    """Simulates the patched database with a fresh seed against the new netlist."""
    patched = Netlist()
    patched.inputs, patched.outputs, patched.port_net = routed.inputs, routed.outputs, routed.port_net
    removed = set(patch["removed"])
    for name, cell in routed.cells.items():
        if name not in removed:
            patched.cells[name] = {"master": cell["master"], "pins": dict(cell["pins"])}
    for cell in patch["cells"]:
        patched.cells[cell["name"]] = {"master": cell["master"], "pins": dict(cell["pins"])}
    for item in patch["rewire"]:
        patched.cells[item["instance"]]["pins"][item["pin"]] = item["new"]
    patched_values = simulate(patched, library, 7)
    new_values = simulate(new, library, 7)
    patched_ends = data_inputs(patched, library)
    new_ends = without(data_inputs(new, library), ignore)
    wrong = sorted(end for end in new_ends
                   if key(new_values[new_ends[end]]) != key(patched_values[patched_ends[end]]))
    return wrong


# ============================================================================
# Output
# ============================================================================
def tcl_word(text):
    return "{" + text + "}"


def write_tcl(patch, path):
    lines = ["# ECO patch data, written by scripts/eco_cones.py", ""]
    lines.append("set eco_nets {")
    lines += [f"    {tcl_word(net)}" for net in patch["nets"]]
    lines += ["}", "", "set eco_cells {"]
    for cell in patch["cells"]:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()))
        x, y = cell["place"]
        lines.append(f"    {{{tcl_word(cell['name'])} {cell['master']} {x} {y} {{{pins}}}}}")
    lines += ["}", "", "set eco_rewire {"]
    for item in patch["rewire"]:
        lines.append(f"    {{{tcl_word(item['instance'])} {item['pin']} {tcl_word(item['new'])}}}")
    lines += ["}", "", "set eco_removed {"]
    lines += [f"    {tcl_word(name)}" for name in patch["removed"]]
    lines += ["}", "", "set eco_removed_nets {"]
    lines += [f"    {tcl_word(net)}" for net in patch["removed_nets"]]
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="release synthesis netlist")
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="ends left out of the comparison, such as 'port:scan_out*'")
    parser.add_argument("--tcl", required=True, help="patch data for the layout")
    parser.add_argument("--report", required=True, help="summary in JSON")
    args = parser.parse_args()

    library = Library(args.liberty)
    library.compile()
    release = read_verilog(args.release, library)
    new = read_verilog(args.new, library)
    routed = read_dump(args.routed, library)

    patch = build_patch(release, new, routed, library, args.prefix, args.ignore)
    place(patch, routed)
    wrong = check(patch, routed, new, library, args.ignore)

    summary = {
        "changed_registers": [end.split(":", 1)[1] for end in patch["changed"]],
        "cells_added": len(patch["cells"]),
        "cells_removed": len(patch["removed"]),
        "added": {cell["name"]: [cell["master"], cell["source"]] for cell in patch["cells"]},
        "removed": patch["removed"],
        "reused_nets": patch["reused"],
        "rewired": patch["rewire"],
        "mismatches_after_patch": wrong,
    }
    Path(args.report).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"changed registers: {len(patch['changed'])}; cells added {len(patch['cells'])}, "
          f"removed {len(patch['removed'])}; reused nets {len(patch['reused'])}")
    for end in patch["changed"]:
        print(f"  {end}")
    if wrong:
        print(f"patched database differs from the new netlist at {len(wrong)} ends: {wrong[:10]}")
        return 1
    write_tcl(patch, args.tcl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
