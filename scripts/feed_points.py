#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# feed_points.py : supply feed points of the top and the lane
# ----------------------------------------------------------------------------
"""Write the sign-off command's power.sources for both levels.

The top is fed by a bump array over its M9 straps. Bumps stand on a square
lattice BUMP_PITCH apart, centred on the die, and the two rails alternate
like a chessboard. A bump's pad is PAD um square, and it feeds the straps of
its rail under it at points spread over its height.

The lane is fed where the top's M7 straps cross its M6 supply pins, read
from one placed lane instance of the routed top.
"""

import argparse
import re
import sys

BUMP_PITCH = 40.0
PAD = 16.0
PAD_POINTS = 5
RAILS = ("VDD", "VSS")


# ============================================================================
# DEF reading
# ============================================================================
def read_def(path):
    with open(path) as handle:
        return handle.read()


def units(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"{sys.argv[0]}: no UNITS in the DEF")
    return int(match.group(1))


def die_area(text, scale):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"{sys.argv[0]}: no DIEAREA in the DEF")
    return [int(value) / scale for value in match.groups()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"{sys.argv[0]}: no {name} section in the DEF")
    return match.group(1)


def stripes(text, scale, layer):
    """Straight stripes of each rail on one layer, as (x1, y1, x2, y2, width)."""
    found = {rail: [] for rail in RAILS}
    for block in re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.M)[1:]:
        rail = block.split()[0]
        if rail not in found:
            continue
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found[rail].append(tuple(int(value) / scale for value in (x1, y1, x2, y2, width)))
    for rail in RAILS:
        if not found[rail]:
            sys.exit(f"{sys.argv[0]}: no {layer} stripes of {rail} in the DEF")
    return found


def component(text, scale, name):
    pattern = rf"^\s*- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    match = re.search(pattern, section(text, "COMPONENTS"), re.M)
    if not match:
        sys.exit(f"{sys.argv[0]}: no placed component {name} in the top's DEF")
    return int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3)


def supply_pins(text, scale, layer):
    """Supply pin rectangles of each rail, in the block's own coordinates."""
    found = {rail: [] for rail in RAILS}
    for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        match = re.match(r"(\S+) \+ NET (\S+)", block)
        if not match or match.group(2) not in found:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", block)
        if not place:
            sys.exit(f"{sys.argv[0]}: supply pin {match.group(1)} is not placed with orientation N")
        origin_x, origin_y = (int(value) for value in place.groups())
        pattern = rf"LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for x1, y1, x2, y2 in re.findall(pattern, block):
            found[match.group(2)].append(((int(x1) + origin_x) / scale, (int(y1) + origin_y) / scale,
                                          (int(x2) + origin_x) / scale, (int(y2) + origin_y) / scale))
    for rail in RAILS:
        if not found[rail]:
            sys.exit(f"{sys.argv[0]}: no {layer} pins of {rail} in the lane's DEF")
    return found


