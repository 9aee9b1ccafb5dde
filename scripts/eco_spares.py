#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spares.py : metal-only patch onto the spare cells of a layout
# ----------------------------------------------------------------------------
"""Map a functional change onto the spare cells of a routed database.

The new netlist is compared with the routed database by the signatures of
scripts/eco_cones.py. From each register whose next state changed, the new
and the old logic are walked back together while their gates have the same
master, through the old layout's buffers. Where they part, the old gate's
input pin is rewired to a copy of the new net's cone, so the old gates keep
their places and only the nets around them change. A net of the old logic
is followed only while every one of its loads is followed too, so logic that
other registers still read is never changed.

The copied cone is mapped gate by gate onto the spare types (two-input
gates, inverters, buffers and AOI22/OAI22), and each gate takes the free
spare of its type nearest to the gates that it connects to. New registers
take spare flops on the clock net of their nearest register in the same
unit. No cell is added, removed, moved or resized: the patch only connects
pins. The patched database is simulated again and must equal the new
netlist at every register, macro input and output port.
"""

import argparse
import ast
import json
import math
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones as ec                                   # noqa: E402

SPARE_PREFIX = "spare_"
ORIGINAL_WORD = ec.random_word
BLOCK = 8
MACRO_MASTERS = ("fakeram", "fakeregfile", "ctt_lane")

# Spare types by the function that the mapping asks for
SPARE_TYPES = {
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}


def family(master):
    """A master's function without its drive strength and threshold voltage."""
    return re.sub(r"x(p?\d+)_ASAP7_75t_\w+$", "", master)


def symmetric_group(master, pin):
    """Inputs that a gate's function lets swap: one letter of an AND-OR gate,
    or every input of a plain AND, OR, NAND, NOR or XOR."""
    name = family(master)
    if re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)\d", name):
        return "all"
    if re.fullmatch(r"(AO|OA|AOI|OAI)\d+", name):
        return pin.rstrip("0123456789")
    return pin


# ============================================================================
# Reading
# ============================================================================
def read_verilog(path, library):
    """eco_cones' reader, with bus connections of macros split into bits."""
    text = Path(path).read_text()

    def split(match):
        pin, items = match.group(1), [item.strip() for item in match.group(2).split(",")]
        return ", ".join(f".{pin}__bit{len(items) - 1 - index}__({item})"
                         for index, item in enumerate(items))

    text = re.sub(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)", split, text)
    with tempfile.NamedTemporaryFile("w", suffix=".v") as handle:
        handle.write(text)
        handle.flush()
        netlist = ec.read_verilog(handle.name, library)
    for cell in netlist.cells.values():
        cell["pins"] = {re.sub(r"__bit(\d+)__$", r"[\1]", pin): net for pin, net in cell["pins"].items()}
    return netlist


def macro_outputs(dump):
    """Output pins of each macro master, from the database dump."""
    outputs = defaultdict(set)
    masters = {}
    for line in Path(dump).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "I" and fields[2].startswith(MACRO_MASTERS):
            masters[fields[1]] = fields[2]
        elif fields[0] == "P" and fields[1] in masters and fields[4] == "OUTPUT":
            outputs[masters[fields[1]]].add(fields[2])
    return outputs


