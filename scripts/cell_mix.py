#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_mix.py : SLVT share and lane utilization from a DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys
import time

# Vt flavour by the kit's cell name suffix
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP"}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                    sites[site] = (0.0, 0.0)
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = None if words[1] == name else name
                    site = None if words[1] == site else site
                elif words[0] == "CLASS" and name is not None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and (name is not None or site is not None):
                    size = (float(words[1]), float(words[3]))
                    if name is not None:
                        masters[name]["width"], masters[name]["height"] = size
                    else:
                        sites[site] = size
    return masters, sites


def read_def(path, masters, sites):
    design = {"dbu": None, "rows_area": 0.0, "components": {}, "missing": set()}
    in_components = False
    statement = ""
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) / design["dbu"]
                site_height = sites.get(words[2], (0.0, 0.0))[1]
                if site_height == 0.0:
                    design["missing"].add("site " + words[2])
                design["rows_area"] += count_x * count_y * step_x * site_height
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += line
                if ";" in line:
                    words = statement.split()
                    statement = ""
                    if len(words) >= 3 and words[0] == "-":
                        master = words[2]
                        design["components"][master] = design["components"].get(master, 0) + 1
                        if master not in masters:
                            design["missing"].add(master)
    return design


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return FLAVOURS.get(match.group(1), "other") if match else "other"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--block", action="append", default=[],
                    help="NAME=DEF of a hardened block, counted once per instance")
parser.add_argument("--utilization", action="store_true",
                    help="judge the layout's utilization as a lane's")
arguments = parser.parse_args()

started = time.time()
failures = 0


def result(ok, name, detail):
    global failures
    failures += 0 if ok else 1
    print(f"{'PASS' if ok else 'FAIL'} {name:<26} {detail}")


def limit(name, default):
    import os
    return float(os.environ.get(name) or default)


# ============================================================================
# Inputs
# ============================================================================
try:
    masters, sites = read_lefs(arguments.lef)
    design = read_def(arguments.layout, masters, sites)
    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        blocks[name] = read_def(path, masters, sites)
except (OSError, ValueError, IndexError) as error:
    result(False, "inputs", str(error))
    sys.exit(1)

for name, layout in [("layout", design)] + list(blocks.items()):
    if layout["missing"] or not layout["components"]:
        result(False, f"inputs {name}", f"{len(layout['components'])} masters placed, "
               f"not in the LEFs: {sorted(layout['missing'])[:5]}")

# ============================================================================
# Cells by flavour
# ============================================================================
# Fill, decap and tap cells are left out: they carry no logic, and their
# number follows the free area, not the design.
counts = {}
instances = 0


def add_cells(layout, multiple):
    global instances
    for master, count in layout["components"].items():
        if master in blocks:
            add_cells(blocks[master], multiple * count)
            continue
        kind = masters.get(master, {}).get("class", "")
        if kind in PHYSICAL_ONLY or kind.startswith("BLOCK") or kind.startswith("PAD"):
            continue
        counts[flavour(master)] = counts.get(flavour(master), 0) + multiple * count
        instances += multiple * count


add_cells(design, 1)
for name, count in sorted(counts.items()):
    print(f"     {name:<6} {count:8d} cells  {100.0 * count / max(instances, 1):6.2f}%")

slvt = 100.0 * counts.get("SLVT", 0) / instances if instances else 100.0
slvt_limit = limit("SLVT_LIMIT_PCT", 28.0)
result(instances > 0 and slvt <= slvt_limit, "SLVT share",
       f"{slvt:.2f}% of {instances} cells, limit {slvt_limit:.0f}%")

# ============================================================================
# Utilization
# ============================================================================
# Standard-cell area, fill, decap and taps aside, over the row area outside
# macros. The floorplan sizes the lane's core at 58% of its cell area, and
# the tree and repairs add to that, so a placed or routed lane is held to
# the floorplan check's window around the target.
if arguments.utilization:
    cell_area = 0.0
    macro_area = 0.0
    for master, count in design["components"].items():
        view = masters.get(master)
        if view is None:
            continue
        area = view["width"] * view["height"] * count
        if view["class"].startswith("BLOCK"):
            macro_area += area
        elif view["class"] not in PHYSICAL_ONLY:
            cell_area += area
    free_area = design["rows_area"] - macro_area
    low = limit("UTILIZATION_MIN_PCT", 55.0)
    high = limit("UTILIZATION_MAX_PCT", 65.0)
    if free_area <= 0:
        result(False, "utilization", "no rows in the layout")
    else:
        utilization = 100.0 * cell_area / free_area
        result(low <= utilization <= high, "utilization",
               f"{utilization:.1f}% ({cell_area:.1f} of {free_area:.1f} um2), "
               f"target 58%, window {low:.0f} to {high:.0f}%")

print(f"Run time {time.time() - started:.0f} s")
sys.exit(1 if failures else 0)
