#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py : writes mutated RTL copies for the proofs
# ----------------------------------------------------------------------------
"""Copy the RTL of one design unit to OUT/gold and OUT/gate, and apply one
mutant's changes to the gate copy.

Each change names the exact original text, which must occur once in its
file, so that an edit of the RTL stops the proof instead of mutating another
place.
"""

import argparse
import re
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# ============================================================================
# Changes
# ============================================================================
CALFEED_LANE = (
    "rtl/top_calfeed.sv",
    "        if (cal_req) begin\n"
    "            pending_write   <= cal_write;\n"
    "            pending_lane    <= cal_lane;\n"
    "            pending_crystal <= cal_crystal;\n"
    "            pending_word    <= cal_word;\n"
    "        end\n",
    "        if (cal_req) begin\n"
    "            pending_write   <= cal_write;\n"
    "            pending_crystal <= cal_crystal;\n"
    "            pending_word    <= cal_word;\n"
    "        end\n"
    "        if (!cal_req) begin\n"
    "            pending_lane    <= cal_lane;\n"
    "        end\n",
)

CALFEED_LANE_ZERO = (
    "rtl/top_calfeed.sv",
    "            pending_lane    <= cal_lane;\n",
    "            pending_lane    <= 3'd0;\n",
)

RX_HUNT_POSITION = (
    "rtl/lane_rx.sv",
    "            if (state_next == HUNT) begin\n"
    "                position_next = 4'd0;\n",
    "            if (1'b0) begin\n"
    "                position_next = 4'd0;\n",
)

UNPACK_PHASE_RESET = (
    "rtl/lane_unpack.sv",
    "        if (!rst_n) begin\n"
    "            phase_q <= 5'd0;\n",
    "        if (!rst_n) begin\n"
    "            phase_q <= 5'd2;\n",
)

UNPACK_STARTED_RESET = (
    "rtl/lane_unpack.sv",
    "            started_q <= 1'b0;\n",
    "            started_q <= 1'b1;\n",
)

FIT_WINDOW_IGNORED = (
    "rtl/lane_fit.sv",
    "        if (window_bad) begin\n",
    "        if (1'b0) begin\n",
)

# Survivors of the mutants check (top numbers 90, 101 and 109), and controls
# that a proof must fail: the lane register cleared, the extra history
# shift of mutant 109 made visible by a start flag that leaves reset set,
# and a fit that passes the results of an invalid window. The unchanged
# copy serves the proofs of one design.
MUTANTS = {
    "original": [],
    "calfeed_lane": [CALFEED_LANE],
    "calfeed_lane_zero": [CALFEED_LANE_ZERO],
    "rx_hunt_position": [RX_HUNT_POSITION],
    "unpack_phase_reset": [UNPACK_PHASE_RESET],
    "unpack_phase_started": [UNPACK_PHASE_RESET, UNPACK_STARTED_RESET],
    "fit_window_ignored": [FIT_WINDOW_IGNORED],
}

# ============================================================================
# Copy and patch
# ============================================================================
def write_copies(name, files, out):
    for side in ("gold", "gate"):
        folder = out / side
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for source in files:
            shutil.copy(ROOT / source, folder / pathlib.Path(source).name)

    for source, old, new in MUTANTS[name]:
        if source not in files:
            sys.exit(f"mutants.py: {name} changes {source}, which is not listed")
        target = out / "gate" / pathlib.Path(source).name
        text = target.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutants.py: {name}: original text found {count} times in {source}")
        target.write_text(text.replace(old, new))


def rename_modules(name, out):
    for source in sorted({source for source, _, _ in MUTANTS[name]}):
        target = out / "gate" / pathlib.Path(source).name
        text, count = re.subn(r"^module (\w+)", r"module \1_gate", target.read_text(), flags=re.M)
        if count != 1:
            sys.exit(f"mutants.py: {source} declares {count} modules, one expected")
        target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("files", nargs="+", help="RTL files, relative to the project")
    parser.add_argument("--rename", action="store_true",
                        help="suffix the mutated modules with _gate, for a proof that reads both")
    args = parser.parse_args()
    write_copies(args.mutant, args.files, args.out)
    if args.rename:
        rename_modules(args.mutant, args.out)


if __name__ == "__main__":
    main()