def register_word(name, seed):
    """A register's patterns: random in the first half of the words, and in
    the second half all zeros, all ones or random for the whole bus in each
    block of words, so that conditions on many bits of a few buses (a
    counter at a value, a flag set) come true often enough to be compared."""
    word = ORIGINAL_WORD(name, seed)
    bus = re.sub(r"\[\d+\]|\$.*$", "", name)
    half = ec.WORDS // 2
    for block in range(half // BLOCK):
        mode = ORIGINAL_WORD(f"bus:{bus}:{block}", seed)[0] % 3
        if mode != 2:
            word[half + block * BLOCK:half + (block + 1) * BLOCK] = ec.ONE[0] if mode else 0
    return word


def simulate(netlist, library, seed, outputs):
    """Macro outputs are keyed by instance and pin, not by net name."""
    names = {}
    for name, cell in netlist.cells.items():
        for pin, net in cell["pins"].items():
            if pin in outputs.get(cell["master"], ()):
                names[netlist.net(net)] = f"macro:{ec.register_name(name)}/{pin}"
    original = ec.random_word

    def keyed(name, word_seed):
        if name.startswith("undriven:") and name[9:] in names:
            name = names[name[9:]]
        if name.startswith("register:"):
            return register_word(name, word_seed)
        return original(name, word_seed)

    ec.random_word = keyed
    try:
        return ec.simulate(netlist, library, seed)
    finally:
        ec.random_word = original


# ============================================================================
# Pairing of the new logic with the old
# ============================================================================
class Patch:
    def __init__(self, routed, new, library, outputs, ignore):
        self.routed, self.new, self.library = routed, new, library
        self.outputs = outputs
        self.new_values = simulate(new, library, 1, outputs)
        self.routed_values = simulate(routed, library, 1, outputs)
        self.new_ends = ec.without(ec.data_inputs(new, library), ignore)
        self.routed_ends = ec.without(ec.data_inputs(routed, library), ignore + [f"register:{SPARE_PREFIX}*"])
        routed.drivers_and_loads(library)
        new.drivers_and_loads(library)
        for netlist in (routed, new):
            for name, cell in netlist.cells.items():
                for pin, net in cell["pins"].items():
                    if pin in outputs.get(cell["master"], ()):
                        netlist.driver[netlist.net(net)] = (name, pin)
        self.by_key = defaultdict(list)
        for net, value in self.routed_values.items():
            if net in routed.driver and routed.net_type.get(net) != "CLOCK":
                self.by_key[ec.key(value)].append(net)
        self.tainted = set()

    def kind(self, netlist, name):
        return self.library.cells[netlist.cells[name]["master"]]["kind"]

    def logic_driver(self, netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or self.kind(netlist, driver[0]) != "logic":
            return None
        return driver[0]

    def through_buffers(self, net):
        """The old net, and the buffers on the way back to its source."""
        chain = []
        while True:
            name = self.logic_driver(self.routed, net)
            if name is None or not self.library.cells[self.routed.cells[name]["master"]]["buffer"]:
                return net, chain
            master = self.routed.cells[name]["master"]
            chain.append(name)
            net = self.routed.net(self.routed.cells[name]["pins"][self.library.inputs(master)[0]])

    def taint(self, registers):
        """Nets of the new netlist that new registers reach through gates.

        Random signatures miss a change behind a rare condition (a release
        needs about 16 register bits at once), so these nets are never taken
        as equal to an old net."""
        work = []
        for name in registers:
            cell = self.new.cells[name]
            work += [self.new.net(net) for pin, net in cell["pins"].items()
                     if pin in self.library.outputs(cell["master"])]
        self.tainted = set()
        while work:
            net = work.pop()
            if net in self.tainted:
                continue
            self.tainted.add(net)
            for name, _ in self.new.loads.get(net, []):
                if name is not None and self.kind(self.new, name) == "logic":
                    cell = self.new.cells[name]
                    work += [self.new.net(cell["pins"][pin]) for pin in self.library.outputs(cell["master"])
                             if pin in cell["pins"]]

    def same(self, new_net, old_net):
        return (new_net not in self.tainted
                and ec.key(self.new_values[new_net]) == ec.key(self.routed_values[old_net]))

    def walk(self, ends, forbidden):
        """Old gates reached with the new gates that they follow, and the cuts."""
        paired = {}
        reached = defaultdict(set)
        cuts = []
        work = list(ends)
        while work:
            old_name, pin, new_net = work.pop()
            old_net = self.routed.net(self.routed.cells[old_name]["pins"][pin])
            if self.same(new_net, old_net):
                continue
            source, _ = self.through_buffers(old_net)
            old_gate = self.logic_driver(self.routed, source)
            new_gate = self.logic_driver(self.new, new_net)
            if (old_gate is None or new_gate is None or old_gate in forbidden
                    or family(self.routed.cells[old_gate]["master"])
                    != family(self.new.cells[new_gate]["master"])
                    or paired.get(old_gate, new_gate) != new_gate):
                cuts.append((old_name, pin, new_net))
                continue
            reached[old_gate].add((old_name, pin))
            if old_gate in paired:
                continue
            paired[old_gate] = new_gate
            for input_pin, new_input in self.match_pins(old_gate, new_gate):
                work.append((old_gate, input_pin, new_input))
        return paired, reached, cuts

    def match_pins(self, old_gate, new_gate):
        """Old input pin for each new input, swapping pins of one symmetric group."""
        master = self.new.cells[new_gate]["master"]
        old_pins = self.routed.cells[old_gate]["pins"]
        new_pins = self.new.cells[new_gate]["pins"]
        groups = defaultdict(list)
        for pin in self.library.inputs(master):
            groups[symmetric_group(master, pin)].append(pin)
        result = []
        for pins in groups.values():
            new_nets = [self.new.net(new_pins[pin]) for pin in pins]
            free = list(pins)
            waiting = []
            for new_net in new_nets:
                equal = [pin for pin in free if self.same(new_net, self.routed.net(old_pins[pin]))]
                if equal:
                    free.remove(equal[0])
                    result.append((equal[0], new_net))
                else:
                    waiting.append(new_net)
            result += list(zip(free, waiting))
        return result

    def output_net(self, name):
        cell = self.routed.cells[name]
        return self.routed.net(cell["pins"][self.library.outputs(cell["master"])[0]])

    def pair(self, ends):
        """Pair old gates with new ones while every reader of an old gate is paired too."""
        forbidden = set()
        while True:
            paired, reached, cuts = self.walk(ends, forbidden)
            wrong = {gate for gate in paired
                     if set(self.readers(self.output_net(gate))) - reached[gate]}
            if not wrong:
                break
            forbidden |= wrong
        self.paired = paired
        self.cuts = self.group_cuts(cuts)

    def readers(self, net):
        """Loads of a net, through buffers."""
        result = []
        for name, pin in self.routed.loads.get(net, []):
            if name is None:
                result.append((None, pin))
                continue
            master = self.routed.cells[name]["master"]
            if self.kind(self.routed, name) == "logic" and self.library.cells[master]["buffer"]:
                result += self.readers(self.output_net(name))
            else:
                result.append((name, pin))
        return result

    def group_cuts(self, cuts):
        """Cuts behind one buffer tree that all want the same net move to its root."""
        wanted = {(name, pin): net for name, pin, net in cuts}
        grouped = []
        done = set()
        for name, pin, new_net in cuts:
            if (name, pin) in done:
                continue
            old_net = self.routed.net(self.routed.cells[name]["pins"][pin])
            _, chain = self.through_buffers(old_net)
            place = (name, pin)
            for buffer in chain:
                leaves = self.readers(self.output_net(buffer))
                if all(wanted.get(leaf) == new_net for leaf in leaves):
                    place = (buffer, self.library.inputs(self.routed.cells[buffer]["master"])[0])
                    done |= set(leaves)
                else:
                    break
            done.add((name, pin))
            if place not in {(item[0], item[1]) for item in grouped}:
                grouped.append((place[0], place[1], new_net))
        return grouped

    # ------------------------------------------------------------------------
    # Copies of the new cones at the cuts
    # ------------------------------------------------------------------------
    def reusable(self, net):
        """An old net with the new net's function, if one can be trusted.

        A net that is almost constant over the patterns is taken only where
        the old logic behind it has the new one's gates."""
        if net in self.tainted:
            return None
        matches = self.by_key.get(ec.key(self.new_values[net]))
        if not matches:
            return None
        if not ec.rare(self.new_values[net]):
            return min(matches, key=lambda item: (len(self.routed.loads[item]), item))
        for item in sorted(matches, key=lambda item: (len(self.routed.loads[item]), item)):
            if self.alike(net, item, 8):
                return item
        return None

    def alike(self, new_net, old_net, depth):
        """The same gates behind both nets, down to nets of equal and not rare
        signatures, registers or ports."""
        if new_net in self.tainted or not self.same_value(new_net, old_net):
            return False
        if not ec.rare(self.new_values[new_net]):
            return True
        source, _ = self.through_buffers(old_net)
        old_gate = self.logic_driver(self.routed, source)
        new_gate = self.logic_driver(self.new, new_net)
        if old_gate is None or new_gate is None:
            return self.logic_driver(self.routed, source) is None and self.logic_driver(self.new, new_net) is None
        if depth == 0 or family(self.routed.cells[old_gate]["master"]) != family(self.new.cells[new_gate]["master"]):
            return False
        old_pins = self.routed.cells[old_gate]["pins"]
        return all(self.alike(new_input, self.routed.net(old_pins[pin]), depth - 1)
                   for pin, new_input in self.match_pins(old_gate, new_gate))

    def same_value(self, new_net, old_net):
        return ec.key(self.new_values[new_net]) == ec.key(self.routed_values[old_net])

    def prepare_resubstitution(self, depth=10, limit=6000):
        """Old nets near the changed registers, for one-gate resubstitution."""
        seen = set()
        frontier = [self.routed_ends[end] for end in self.changed]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen or net not in self.routed_values:
                    continue
                seen.add(net)
                driver = self.routed.driver.get(net)
                if driver and self.kind(self.routed, driver[0]) == "logic":
                    cell = self.routed.cells[driver[0]]
                    following += [self.routed.net(cell["pins"][pin]) for pin in self.library.inputs(cell["master"])
                                  if pin in cell["pins"]]
                elif driver and self.kind(self.routed, driver[0]) == "register":
                    seen.add(net)
            frontier = following
        nets = sorted(net for net in seen if net in self.routed.driver
                      and self.routed.net_type.get(net) != "CLOCK")[:limit]
        self.pool_nets = nets
        self.pool = np.stack([self.routed_values[net] for net in nets]) if nets else None
        self.resubstituted = []

    def resubstitute(self, net):
        """One spare gate over old nets, or over nets already mapped, with the
        new net's signature: an inverter, or a two-input AND, OR, NAND or NOR.

        This keeps a changed condition on the old layout's own terms instead
        of rebuilding it from its registers. Signatures are no proof: the
        sign-off equivalence check of the patched top is."""
        if self.pool is None:
            return None
        target = self.new_values[net]
        names = list(self.pool_nets)
        values = self.pool
        extra = [(new_net, mapped) for new_net, mapped in self.mapped.items()
                 if mapped.startswith(SPARE_PREFIX) and new_net in self.new_values]
        if extra:
            names += [mapped for _, mapped in extra]
            values = np.concatenate([values, np.stack([self.new_values[new_net] for new_net, _ in extra])])
        inverted = ~target
        equal = np.flatnonzero(np.all(values == inverted, axis=1))
        if len(equal):
            return "inv", [names[equal[0]]]
        for kind, goal in (("and2", target), ("nand2", inverted), ("or2", target), ("nor2", inverted)):
            if kind in ("and2", "nand2"):
                # Inputs that the goal implies, two of which give it exactly
                mask = np.flatnonzero(np.all((goal & ~values) == 0, axis=1))
            else:
                mask = np.flatnonzero(np.all((values & ~goal) == 0, axis=1))
            if len(mask) < 2 or len(mask) > 400:
                continue
            part = values[mask]
            for first in range(len(mask)):
                joined = part[first] & part[first + 1:] if kind in ("and2", "nand2") else part[first] | part[first + 1:]
                hit = np.flatnonzero(np.all(joined == goal, axis=1))
                if len(hit):
                    return kind, [names[mask[first]], names[mask[first + 1 + hit[0]]]]
        return None

    def copy_cones(self):
        self.mapped = {}
        self.copied = []
        for old_name, pin, new_net in self.cuts:
            self.carry(new_net)

    def carry(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.mapped[current] = current
                stack.pop()
                continue
            match = self.reusable(current)
            if match is not None:
                self.mapped[current] = match
                stack.pop()
                continue
            found = self.resubstitute(current)
            if found is not None:
                kind, inputs = found
                self.mapped[current] = f"{SPARE_PREFIX}net_{len(self.mapped) + 1}"
                self.resubstituted.append((kind, inputs, self.mapped[current]))
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} of the new netlist has no match in the routed database")
            name = driver[0]
            cell = self.new.cells[name]
            if self.kind(self.new, name) == "register":
                self.copied.append(name)
                self.mapped[current] = f"{SPARE_PREFIX}net_{len(self.mapped) + 1}"
                self.new_registers.append(name)
                stack.pop()
                continue
            if self.kind(self.new, name) != "logic":
                raise SystemExit(f"net {current} comes from {name}, which is no gate")
            sources = [self.new.net(cell["pins"][input_pin]) for input_pin in self.library.inputs(cell["master"])
                       if input_pin in cell["pins"]]
            waiting = [source for source in sources if source not in self.mapped]
            if waiting:
                stack.extend(waiting)
                continue
            found = self.resubstitute(current)
            if found is not None:
                kind, inputs = found
                self.mapped[current] = f"{SPARE_PREFIX}net_{len(self.mapped) + 1}"
                self.resubstituted.append((kind, inputs, self.mapped[current]))
                stack.pop()
                continue
            self.copied.append(name)
            self.mapped[current] = f"{SPARE_PREFIX}net_{len(self.mapped) + 1}"
            stack.pop()


# ============================================================================
# Mapping onto the spare types
# ============================================================================
PINS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"],
        "or2": ["A", "B"], "xor2": ["A", "B"], "xnor2": ["A", "B"],
        "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"]}


