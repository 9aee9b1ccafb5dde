#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_plan.py : spare group places and pitch of a level
# ----------------------------------------------------------------------------
"""Derive the spare groups' pitch from the setup margin and place the groups.

A register that takes a spare is joined to it by metal alone, out and back,
so its path gains the delay of that wire driven by an X1 spare. The wire
length L whose Elmore delay Rd*c*L + r*c*L^2/2 equals half the signed-off SS
setup margin bounds the round trip, and a square grid of pitch L/sqrt(2)
leaves no point farther than L/2 from a grid point.
"""

import argparse
import json
import math
import re
import sys
from bisect import bisect_right
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import spare_report as files  # noqa: E402

VT = "_ASAP7_75t_R"
TIE = "TIELOx1"
TEMPLATE = [("inv", "INVx1", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("and2", "AND2x2", 1),
            ("or2", "OR2x2", 1), ("aoi22", "AOI22x1", 1), ("oai22", "OAI22x1", 1), ("xor2", "XOR2x1", 1),
            ("xnor2", "XNOR2x1", 1), ("buf", "BUFx2", 2), ("sdf", "SDFHx1", 1)]

# The drive is the delay slope between these loads, which hold the wire's
# own 3 fF, at an input slew of 20 ps
DRIVE_CELLS = ("INVx1", "NAND2x1")
DRIVE_SLEW_PS = 20.0
DRIVE_LOADS_FF = (1.44, 5.76)

# A target keeps this far from a halo or blockage, so that the legalizer
# finds free sites on both sides of it
CLEARANCE_UM = 1.0
SEARCH_STEP_UM = 0.5


def fail(message):
    sys.exit(f"{sys.argv[0]}: {message}")


# ============================================================================
# Wire and drive
# ============================================================================
def signal_wire(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text, re.M)
    if not match:
        fail(f"{path}: no set_wire_rc -signal line")
    return float(match.group(1)), float(match.group(2))


def cell_text(paths, name):
    for path in paths:
        with files.open_text(path) as handle:
            text = handle.read()
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        depth = 0
        for position in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                return text[start:position]
    fail(f"no cell {name} in the Liberty files")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def drive(paths):
    """Worst delay slope over load, in kOhm, of the drive cells' arcs."""
    worst = (0.0, "")
    for short in DRIVE_CELLS:
        name = short + VT
        for arc in re.split(r"\btiming\s*\(\s*\)\s*\{", cell_text(paths, name))[1:]:
            related = re.search(r'related_pin\s*:\s*"?(\w+)', arc)
            for table in re.finditer(r"(cell_rise|cell_fall)\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                                     r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", arc, re.S):
                slews, loads = numbers(table.group(2)), numbers(table.group(3))
                rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", table.group(4))]
                if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                    fail(f"{name}: table {table.group(1)} does not match its indices")
                if DRIVE_SLEW_PS not in slews or any(load not in loads for load in DRIVE_LOADS_FF):
                    fail(f"{name}: table {table.group(1)} has no point at {DRIVE_SLEW_PS} ps, {DRIVE_LOADS_FF} fF")
                row = rows[slews.index(DRIVE_SLEW_PS)]
                low, high = (loads.index(load) for load in DRIVE_LOADS_FF)
                slope = (row[high] - row[low]) / (loads[high] - loads[low])
                if slope > worst[0]:
                    worst = (slope, f"{name} {related.group(1) if related else '?'} {table.group(1)}")
    if worst[0] <= 0:
        fail("no delay table of the drive cells")
    return worst


def wire_length(allowance, drive_kohm, resistance, capacitance):
    """L with drive*c*L + r*c*L^2/2 = allowance (kOhm, fF and ps)."""
    a = resistance * capacitance / 2.0
    b = drive_kohm * capacitance
    return (-b + math.sqrt(b * b + 4.0 * a * allowance)) / (2.0 * a)


# ============================================================================
# Free area
# ============================================================================
class Area:
    """Rows of a level less its blocks' halos and placement blockages."""

    def __init__(self, layout, masters, sites, halo):
        scale = layout["dbu"]
        self.rows = {}
        for site, x, y, count_x, count_y, step_x, _ in layout["rows"]:
            if count_y != 1:
                fail("rows of more than one site high")
            height = sites[site][1]
            self.rows.setdefault(y / scale, []).append((x / scale, x / scale + count_x * step_x / scale))
            self.height = height
        self.levels = sorted(self.rows)
        self.keepouts = []
        for name, (master, *_rest) in layout["components"].items():
            if masters[master]["class"].startswith("BLOCK"):
                x0, y0, x1, y1 = files.footprint(layout, masters, name)
                self.keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        for box in layout["blockages"]:
            self.keepouts.append(tuple(value / scale for value in box))
        self.core = (min(x0 for spans in self.rows.values() for x0, _ in spans), self.levels[0],
                     max(x1 for spans in self.rows.values() for _, x1 in spans), self.levels[-1] + self.height)

    def in_rows(self, x, y):
        index = bisect_right(self.levels, y) - 1
        if index < 0 or y >= self.levels[index] + self.height:
            return False
        return any(x0 <= x < x1 for x0, x1 in self.rows[self.levels[index]])

    def free(self, x, y, clearance=0.0):
        for x0, y0, x1, y1 in self.keepouts:
            if x0 - clearance < x < x1 + clearance and y0 - clearance < y < y1 + clearance:
                return False
        return self.in_rows(x, y)

    def any_free(self, box):
        x0, y0, x1, y1 = box
        steps_x = max(1, int((x1 - x0) / SEARCH_STEP_UM))
        steps_y = max(1, int((y1 - y0) / SEARCH_STEP_UM))
        return any(self.free(x0 + (i + 0.5) * (x1 - x0) / steps_x, y0 + (j + 0.5) * (y1 - y0) / steps_y)
                   for i in range(steps_x) for j in range(steps_y))

    def nearest_free(self, x, y, reach):
        if self.free(x, y, CLEARANCE_UM):
            return x, y
        best = None
        rings = int(reach / SEARCH_STEP_UM)
        for ring in range(1, rings + 1):
            for i in range(-ring, ring + 1):
                for j in (-ring, ring) if abs(i) != ring else range(-ring, ring + 1):
                    px, py = x + i * SEARCH_STEP_UM, y + j * SEARCH_STEP_UM
                    if self.free(px, py, CLEARANCE_UM):
                        distance = math.hypot(px - x, py - y)
                        if best is None or distance < best[0]:
                            best = (distance, px, py)
            if best is not None and best[0] <= ring * SEARCH_STEP_UM:
                break
        return (best[1], best[2]) if best else None


# ============================================================================
# Plan
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the release's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="SS Liberty of the level's cells")
    parser.add_argument("--setrc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--margin-ps", type=float, required=True, help="signed-off SS setup slack")
    parser.add_argument("--halo-um", type=float, default=0.0)
    parser.add_argument("--unit", action="append", default=[], help="PREFIX or PREFIX@CLOCK, one extra group")
    parser.add_argument("--out", required=True, help="folder of plan.json, plan.tcl and plan.txt")
    arguments = parser.parse_args()

    try:
        masters, sites = files.read_lefs(arguments.lef)
        cells = files.read_liberty(arguments.liberty)
        layout = files.read_def(arguments.layout)
    except files.InputError as error:
        fail(str(error))
    for short in [master for _, master, _ in TEMPLATE] + [TIE]:
        name = short + VT
        if name not in masters or name not in cells:
            fail(f"{name} is not in the LEF and Liberty files")
        if masters[name]["class"] not in ("CORE", "CORE TIELOW"):
            fail(f"{name} is of class {masters[name]['class']}")

    # ------------------------------------------------------------------------
    # Pitch
    # ------------------------------------------------------------------------
    resistance, capacitance = signal_wire(arguments.setrc)
    drive_kohm, drive_arc = drive(arguments.liberty)
    allowance = arguments.margin_ps / 2.0
    length = wire_length(allowance, drive_kohm, resistance, capacitance)
    pitch = length / math.sqrt(2.0)

    # ------------------------------------------------------------------------
    # Grid groups
    # ------------------------------------------------------------------------
    # The fewest points that keep within the pitch, drawn closer so that the
    # grid spans the core and leaves a group some room about its point
    area = Area(layout, masters, sites, arguments.halo_um)
    x0, y0, x1, y1 = area.core
    columns = math.ceil((x1 - x0) / pitch)
    rows = math.ceil((y1 - y0) / pitch)
    step = max((x1 - x0) / columns, (y1 - y0) / rows)
    origin_x = x0 + ((x1 - x0) - columns * step) / 2.0
    origin_y = y0 + ((y1 - y0) - rows * step) / 2.0
    groups = []
    notes = []
    dropped = 0
    empty = 0
    for row in range(rows):
        for column in range(columns):
            cell = (origin_x + column * step, origin_y + row * step,
                    origin_x + (column + 1) * step, origin_y + (row + 1) * step)
            if not area.any_free(cell):
                empty += 1
                continue
            grid_x, grid_y = files.centre(cell)
            spot = area.nearest_free(grid_x, grid_y, pitch)
            if spot is None:
                dropped += 1
                notes.append(f"grid {column} {row} at {grid_x:.2f} {grid_y:.2f} dropped, no spot "
                             f"{CLEARANCE_UM:g} um clear of the keep-outs within {pitch:.2f} um")
                continue
            groups.append({"kind": f"grid {column} {row}", "grid": [round(grid_x, 3), round(grid_y, 3)],
                           "x": round(spot[0], 3), "y": round(spot[1], 3),
                           "moved_um": round(math.hypot(spot[0] - grid_x, spot[1] - grid_y), 3)})
    grid_groups = len(groups)

    # ------------------------------------------------------------------------
    # Extra groups
    # ------------------------------------------------------------------------
    wiring = files.connections(layout)
    for unit in arguments.unit:
        prefix, clock = files.parse_unit(unit)
        registers = files.unit_registers(layout, masters, cells, prefix, clock, wiring)
        if not registers:
            fail(f"no registers under {unit}")
        points = [files.centre(files.footprint(layout, masters, name)) for name in registers]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spot = area.nearest_free(middle[0], middle[1], pitch)
        if spot is None:
            fail(f"no free spot near the registers of {unit}")
        groups.append({"kind": f"extra {unit}, {len(registers)} registers",
                       "grid": [round(middle[0], 3), round(middle[1], 3)],
                       "x": round(spot[0], 3), "y": round(spot[1], 3),
                       "moved_um": round(math.hypot(spot[0] - middle[0], spot[1] - middle[1]), 3)})

    width = max(2, len(str(len(groups))))
    for index, group in enumerate(groups, 1):
        group["name"] = f"g{index:0{width}d}"
        if group["moved_um"] > 0:
            notes.append(f"{group['name']} ({group['kind']}) moved {group['moved_um']:.2f} um from "
                         f"{group['grid'][0]:.2f} {group['grid'][1]:.2f} to {group['x']:.2f} {group['y']:.2f}, "
                         f"no free spot there")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    template = {master + VT: count for _, master, count in TEMPLATE}
    per_group = sum(template.values()) + 1
    plan = {
        "level": arguments.level,
        "margin_ps": arguments.margin_ps,
        "allowance_ps": allowance,
        "wire_r_kohm_per_um": resistance,
        "wire_c_ff_per_um": capacitance,
        "drive_kohm": round(drive_kohm, 4),
        "drive_arc": drive_arc,
        "length_um": round(length, 3),
        "reach_um": round(length / 2.0, 3),
        "pitch_um": round(pitch, 3),
        "grid_pitch_um": round(step, 3),
        "halo_um": arguments.halo_um,
        "clearance_um": CLEARANCE_UM,
        "grid": {"columns": columns, "rows": rows, "origin": [round(origin_x, 3), round(origin_y, 3)],
                 "on_keepouts": empty, "dropped": dropped},
        "template": template,
        "tie": TIE + VT,
        "grid_groups": grid_groups,
        "groups": groups,
    }
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    with open(out / "plan.tcl", "w") as tcl:
        tcl.write(f"set spare_tie {TIE + VT}\n")
        tcl.write("set spare_cells {\n")
        for suffix, master, count in TEMPLATE:
            for index in range(1, count + 1):
                tcl.write(f"    {{{suffix}_{index} {master + VT}}}\n")
        tcl.write("}\nset spare_groups {\n")
        for group in groups:
            tcl.write(f"    {{{group['name']} {group['x']:.3f} {group['y']:.3f}}}\n")
        tcl.write("}\n")

    lines = [
        f"Spare plan of {arguments.level}",
        "",
        f"SS setup margin (release 1.1 sign-off)  {arguments.margin_ps:8.2f} ps",
        f"allowance, half the margin              {allowance:8.2f} ps",
        f"signal wire r (setRC.tcl)               {resistance * 1000:8.2f} Ohm/um",
        f"signal wire c (setRC.tcl)               {capacitance:8.4f} fF/um",
        f"X1 drive                                {drive_kohm:8.3f} kOhm",
        f"  from the arc                          {drive_arc}, {DRIVE_LOADS_FF[0]:g} to "
        f"{DRIVE_LOADS_FF[1]:g} fF at {DRIVE_SLEW_PS:g} ps",
        f"wire length L, out and back             {length:8.2f} um",
        f"reach L/2                               {length / 2.0:8.2f} um",
        f"pitch L/sqrt(2)                         {pitch:8.2f} um",
        f"core                                    {x1 - x0:.2f} x {y1 - y0:.2f} um",
        f"grid pitch, core spanned                {step:8.2f} um",
        f"grid                                    {columns} x {rows} points, {empty} on keep-outs alone",
        f"grid points without room, dropped       {dropped:8d}",
        f"grid groups                             {grid_groups:8d}",
        f"extra groups                            {len(groups) - grid_groups:8d}",
        f"cells a group, tie included             {per_group:8d}",
        f"spare cells                             {per_group * len(groups):8d}",
        "",
    ]
    lines += [f"{group['name']}: {group['kind']} at {group['x']:.2f} {group['y']:.2f}"
              for group in groups[grid_groups:]]
    lines += [""] + (notes or ["every group stands at its point"]) + [""]
    (out / "plan.txt").write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
