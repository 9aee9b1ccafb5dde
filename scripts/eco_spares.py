#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spares.py : metal-only patch onto the spare cells of a layout
# ----------------------------------------------------------------------------
"""Map a functional change onto the spare cells of a routed database.

The new netlist is compared with the routed database by the signatures of
scripts/eco_cones.py. A bus of registers whose next state changed together
is first fixed at one old net where that exists: the net whose value,
replaced by a net of the new netlist at the pins that lead to the bus, gives
every register of the bus its new next state (a rectification point). The
old logic and buffer trees behind those pins stay in use; a gate behind them
that also feeds other ends is copied onto a spare with the old value, and
those ends move onto the copy. From each register still changed, the new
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
unit. An inverter that alone reads a two-input gate is merged into that
gate as its complement. No cell is added, removed, moved or resized: the
patch only connects pins. The patched database is simulated again and must
equal the new netlist at every register, macro input and output port.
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


def simulate(netlist, library, seed, outputs, fixed=None):
    """Macro outputs are keyed by instance and pin, not by net name. Nets
    in fixed have no driver in the netlist and take the given values."""
    fixed = fixed or {}
    names = {}
    for name, cell in netlist.cells.items():
        for pin, net in cell["pins"].items():
            if pin in outputs.get(cell["master"], ()):
                names[netlist.net(net)] = f"macro:{ec.register_name(name)}/{pin}"
    original = ec.random_word

    def keyed(name, word_seed):
        if name.startswith("undriven:") and name[9:] in fixed:
            return fixed[name[9:]]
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
        self.ignore = ignore + [f"register:{SPARE_PREFIX}*"]
        self.clean_cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])}
                            for name, cell in routed.cells.items()}
        self.behind = set()
        self.index(new)
        self.index(routed)
        self.tainted = set()
        self.fixed = {}
        self.serial = 0
        self.depth_memo = {}
        self.mapped = {}
        self.copied = []
        self.order = []
        self.new_registers = []
        self.forbidden = set()
        self.rectified = []
        self.restored = []
        self.restore_net = {}
        self.extra_connect = []

    def index(self, netlist):
        """Drivers, loads and, for the routed database, ends and signatures."""
        netlist.drivers_and_loads(self.library)
        for name, cell in netlist.cells.items():
            for pin, net in cell["pins"].items():
                if pin in self.outputs.get(cell["master"], ()):
                    netlist.driver[netlist.net(net)] = (name, pin)
        if netlist is self.routed:
            self.routed_ends = ec.without(ec.data_inputs(netlist, self.library), self.ignore)
            self.by_key = defaultdict(list)
            for net, value in self.routed_values.items():
                if net in netlist.driver and netlist.net_type.get(net) != "CLOCK" and net not in self.behind:
                    self.by_key[ec.key(value)].append(net)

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
        forbidden = set(self.forbidden)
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
    # Rectification at one old net
    # ------------------------------------------------------------------------
    # A bus of registers whose next state changed together, such as a word
    # loaded under a new condition, is best fixed where the condition enters
    # its old logic: one old net X is found whose value, replaced by a new
    # net Y at the pins that lead to the bus, gives every register of the
    # bus its new next state. The old buffer trees behind those pins stay in
    # use. A gate behind such a pin that also feeds other ends is copied
    # onto a spare with X's old value, and those other ends are moved onto
    # the copy, so nothing else changes.
    def end_of(self, name, pin):
        """The end that a load pin is, or None for a gate's input."""
        if name is None:
            return "port:" + pin
        kind = self.kind(self.routed, name)
        if kind == "logic":
            return None
        if kind == "register" and pin == "D":
            return "register:" + ec.register_name(name)
        return f"other:{name}/{pin}"

    def gate_outputs(self, name):
        cell = self.routed.cells[name]
        return [self.routed.net(cell["pins"][pin]) for pin in self.library.outputs(cell["master"])
                if pin in cell["pins"]]

    def reach(self, group):
        """Per net: 1 if it reaches an end of the group, 2 if another end."""
        memo = {}

        def status(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in memo:
                    continue
                value, following = 0, []
                for name, pin in self.routed.loads.get(current, []):
                    end = self.end_of(name, pin)
                    if end is None:
                        following += self.gate_outputs(name)
                    else:
                        value |= 1 if end in group else 2
                if done:
                    for item in following:
                        value |= memo.get(item, 0)
                    memo[current] = value
                    continue
                stack.append((current, True))
                stack += [(item, False) for item in following if item not in memo]
            return memo[net]
        return status

    def pin_status(self, status, group, name, pin):
        end = self.end_of(name, pin)
        if end is not None:
            return 1 if end in group else 2
        value = 0
        for net in self.gate_outputs(name):
            value |= status(net)
        return value

    def group_cone(self, group):
        """The old gates behind a group's ends, in the order of evaluation."""
        order, seen = [], set()
        stack = [(self.routed_ends[end], False) for end in group]
        while stack:
            net, done = stack.pop()
            driver = self.routed.driver.get(net)
            if done:
                order.append(driver[0])
                continue
            if net in seen:
                continue
            seen.add(net)
            if driver and self.kind(self.routed, driver[0]) == "logic" and driver[0] not in self.forbidden:
                stack.append((net, True))
                cell = self.routed.cells[driver[0]]
                stack += [(self.routed.net(cell["pins"][pin]), False)
                          for pin in self.library.inputs(cell["master"]) if pin in cell["pins"]]
        return order, seen

    def forced(self, order, pins, value):
        """Old values behind the given input pins held at value."""
        changed = {}
        for name in order:
            cell = self.routed.cells[name]
            inputs, hit = {}, False
            for pin in self.library.inputs(cell["master"]):
                net = self.routed.net(cell["pins"].get(pin, "1'b0"))
                if (name, pin) in pins:
                    inputs[pin], hit = value, True
                elif net in changed:
                    inputs[pin], hit = changed[net], True
                else:
                    inputs[pin] = self.routed_values[net]
            if hit:
                for pin, function in self.library.cells[cell["master"]]["outputs"].items():
                    if pin in cell["pins"]:
                        changed[self.routed.net(cell["pins"][pin])] = function(inputs)
        return changed

    def new_cone(self, group, depth=16):
        seen, frontier = set(), [self.new_ends[end] for end in group]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                driver = self.new.driver.get(net)
                if driver and self.kind(self.new, driver[0]) == "logic":
                    cell = self.new.cells[driver[0]]
                    following += [self.new.net(cell["pins"][pin]) for pin in self.library.inputs(cell["master"])
                                  if pin in cell["pins"]]
            frontier = following
        return seen

    def cone_size(self, net):
        """Gates of the new netlist behind a net, down to registers."""
        seen, work = set(), [net]
        while work:
            current = work.pop()
            driver = self.new.driver.get(current)
            if current in seen or not driver or self.kind(self.new, driver[0]) != "logic":
                continue
            seen.add(current)
            cell = self.new.cells[driver[0]]
            work += [self.new.net(cell["pins"][pin]) for pin in self.library.inputs(cell["master"])
                     if pin in cell["pins"]]
        return len(seen)

    def rectification(self, group):
        """The cheapest old net, its cut pins and the new net that fixes a group."""
        group = set(group)
        status = self.reach(group)
        order, nets = self.group_cone(group)
        targets = {end: self.new_values[self.new_ends[end]] for end in group}
        candidates = sorted(net for net in self.new_cone(group) if net in self.new_values)
        best = None
        for net in sorted(nets):
            if self.routed.net_type.get(net) == "CLOCK" or net.startswith("1'b") or net not in self.routed.driver:
                continue
            pins = [(name, pin) for name, pin in self.readers(net)
                    if name is not None and name not in self.forbidden
                    and self.pin_status(status, group, name, pin) & 1]
            if not pins:
                continue
            good = {}
            for value in (0, 1):
                held = ec.ONE if value else ec.ZERO
                changed = self.forced(order, set(pins), held)
                match = ec.ONE.copy()
                for end, target in targets.items():
                    register = self.routed.register_names[end.split(":", 1)[1]]
                    now = held if (register, "D") in pins else changed.get(
                        self.routed_ends[end], self.routed_values[self.routed_ends[end]])
                    match &= ~(now ^ target)
                good[value] = match
            if not np.all(good[0] | good[1] == ec.ONE):
                continue
            ones, zeros = good[1] & ~good[0], good[0] & ~good[1]
            for candidate in candidates:
                value = self.new_values[candidate]
                for inverted in (False, True):
                    seen = ~value if inverted else value
                    if np.any((seen & zeros) | (~seen & ones)):
                        continue
                    cost = (len(pins) + self.cone_size(candidate) + inverted, net, candidate)
                    if best is None or cost < best[0]:
                        best = (cost, net, pins, candidate, inverted)
        return best

    def restore(self, status, pins):
        """Copies of the gates behind the cut pins that also feed other ends.

        Their other ends are moved onto the copies, which keep the old
        values, so that only the group sees the new net."""
        copies = {}
        work = [name for name, _ in pins if self.pin_status(status[0], status[1], name, _) & 2]
        while work:
            name = work.pop()
            if name in copies:
                continue
            copies[name] = f"eco_restore_{len(self.restored) + len(copies) + 1}"
            self.restore_net[copies[name]] = f"{SPARE_PREFIX}restore_{len(self.restored) + len(copies)}"
            for net in self.gate_outputs(name):
                for reader, pin in self.readers(net):
                    value = self.pin_status(status[0], status[1], reader, pin) if reader is not None else 2
                    if value == 3:
                        work.append(reader)
        moves = []
        for name, copy in copies.items():
            cell = self.routed.cells[name]
            output = self.library.outputs(cell["master"])[0]
            for reader, pin in self.readers(self.routed.net(cell["pins"][output])):
                if reader is None:
                    raise SystemExit(f"gate {name} drives an output port behind a cut: no copy can move it")
                value = self.pin_status(status[0], status[1], reader, pin)
                if value == 2:
                    moves.append((reader, pin, self.restore_net[copy]))
                elif value == 3 and reader not in copies:
                    raise SystemExit(f"reader {reader} of {name} was not copied")
        for name, copy in copies.items():
            cell = self.routed.cells[name]
            pins_of_copy = {}
            for pin in self.library.inputs(cell["master"]):
                net = self.routed.net(cell["pins"][pin])
                source, _ = self.through_buffers(net)
                driver = self.logic_driver(self.routed, source)
                pins_of_copy[pin] = self.restore_net[copies[driver]] if driver in copies else net
            output = self.library.outputs(cell["master"])[0]
            self.restored.append((copy, cell["master"], pins_of_copy, self.restore_net[copy]))
            self.routed.cells[copy] = {"master": cell["master"],
                                       "pins": dict(pins_of_copy, **{output: self.restore_net[copy]})}
            self.forbidden.add(copy)
        return moves

    def rectify(self, changed):
        """Fix each changed bus of two or more registers at one old net, where
        one exists, and return the ends still to be paired."""
        groups = defaultdict(list)
        for end in changed:
            groups[re.sub(r"\[\d+\](\$.*)?$|\$.*$", "", end)].append(end)
        claimed = set()
        for bus, ends in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
            if len(ends) < 2:
                continue
            found = self.rectification(ends)
            if found is None:
                print(f"rectification: none for {bus} ({len(ends)} registers), paired instead")
                continue
            _, net, pins, candidate, inverted = found
            status = (self.reach(set(ends)), set(ends))
            if any(name in claimed for name, _ in pins):
                print(f"rectification: {bus} would cut pins already cut, paired instead")
                continue
            target = f"{SPARE_PREFIX}rect_{len(self.rectified) + 1}"
            # Moved ends keep the old buffer trees wherever every leaf of one moves
            moves = self.group_cuts(self.restore(status, pins))
            for name, pin in pins:
                self.routed.cells[name]["pins"][pin] = target
                claimed.add(name)
            for name, pin, copy_net in moves:
                self.routed.cells[name]["pins"][pin] = copy_net
            self.extra_connect += [(name, pin, target) for name, pin in pins] + moves
            self.rectified.append((bus, net, pins, candidate, inverted, target))
            self.mark_behind(target)
            self.fixed[target] = ~self.new_values[candidate] if inverted else self.new_values[candidate]
            for name, pin in pins:
                print(f"  cut {name}/{pin}")
            for name, pin, copy_net in moves:
                print(f"  moved {name}/{pin} onto {copy_net}")
            print(f"rectification: {bus} ({len(ends)} registers) at {net}, {len(pins)} pins cut, "
                  f"{'not ' if inverted else ''}{candidate} of the new netlist, {len(moves)} pins moved "
                  f"onto {len(self.restored)} copies so far")
            self.routed_values = simulate(self.routed, self.library, 1, self.outputs, self.fixed)
            self.index(self.routed)
        fixed_ends = {end for bus, *_ in self.rectified for end in groups[bus]}
        wrong = sorted(end for end in fixed_ends
                       if not self.same_value(self.new_ends[end], self.routed_ends[end]))
        if wrong:
            raise SystemExit(f"rectification left {len(wrong)} ends unequal: {wrong[:5]}")
        return sorted(end for end in self.new_ends if end in self.routed_ends and end not in fixed_ends
                      and not self.same(self.new_ends[end], self.routed_ends[end])), groups

    def mark_behind(self, target):
        """Old nets that a rectification target now drives through gates.

        They carry the new value only through the patch, so a cone that took
        one of them as its source would close a loop through the target."""
        self.routed.drivers_and_loads(self.library)
        work = [target]
        while work:
            net = work.pop()
            if net in self.behind:
                continue
            self.behind.add(net)
            for name, _ in self.routed.loads.get(net, []):
                if name is not None and self.kind(self.routed, name) == "logic":
                    cell = self.routed.cells[name]
                    work += [self.routed.net(cell["pins"][pin]) for pin in self.library.outputs(cell["master"])
                             if pin in cell["pins"]]

    # ------------------------------------------------------------------------
    # Copies of the new cones at the cuts
    # ------------------------------------------------------------------------
    def reusable(self, net):
        """An old net with the new net's function, if one can be trusted: of
        several, the one nearest to its registers in stages.

        A net that is almost constant over the patterns is taken only where
        the old logic behind it has the new one's gates."""
        if net in self.tainted:
            return None
        matches = self.by_key.get(ec.key(self.new_values[net]))
        if not matches:
            return None
        # The earliest of equal nets, then the least loaded
        order = sorted(matches, key=lambda item: (self.depth(item), len(self.routed.loads[item]), item))
        if not ec.rare(self.new_values[net]):
            return order[0]
        for item in order:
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
        nets = sorted(net for net in seen if net in self.routed.driver and net not in self.behind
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

    def copy_cones(self, keep):
        self.mapped = dict(keep)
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
                self.mapped[current] = self.fresh()
                self.resubstituted.append((kind, inputs, self.mapped[current]))
                self.order.append(("resubstituted", self.resubstituted[-1]))
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} of the new netlist has no match in the routed database")
            name = driver[0]
            cell = self.new.cells[name]
            if self.kind(self.new, name) == "register":
                self.mapped[current] = self.fresh()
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
                self.mapped[current] = self.fresh()
                self.resubstituted.append((kind, inputs, self.mapped[current]))
                self.order.append(("resubstituted", self.resubstituted[-1]))
                stack.pop()
                continue
            self.mapped[current] = self.fresh()
            self.copied.append((name, {pin: self.mapped[self.new.net(cell["pins"][pin])]
                                       for pin in self.library.inputs(cell["master"])},
                                self.mapped[current]))
            self.order.append(("copied", self.copied[-1]))
            stack.pop()

    def depth(self, net):
        """Stages from a register, port or macro to an old net: one for an
        old gate, half for an old buffer (an estimate of its arrival)."""
        memo = self.depth_memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.routed.driver.get(current)
            if driver is None or self.kind(self.routed, driver[0]) != "logic":
                memo[current] = 0.0
                stack.pop()
                continue
            cell = self.routed.cells[driver[0]]
            sources = [self.routed.net(cell["pins"][pin]) for pin in self.library.inputs(cell["master"])
                       if pin in cell["pins"]]
            waiting = [source for source in sources if source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            step = 0.5 if self.library.cells[cell["master"]]["buffer"] else 1.0
            memo[current] = max([memo[source] for source in sources] or [0.0]) + step
            stack.pop()
        return memo[net]

    def fresh(self):
        self.serial += 1
        return f"{SPARE_PREFIX}net_{self.serial}"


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
    """Two-input gates, inverters and AOI22/OAI22 for copied gates.

    An AND or OR of more than two inputs is built from two-input gates in
    the order of the inputs' estimated arrival, the two earliest first, so
    that the latest input passes one gate. Arrival is counted in stages: an
    old gate one, an old buffer half, a spare gate two, since a spare is an
    X1 cell with a longer wire."""

    SPARE_STAGE = 2.0

    def __init__(self, prefix, depth=None):
        self.prefix = prefix
        self.gates = []
        self.depth = depth or (lambda net: 0.0)
        self.arrival = {}

    def when(self, net):
        if net in self.arrival:
            return self.arrival[net]
        return self.depth(net)

    def net(self):
        return f"{self.prefix}{len(self.gates) + 1}"

    def gate(self, kind, inputs, output=None):
        output = output or self.net()
        self.gates.append((kind, dict(zip(PINS[kind], inputs)), output))
        self.arrival[output] = max(self.when(net) for net in inputs) + self.SPARE_STAGE
        return output

    @staticmethod
    def flatten(node, operator):
        if node[0] == operator:
            return Mapper.flatten(node[1], operator) + Mapper.flatten(node[2], operator)
        return [node]

    def combine(self, operator, nets, final, output):
        """Two-input gates over nets, earliest first; the last one is final.
        A net named twice is taken once, as AND and OR allow."""
        nets = list(dict.fromkeys(nets))
        if len(nets) == 1:
            if final in ("nand2", "nor2"):
                return self.gate("inv", nets, output)
            return self.gate("buf", nets, output) if output else nets[0]
        while len(nets) > 2:
            nets.sort(key=self.when)
            first, second = nets.pop(0), nets.pop(0)
            nets.append(self.gate(operator, [first, second]))
        return self.gate(final, nets, output)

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
            if inner[0] in ("and", "or"):
                nets = [self.build(leaf, pins) for leaf in self.flatten(inner, inner[0])]
                return self.combine(inner[0] + "2", nets, {"and": "nand2", "or": "nor2"}[inner[0]], output)
            left, right = self.build(inner[1], pins), self.build(inner[2], pins)
            return self.gate("xnor2", [left, right], output)
        if kind in ("and", "or"):
            nets = [self.build(leaf, pins) for leaf in self.flatten(node, kind)]
            return self.combine(kind + "2", nets, kind + "2", output)
        left, right = self.build(node[1], pins), self.build(node[2], pins)
        return self.gate("xor2", [left, right], output)

    @staticmethod
    def and_or_pairs(node):
        """not((a & b) | (c & d)) or not((a | b) & (c | d)), one AOI22 or OAI22."""
        inner = {"or": "and", "and": "or"}.get(node[0])
        if inner and all(child[0] == inner and child[1][0] != inner and child[2][0] != inner
                         for child in node[1:3]):
            leaves = [node[1][1], node[1][2], node[2][1], node[2][2]]
            return ("aoi22" if node[0] == "or" else "oai22", leaves)
        return None


COMPLEMENT = {"and2": "nand2", "nand2": "and2", "or2": "nor2", "nor2": "or2", "xor2": "xnor2", "xnor2": "xor2"}


def merge_inverters(gates, patch):
    """An inverter whose input comes only from a two-input gate is merged
    into that gate, which takes the complementary type: one spare and one
    stage fewer on the path. Where that gate has other readers, the
    inverter becomes a complementary copy of it, one stage fewer for the
    same count of spares."""
    used = defaultdict(int)
    for _, pins, _ in gates:
        for net in pins.values():
            used[net] += 1
    taken = {patch.mapped[net] for _, _, net in patch.cuts}
    taken |= {net for _, _, net in patch.extra_connect}
    taken |= {net for pins in patch.flop_pins.values() for net in pins.values()}
    driver = {output: index for index, (_, _, output) in enumerate(gates)}
    removed = set()
    duplicated = 0
    for index, (kind, pins, output) in enumerate(gates):
        if kind != "inv":
            continue
        source = pins["A"]
        inner = driver.get(source)
        if inner is None or inner in removed:
            continue
        inner_kind, inner_pins, _ = gates[inner]
        if inner_kind not in COMPLEMENT:
            continue
        if used[source] != 1 or source in taken:
            # The gate has other readers: the inverter becomes its complement
            gates[index] = (COMPLEMENT[inner_kind], dict(inner_pins), output)
            duplicated += 1
            continue
        gates[inner] = (COMPLEMENT[inner_kind], inner_pins, output)
        driver[output] = inner
        removed.add(index)
    gates[:] = [gate for index, gate in enumerate(gates) if index not in removed]
    return len(removed), duplicated


def fold_into_and_or(gates, patch):
    """NAND2(NAND2(p, q), r) becomes OAI22(not p, not q, r, r), and
    NOR2(NOR2(p, q), r) becomes AOI22(not p, not q, r, r), where p and q
    come from two-input spares read by nothing else, which then take their
    complementary types: p and q pass one stage instead of two."""
    used = defaultdict(int)
    for _, pins, _ in gates:
        for net in pins.values():
            used[net] += 1
    taken = {patch.mapped[net] for _, _, net in patch.cuts}
    taken |= {net for _, _, net in patch.extra_connect}
    taken |= {net for pins in patch.flop_pins.values() for net in pins.values()}
    driver = {output: index for index, (_, _, output) in enumerate(gates)}

    def single(net):
        return used[net] == 1 and net not in taken and net in driver

    removed = set()
    folded = 0
    for index, (kind, pins, output) in enumerate(gates):
        if kind not in ("nand2", "nor2") or index in removed:
            continue
        for inner_pin, other_pin in (("A", "B"), ("B", "A")):
            inner_net = pins[inner_pin]
            if not single(inner_net):
                continue
            inner = driver[inner_net]
            inner_kind, inner_pins, _ = gates[inner]
            if inner_kind != kind or inner in removed:
                continue
            sources = [inner_pins["A"], inner_pins["B"]]
            if not all(single(net) and gates[driver[net]][0] in COMPLEMENT for net in sources):
                continue
            for net in sources:
                source = driver[net]
                source_kind, source_pins, source_output = gates[source]
                gates[source] = (COMPLEMENT[source_kind], source_pins, source_output)
            other = pins[other_pin]
            gates[index] = ("oai22" if kind == "nand2" else "aoi22",
                            {"A1": sources[0], "A2": sources[1], "B1": other, "B2": other}, output)
            removed.add(inner)
            folded += 1
            break
    gates[:] = [gate for index, gate in enumerate(gates) if index not in removed]
    return folded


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
    for old_name, pin, net in patch.extra_connect:
        fixed[net].append(routed.places[old_name][:2])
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
    parser.add_argument("--fault", action="store_true",
                        help="the check's own test: leave the first connection at a rectification "
                             "point, or else the last connection, out of the patched database that "
                             "is simulated, which must then fail")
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

    # Buses fixed at one old net each, then the rest paired gate by gate
    changed, rectified_ends = patch.rectify(changed)
    print(f"registers left to pair {len(changed)}")
    patch.pair([(routed.register_names[end.split(":", 1)[1]], "D", patch.new_ends[end]) for end in changed])
    patch.changed = changed + [end for bus, *_ in patch.rectified for end in rectified_ends[bus]]
    patch.prepare_resubstitution()

    # The new nets of the rectification points are carried first, each on
    # gates of its own: the paired cones do not load them, since they lie
    # on the buses' paths. Only new registers are shared.
    rename_targets = {}
    for _bus, _net, _pins, candidate, inverted, target in patch.rectified:
        patch.carry(candidate)
        if inverted:
            patch.resubstituted.append(("inv", [patch.mapped[candidate]], target))
            patch.order.append(("resubstituted", patch.resubstituted[-1]))
        else:
            rename_targets[target] = patch.mapped[candidate]
    patch.extra_connect = [(name, pin, rename_targets.get(net, net)) for name, pin, net in patch.extra_connect]
    keep = {net: mapped for net, mapped in patch.mapped.items()
            if not mapped.startswith(SPARE_PREFIX)
            or patch.kind(new, new.driver[net][0]) == "register"}
    patch.copy_cones(keep)
    for end in added:
        patch.carry(patch.new_ends[end])
    print(f"old gates followed {len(patch.paired)}, pins rewired {len(patch.cuts)}, "
          f"new gates {len(patch.copied)}")

    # Gates mapped onto the spare types, registers onto spare flops
    mapper = Mapper(f"{SPARE_PREFIX}eco2_net_", patch.depth)
    flops = []
    patch.flop_pins = {}
    for name in patch.new_registers:
        cell = new.cells[name]
        if cell["master"].split("x")[0] not in ("DFFHQN",):
            raise SystemExit(f"new register {name} is a {cell['master']}, not a plain flop")
        flops.append(name)
        patch.flop_pins[name] = {"D": patch.mapped[new.net(cell["pins"]["D"])],
                                 "QN": patch.mapped[new.net(cell["pins"]["QN"])]}
    for source, item in patch.order:
        if source == "copied":
            name, pins, output = item
            if any(net in ("1'b0", "1'b1") for net in pins.values()):
                raise SystemExit(f"gate {name} has a constant input, which the spares do not tie")
            mapper.build(gate_tree(library, new.cells[name]["master"]), pins, output)
        else:
            kind, inputs, output = item
            mapper.gate(kind, inputs, output)
    for _copy, master, pins, output in patch.restored:
        mapper.build(gate_tree(library, master), pins, output)
    print(f"gates resubstituted on old nets {len(patch.resubstituted)}")
    for name in flops:
        if new.net(new.cells[name]["pins"]["D"]) not in patch.mapped:
            raise SystemExit(f"the data input of {name} was not carried")

    merged, duplicated = merge_inverters(mapper.gates, patch)
    print(f"inverters merged into the gates that drive them {merged}, "
          f"replaced by a complementary copy of them {duplicated}")
    folded = fold_into_and_or(mapper.gates, patch)
    print(f"two-input pairs folded into one AOI22 or OAI22 {folded}")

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
    connect += patch.extra_connect
    new_nets = sorted({net for _, _, net in connect if net.startswith(SPARE_PREFIX)})

    # The patched database against the new netlist
    patched = ec.Netlist()
    patched.inputs, patched.outputs, patched.port_net = routed.inputs, routed.outputs, routed.port_net
    rename = {}
    for index in range(len(mapper.gates), len(items)):
        rename[chosen[index][0]] = flops[index - len(mapper.gates)]
    for name, cell in patch.clean_cells.items():
        patched.cells[rename.get(name, name)] = {"master": cell["master"], "pins": dict(cell["pins"])}
    checked = list(connect)
    if args.fault:
        checked.remove(patch.extra_connect[0] if patch.extra_connect else connect[-1])
    for name, pin, net in checked:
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
        "gates": [[chosen[index][0], kind, pins, output] for index, (kind, pins, output) in enumerate(items)],
        "rectified": [{"bus": bus, "net": net, "pins": [f"{name}/{pin}" for name, pin in pins],
                       "new_net": ("not " if inverted else "") + candidate}
                      for bus, net, pins, candidate, inverted, _ in patch.rectified],
        "restored": {copy: master for copy, master, _, _ in patch.restored},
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