def gate_tree(library, master):
    """A gate as a tree of and, or, xor and not, from its name, checked
    against its Liberty function on every input pattern."""
    name = family(master)
    inputs = library.inputs(master)
    match = re.fullmatch(r"(AOI|AO|OAI|OA)(\d+)", name)
    if match:
        kind, sizes = match.groups()
        inner, outer = ("and", "or") if kind.startswith("AO") else ("or", "and")
        groups = []
        for letter, size in zip("ABCDE", sizes):
            pins = [f"{letter}{index}" for index in range(1, int(size) + 1)] if size != "1" or f"{letter}1" in inputs \
                else [letter]
            groups.append(chain(inner, [("pin", pin) for pin in pins]))
        tree = chain(outer, groups)
        if kind.endswith("I"):
            tree = ("not", tree)
    else:
        match = re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)(\d)", name)
        if match:
            operator = {"AND": "and", "NAND": "and", "OR": "or", "NOR": "or", "XOR": "xor", "XNOR": "xor"}[match.group(1)]
            tree = chain(operator, [("pin", pin) for pin in inputs])
            if match.group(1) in ("NAND", "NOR", "XNOR"):
                tree = ("not", tree)
        elif name in ("INV", "BUF") or library.cells[master]["buffer"]:
            tree = ("not", ("pin", inputs[0])) if name == "INV" else ("pin", inputs[0])
        else:
            raise SystemExit(f"no spare mapping of {master}")

    output = library.outputs(master)[0]
    values = {pin: ec.random_word(f"check:{pin}", 0) for pin in inputs}
    if ec.key(evaluate(tree, values)) != ec.key(library.cells[master]["outputs"][output](values)):
        raise SystemExit(f"the spare mapping of {master} differs from its function")
    return tree


