#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cal_probes.py : netlist probes for the calibration latency checker
# ----------------------------------------------------------------------------
"""Write the probe assignments of the calibration latency checker for the
top and lane netlists.

The SRAM side is read at the pins of each calibration SRAM model, which the
top netlist instantiates as u_cal<k>.u_macro. The fit side is read at the Q
or QN pin of every flop of the lane's fit input register, found by its
register name in the lane netlist. The script fails when a pin, a flop or a
bit of the row is missing, so that the checker never runs on a partial row.
"""

import argparse
import re
import sys

LANES = 8
SRAM_CELL = "fakeram7_64x256"
SRAM_PINS = {"sram_enable": "ce_in", "sram_write": "we_in", "sram_address": "addr_in",
             "sram_data": "rd_out"}
FIT_FIELDS = ("weight_a_q", "weight_b_q", "pedestal_q", "offset_q", "crystal_q",
              "input_valid_q")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
FIT_FLOP = re.compile(r"^\\u_fit\.(\w+)((?:\[\d+\])*)\$_\w+$")


def fail(message):
    sys.exit(f"{sys.argv[0]}: {message}")


def instances(path):
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        yield match.group(1), match.group(2), match.group(3)


# ============================================================================
# Top: calibration SRAMs and lanes
# ============================================================================
def top_probes(path):
    found = {}
    lanes = set()
    for cell, name, pins in instances(path):
        if cell == SRAM_CELL:
            found[name] = pins
        elif cell == "ctt_lane":
            lanes.add(name)

    lines = []
    for k in range(LANES):
        name = f"\\u_cal{k}.u_macro"
        if name not in found:
            fail(f"{path}: no {SRAM_CELL} named {name}")
        for signal, pin in SRAM_PINS.items():
            if f".{pin}(" not in found[name].replace(" ", ""):
                fail(f"{path}: {name} has no pin {pin}")
            lines.append(f"    assign {signal}[{k}] = {name} .{pin};")
        if f"u_lane{k}" not in lanes:
            fail(f"{path}: no ctt_lane named u_lane{k}")
    return lines


# ============================================================================
# Lane: fit input register
# ============================================================================
def fit_flops(path):
    flops = {}
    for cell, name, pins in instances(path):
        match = FIT_FLOP.match(name)
        if not match or match.group(1) not in FIT_FIELDS:
            continue
        compact = pins.replace(" ", "")
        if ".QN(" in compact:
            pin, invert = "QN", True
        elif ".Q(" in compact:
            pin, invert = "Q", False
        else:
            fail(f"{path}: {name} ({cell}) has neither Q nor QN")
        index = tuple(int(value) for value in re.findall(r"\[(\d+)\]", match.group(2)))
        flops[(match.group(1), index)] = (name, pin, invert)
    return flops


def row_bit(field, index, samples):
    if field == "weight_a_q":
        return 16 * index[0] + index[1]
    if field == "weight_b_q":
        return 16 * (samples + index[0]) + index[1]
    if field == "pedestal_q":
        return 32 * samples + index[0]
    return 32 * samples + 12 + index[0]


def lane_probes(path):
    flops = fit_flops(path)
    samples = 1 + max((index[0] for field, index in flops if field == "weight_a_q"), default=-1)
    if samples == 0:
        fail(f"{path}: no flop of u_fit.weight_a_q")
    cal_w = 32 * samples + 28
    widths = {"crystal_q": 5, "input_valid_q": 0}

    row = {}
    for (field, index), flop in flops.items():
        if field in ("crystal_q", "input_valid_q"):
            continue
        bit = row_bit(field, index, samples)
        if bit in row:
            fail(f"{path}: row bit {bit} from two flops")
        row[bit] = flop
    missing = sorted(set(range(cal_w)) - set(row))
    if missing:
        fail(f"{path}: {len(missing)} bits of the fit's input row have no flop, first {missing[0]}")
    for bit in range(widths["crystal_q"]):
        if ("crystal_q", (bit,)) not in flops:
            fail(f"{path}: no flop of u_fit.crystal_q[{bit}]")
    if ("input_valid_q", ()) not in flops:
        fail(f"{path}: no flop of u_fit.input_valid_q")

    def value(lane, flop):
        name, pin, invert = flop
        return f"{'~' if invert else ''}u_lane{lane}.{name} .{pin}"

    lines = []
    for k in range(LANES):
        lines.append(f"    assign fit_valid[{k}] = {value(k, flops[('input_valid_q', ())])};")
        for bit in range(widths["crystal_q"]):
            lines.append(f"    assign fit_crystal[{k}][{bit}] = "
                         f"{value(k, flops[('crystal_q', (bit,))])};")
        for bit in range(cal_w):
            lines.append(f"    assign fit_row[{k}][{bit}] = {value(k, row[bit])};")
    return samples, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--samples", type=int, required=True, help="SAMPLES of the RTL package")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = top_probes(args.top)
    samples, fit_lines = lane_probes(args.lane)
    if samples != args.samples:
        fail(f"{args.lane}: fit register holds {samples} samples, the package {args.samples}")
    with open(args.out, "w") as handle:
        handle.write(f"// Written by cal_probes.py from {args.top} and {args.lane}\n")
        handle.write("\n".join(lines + fit_lines) + "\n")
    print(f"{args.out}: {len(lines)} SRAM pins and {len(fit_lines)} fit flops of {LANES} lanes")


if __name__ == "__main__":
    sys.exit(main())