# ============================================================================
# Top: bump array on M9
# ============================================================================
def top_sources(text):
    scale = units(text)
    die = die_area(text, scale)
    straps = stripes(text, scale, "M9")
    for rail in RAILS:
        if any(x1 != x2 for x1, y1, x2, y2, width in straps[rail]):
            sys.exit(f"{sys.argv[0]}: the M9 straps of {rail} are not all vertical")

    # Bump sites on a square lattice near the die's centre, inside every
    # strap. The columns stand midway between a VDD and a VSS strap, so that
    # every pad overlaps as many straps of one rail as of the other.
    low = max(min(y1, y2) for rail in RAILS for x1, y1, x2, y2, width in straps[rail])
    high = min(max(y1, y2) for rail in RAILS for x1, y1, x2, y2, width in straps[rail])
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    power_x = min((x1 for x1, y1, x2, y2, width in straps["VDD"]), key=lambda x: abs(x - centre_x))
    ground_x = min((x1 for x1, y1, x2, y2, width in straps["VSS"]), key=lambda x: abs(x - power_x))
    centre_x = (power_x + ground_x) / 2 - BUMP_PITCH / 2
    sites = []
    for column in range(-20, 21):
        x = centre_x + (column + 0.5) * BUMP_PITCH
        if x - PAD / 2 < die[0] or x + PAD / 2 > die[2]:
            continue
        for row in range(-20, 21):
            y = centre_y + (row + 0.5) * BUMP_PITCH
            if y - PAD / 2 >= low and y + PAD / 2 <= high:
                sites.append((column, row, x, y))

    # The rails alternate like a chessboard. A bump feeds every strap of its
    # rail that its pad overlaps, at points spread over the pad's height.
    sources = {rail: [] for rail in RAILS}
    bumps = {rail: 0 for rail in RAILS}
    for column, row, x, y in sites:
        rail = RAILS[(column + row) % 2]
        under = sorted({x1 for x1, y1, x2, y2, width in straps[rail] if abs(x1 - x) < (PAD + width) / 2})
        if not under:
            sys.exit(f"{sys.argv[0]}: no {rail} strap under the bump at ({x:.1f}, {y:.1f})")
        bumps[rail] += 1
        for strap_x in under:
            for point in range(PAD_POINTS):
                offset = -PAD / 2 + point * PAD / (PAD_POINTS - 1)
                sources[rail].append(("M9", strap_x, round(y + offset, 3)))
    return sources, bumps


# ============================================================================
# Lane: crossings of the top's M7 straps with the lane's M6 pins
# ============================================================================
def lane_sources(top_text, lane_text, instance):
    top_scale = units(top_text)
    lane_scale = units(lane_text)
    origin_x, origin_y, orient = component(top_text, top_scale, instance)
    if orient != "N":
        sys.exit(f"{sys.argv[0]}: take the feed points from a lane placed with orientation N")
    straps = stripes(top_text, top_scale, "M7")
    pins = supply_pins(lane_text, lane_scale, "M6")
    sources = {rail: [] for rail in RAILS}
    for rail in RAILS:
        for x1, y1, x2, y2, width in straps[rail]:
            if x1 != x2:
                continue
            x = round(x1 - origin_x, 3)
            for left, bottom, right, top in pins[rail]:
                y = round((bottom + top) / 2, 3)
                inside_x = left <= x <= right
                inside_y = min(y1, y2) - origin_y <= y <= max(y1, y2) - origin_y
                if inside_x and inside_y:
                    sources[rail].append(("M6", x, y))
        if not sources[rail]:
            sys.exit(f"{sys.argv[0]}: no M7 strap of {rail} crosses {instance}")
    return sources


# ============================================================================
# Output
# ============================================================================
def write_sources(path, title, note, sources):
    with open(path, "w") as handle:
        handle.write("# " + "-" * 76 + "\n")
        handle.write(f"# {path.split('/')[-1]} : {title}\n")
        handle.write("# " + "-" * 76 + "\n")
        handle.write("# Generated by scripts/feed_points.py from the routed layouts. Do not edit.\n")
        for line in note:
            handle.write(f"# {line}\n")
        handle.write("[power]\n")
        for rail in RAILS:
            points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sources[rail])
            handle.write(f"sources.{rail} = [{points}]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-instance", default="u_lane0")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--lane-out", required=True)
    args = parser.parse_args()

    top_text = read_def(args.top_def)
    lane_text = read_def(args.lane_def)

    sources, bumps = top_sources(top_text)
    write_sources(args.top_out, "bump feed points of the top",
                  [f"{bumps['VDD']} VDD and {bumps['VSS']} VSS bumps at a {BUMP_PITCH:g} um pitch, "
                   f"{PAD_POINTS} points over {PAD:g} um of strap each"], sources)
    lane = lane_sources(top_text, lane_text, args.lane_instance)
    write_sources(args.lane_out, "feed points of the lane",
                  [f"Crossings of the top's M7 straps with the M6 pins of {args.lane_instance}: "
                   f"{len(lane['VDD'])} VDD, {len(lane['VSS'])} VSS"], lane)
    print(f"top: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps; "
          f"lane: {len(lane['VDD'])} VDD and {len(lane['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