def chain(operator, items):
    tree = items[0]
    for item in items[1:]:
        tree = (operator, tree, item)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return ~evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Mapper:
    """Two-input gates, inverters and AOI22/OAI22 for copied gates."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []

    def net(self):
        return f"{self.prefix}{len(self.gates) + 1}"

    def gate(self, kind, inputs, output=None):
        output = output or self.net()
        self.gates.append((kind, dict(zip(PINS[kind], inputs)), output))
        return output

    def build(self, node, pins, output=None):
        kind = node[0]
        if kind == "pin":
            net = pins[node[1]]
            return self.gate("buf", [net], output) if output else net
        if kind == "not":
            inner = node[1]
            if inner[0] == "not":
                return self.build(inner[1], pins, output)
            if inner[0] == "pin":
                return self.gate("inv", [pins[inner[1]]], output)
            pattern = self.and_or_pairs(inner)
            if pattern:
                return self.gate(pattern[0], [self.build(leaf, pins) for leaf in pattern[1]], output)
            left, right = self.build(inner[1], pins), self.build(inner[2], pins)
            return self.gate({"and": "nand2", "or": "nor2", "xor": "xnor2"}[inner[0]], [left, right], output)
        left, right = self.build(node[1], pins), self.build(node[2], pins)
        return self.gate({"and": "and2", "or": "or2", "xor": "xor2"}[kind], [left, right], output)

    @staticmethod
    def and_or_pairs(node):
        """not((a & b) | (c & d)) or not((a | b) & (c | d)), one AOI22 or OAI22."""
        inner = {"or": "and", "and": "or"}.get(node[0])
        if inner and all(child[0] == inner and child[1][0] != inner and child[2][0] != inner
                         for child in node[1:3]):
            leaves = [node[1][1], node[1][2], node[2][1], node[2][2]]
            return ("aoi22" if node[0] == "or" else "oai22", leaves)
        return None


# ============================================================================
# Spares
# ============================================================================
def spare_pool(routed):
    """Unused spares by type, with their places."""
    kinds = {master: kind for kind, master in SPARE_TYPES.items()}
    pool = defaultdict(list)
    for name, (x, y, _status) in routed.places.items():
        if name.startswith(SPARE_PREFIX) and name in routed.cells:
            kind = kinds.get(routed.cells[name]["master"])
            if kind:
                pool[kind].append((name, x, y))
    return pool


def assign(patch, gates, flops, pool):
    """The free spare of each gate's type nearest to the cells it joins."""
    routed = patch.routed
    fixed = defaultdict(list)
    for net in {net for _, pins, output in gates for net in list(pins.values()) + [output]}:
        driver = routed.driver.get(net)
        if driver and driver[0] in routed.places:
            fixed[net].append(routed.places[driver[0]][:2])
    for old_name, pin, new_net in patch.cuts:
        fixed[patch.mapped[new_net]].append(routed.places[old_name][:2])
    for name in flops:
        for pin, net in patch.flop_pins[name].items():
            if net in routed.driver and routed.driver[net][0] in routed.places:
                fixed[net].append(routed.places[routed.driver[net][0]][:2])

    items = [(kind, pins, output) for kind, pins, output in gates] + \
            [("flop", patch.flop_pins[name], None) for name in flops]
    where = {}
    anchor = {net: mean(points) for net, points in fixed.items()}
    for _ in range(20):
        for index, (kind, pins, output) in enumerate(items):
            nets = list(pins.values()) + ([output] if output else [])
            points = [anchor[net] for net in nets if net in anchor]
            if points:
                where[index] = mean(points)
        for net in {net for _, pins, output in items for net in list(pins.values()) + [output] if net}:
            if net in fixed:
                continue
            points = [where[index] for index, (_, pins, output) in enumerate(items)
                      if index in where and (net in pins.values() or net == output)]
            if points:
                anchor[net] = mean(points)

    taken = set()
    chosen = {}
    order = sorted(range(len(items)), key=lambda index: -len([net for net in items[index][1].values()
                                                              if net in fixed]))
    for index in order:
        kind = items[index][0]
        x, y = where.get(index, (0, 0))
        free = [spare for spare in pool[kind] if spare[0] not in taken]
        if not free:
            raise SystemExit(f"no free spare of type {kind} ({SPARE_TYPES[kind]}) is left: "
                             "the spare plan holds too few")
        best = min(free, key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))
        taken.add(best[0])
        chosen[index] = (best[0], abs(best[1] - x) + abs(best[2] - y))
    return items, chosen


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def nearest_clock(patch, spare, unit):
    """The clock net of the register of the unit nearest to a spare flop."""
    routed = patch.routed
    x, y = routed.places[spare][:2]
    best = None
    for name, cell in routed.cells.items():
        if not name.startswith(unit) or patch.kind(routed, name) != "register" or "CLK" not in cell["pins"]:
            continue
        px, py = routed.places[name][:2]
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, routed.net(cell["pins"]["CLK"]))
    if best is None:
        raise SystemExit(f"no register of {unit} to take a clock from")
    return best[1]


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="dump of the spare layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--clock-unit", default="u_aligner.",
                        help="unit whose registers give new registers their clock net")
    parser.add_argument("--tcl", required=True, help="patch data for the layout")
    parser.add_argument("--report", required=True, help="summary in JSON")
    args = parser.parse_args()

    library = ec.Library(args.liberty)
    library.compile()
    outputs = macro_outputs(args.routed)
    new = read_verilog(args.new, library)
    routed = ec.read_dump(args.routed, library)
    patch = Patch(routed, new, library, outputs, args.ignore)

    # Ends that changed, and new registers
    added = sorted(set(patch.new_ends) - set(patch.routed_ends))
    removed = sorted(set(patch.routed_ends) - set(patch.new_ends))
    if removed or any(not end.startswith("register:") for end in added):
        raise SystemExit(f"only registers may be added, and none removed: added {added[:10]}, removed {removed[:10]}")
    patch.taint(new.register_names[end.split(":", 1)[1]] for end in added)
    changed = sorted(end for end in patch.new_ends if end in patch.routed_ends
                     and not patch.same(patch.new_ends[end], patch.routed_ends[end]))
    if any(not end.startswith("register:") for end in changed):
        raise SystemExit(f"ports or macro pins changed: {[end for end in changed if not end.startswith('register:')]}")
    print(f"changed registers {len(changed)}, new registers {len(added)}")

    # Old gates kept, cuts, and the new cones behind the cuts
    patch.pair([(routed.register_names[end.split(":", 1)[1]], "D", patch.new_ends[end]) for end in changed])
    patch.new_registers = []
    patch.changed = changed
    patch.prepare_resubstitution()
    patch.copy_cones()
    for end in added:
        patch.carry(patch.new_ends[end])
    print(f"old gates followed {len(patch.paired)}, pins rewired {len(patch.cuts)}, "
          f"new gates {len(patch.copied) - len(added)}")

    # Gates mapped onto the spare types, registers onto spare flops
    mapper = Mapper(f"{SPARE_PREFIX}eco2_net_")
    flops = []
    patch.flop_pins = {}
    for name in patch.copied:
        cell = new.cells[name]
        if patch.kind(new, name) == "register":
            if cell["master"].split("x")[0] not in ("DFFHQN",):
                raise SystemExit(f"new register {name} is a {cell['master']}, not a plain flop")
            flops.append(name)
            patch.flop_pins[name] = {"D": patch.mapped[new.net(cell["pins"]["D"])],
                                     "QN": patch.mapped[new.net(cell["pins"]["QN"])]}
            continue
        pins = {}
        for pin in library.inputs(cell["master"]):
            net = patch.mapped[new.net(cell["pins"][pin])]
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"gate {name} has a constant input, which the spares do not tie")
            pins[pin] = net
        output = library.outputs(cell["master"])[0]
        mapper.build(gate_tree(library, cell["master"]), pins, patch.mapped[new.net(cell["pins"][output])])
    for kind, inputs, output in patch.resubstituted:
        mapper.gate(kind, inputs, output)
    print(f"gates resubstituted on old nets {len(patch.resubstituted)}")
    for name in flops:
        if new.net(new.cells[name]["pins"]["D"]) not in patch.mapped:
            raise SystemExit(f"the data input of {name} was not carried")

    pool = spare_pool(routed)
    items, chosen = assign(patch, mapper.gates, flops, pool)

    # Connections
    connect = []
    for index, (kind, pins, output) in enumerate(items):
        spare, _ = chosen[index]
        if kind == "flop":
            register = flops[index - len(mapper.gates)]
            clock = nearest_clock(patch, spare, args.clock_unit)
            connect += [(spare, "D", pins["D"]), (spare, "CLK", clock), (spare, "QN", pins["QN"])]
            continue
        connect += [(spare, pin, net) for pin, net in pins.items()]
        connect.append((spare, "Y", output))
    for old_name, pin, new_net in patch.cuts:
        connect.append((old_name, pin, patch.mapped[new_net]))
    new_nets = sorted({net for _, _, net in connect if net.startswith(SPARE_PREFIX)})

    # The patched database against the new netlist
    patched = ec.Netlist()
    patched.inputs, patched.outputs, patched.port_net = routed.inputs, routed.outputs, routed.port_net
    rename = {}
    for index in range(len(mapper.gates), len(items)):
        rename[chosen[index][0]] = flops[index - len(mapper.gates)]
    for name, cell in routed.cells.items():
        patched.cells[rename.get(name, name)] = {"master": cell["master"], "pins": dict(cell["pins"])}
    for name, pin, net in connect:
        patched.cells[rename.get(name, name)]["pins"][pin] = net
    patched_values = simulate(patched, library, 7, outputs)
    new_values = simulate(new, library, 7, outputs)
    patched_ends = ec.data_inputs(patched, library)
    wrong = sorted(end for end, net in patch.new_ends.items()
                   if end not in patched_ends or ec.key(new_values[net]) != ec.key(patched_values[patched_ends[end]]))

    used = defaultdict(int)
    for index, (kind, _, _) in enumerate(items):
        used[kind] += 1
    summary = {
        "changed_registers": [end.split(":", 1)[1] for end in changed],
        "new_registers": {flops[index - len(mapper.gates)]: chosen[index][0]
                          for index in range(len(mapper.gates), len(items))},
        "old_gates_followed": len(patch.paired),
        "pins_rewired": [[name, pin, net] for name, pin, net in connect if not name.startswith(SPARE_PREFIX)],
        "spares_used": dict(sorted(used.items())),
        "spares_free": {kind: len(pool[kind]) - used.get(kind, 0) for kind in sorted(pool)},
        "spare_distance_um": {chosen[index][0]: round(chosen[index][1] / 1000, 2) for index in chosen},
        "connections": len(connect),
        "new_nets": len(new_nets),
        "mismatches_after_patch": wrong,
    }
    Path(args.report).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"spares used {dict(sorted(used.items()))}, connections {len(connect)}, new nets {len(new_nets)}")
    far = max(chosen.values(), key=lambda item: item[1])
    print(f"farthest spare {far[0]}, {far[1] / 1000:.1f} um from its place")
    if wrong:
        print(f"patched database differs from the new netlist at {len(wrong)} ends: {wrong[:10]}")
        return 1

    lines = ["# Metal-only patch data, written by scripts/eco_spares.py", "", "set eco_nets {"]
    lines += [f"    {{{net}}}" for net in new_nets]
    lines += ["}", "", "set eco_connect {"]
    lines += [f"    {{{{{name}}} {pin} {{{net}}}}}" for name, pin, net in connect]
    lines += ["}", ""]
    Path(args.tcl).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
