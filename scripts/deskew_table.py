#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# deskew_table.py : deskew campaign table from the run logs
# ----------------------------------------------------------------------------
"""Tabulate the deskew campaign and fail on any run that is missing or bad.

Each run of the top testbench with +test=deskew leaves one log named
seed<N>_<point>.log. A run counts as passed when its log holds a BENCH PASS
line and no BENCH FAIL line, the simulator exited 0, its DESKEW line names
the expected seed and release point, the link offsets reach both 0 and the
largest offset, the release delay lies in the legal range and every
candidate slot came at the expected latency.
"""

import argparse
import csv
import os
import re
import sys

LANES = 8

DESKEW_LINE = re.compile(
    r"^DESKEW seed (\d+) offsets((?: \d+){%d}) release (\S+) delay (-?\d+) "
    r"legal (-?\d+) (-?\d+) latency (-?\d+) (-?\d+)$" % LANES)
EXIT_LINE = re.compile(r"^EXIT (\d+)$")


# ============================================================================
# One run
# ============================================================================
def read_run(path, seed, point, largest_offset, latency):
    row = {"seed": seed, "point": point, "offsets": "", "delay": "", "legal": "",
           "latency": "", "result": "missing", "reason": "no log"}
    if not os.path.exists(path):
        return row

    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    found = None
    passed = failed = False
    exit_code = None
    first_failure = ""
    for line in lines:
        match = DESKEW_LINE.match(line)
        if match:
            found = match
        if line.startswith("BENCH PASS"):
            passed = True
        if line.startswith("BENCH FAIL") and not failed:
            failed = True
            first_failure = line
        match = EXIT_LINE.match(line)
        if match:
            exit_code = int(match.group(1))

    problems = []
    if failed:
        problems.append(first_failure)
    if not passed:
        problems.append("no BENCH PASS")
    if exit_code is None:
        problems.append("no exit status")
    elif exit_code != 0:
        problems.append(f"simulator exit {exit_code}")

    if found is None:
        problems.append("no DESKEW line")
    else:
        offsets = [int(value) for value in found.group(2).split()]
        delay = int(found.group(4))
        low, high = int(found.group(5)), int(found.group(6))
        first, last = int(found.group(7)), int(found.group(8))
        row["offsets"] = " ".join(str(value) for value in offsets)
        row["delay"] = str(delay)
        row["legal"] = f"{low} to {high}"
        row["latency"] = str(first) if first == last else f"{first} to {last}"

        if int(found.group(1)) != seed:
            problems.append(f"log of seed {found.group(1)}")
        if found.group(3) != point:
            problems.append(f"release point {found.group(3)}")
        if min(offsets) != 0 or max(offsets) != largest_offset:
            problems.append(f"offsets span {min(offsets)} to {max(offsets)} words")
        if not low <= delay <= high:
            problems.append(f"delay {delay} outside {low} to {high}")
        expected_delay = {"low": low, "high": high, "mid": (low + high) // 2}.get(point)
        if expected_delay is not None and delay != expected_delay:
            problems.append(f"delay {delay}, the {point} point is {expected_delay}")
        if first != latency or last != latency:
            problems.append(f"latency {row['latency']}, expected {latency}")

    row["result"] = "FAIL" if problems else "PASS"
    row["reason"] = "; ".join(problems)
    return row


# ============================================================================
# Table
# ============================================================================
def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["seed"] + [f"offset{k}" for k in range(LANES)]
                        + ["release", "delay", "legal_low", "legal_high", "latency",
                           "result", "reason"])
        for row in rows:
            offsets = row["offsets"].split() or [""] * LANES
            legal = row["legal"].split(" to ") if row["legal"] else ["", ""]
            writer.writerow([row["seed"]] + offsets
                            + [row["point"], row["delay"], legal[0], legal[1],
                               row["latency"], row["result"], row["reason"]])


def write_rst(path, rows, summary):
    headings = ["Seed", "Offsets of lanes 0 to 7 (words)", "Release", "D", "Legal D",
                "Latency", "Result"]
    cells = [[str(row["seed"]), row["offsets"], row["point"], row["delay"], row["legal"],
              row["latency"], row["result"]] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(headings, *cells)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    with open(path, "w") as handle:
        handle.write("Deskew campaign\n===============\n\n")
        handle.write(summary + "\n\n")
        handle.write("D is the release delay in core cycles and the latency is counted in "
                     "core cycles from the release to the first cycle of the candidate "
                     "slot.\n\n")
        handle.write(rule + "\n" + line(headings) + "\n" + rule + "\n")
        for values in cells:
            handle.write(line(values) + "\n")
        handle.write(rule + "\n")
        failures = [row for row in rows if row["result"] != "PASS"]
        if failures:
            handle.write("\nThe runs below did not pass.\n\n")
            for row in failures:
                handle.write(f"- seed {row['seed']} {row['point']}: {row['reason']}\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", required=True, help="folder of seed<N>_<point>.log")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--points", nargs="+", default=["low", "mid", "high"])
    parser.add_argument("--largest-offset", type=int, default=24)
    parser.add_argument("--latency", type=int, default=132)
    parser.add_argument("--out", required=True, help="table path without extension")
    args = parser.parse_args()

    rows = []
    for seed in args.seeds:
        for point in args.points:
            path = os.path.join(args.logs, f"seed{seed}_{point}.log")
            rows.append(read_run(path, seed, point, args.largest_offset, args.latency))

    passed = sum(row["result"] == "PASS" for row in rows)
    missing = sum(row["result"] == "missing" for row in rows)
    latencies = sorted({row["latency"] for row in rows if row["latency"]})
    summary = (f"{len(rows)} runs of {len(args.seeds)} seeds at {len(args.points)} release "
               f"points: {passed} passed, {len(rows) - passed - missing} failed, "
               f"{missing} missing. Latency seen: {', '.join(latencies) or 'none'}.")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_csv(args.out + ".csv", rows)
    write_rst(args.out + ".rst", rows, summary)
    print(summary)
    for row in rows:
        if row["result"] != "PASS":
            print(f"seed {row['seed']} {row['point']}: {row['result']}, {row['reason']}")
    return 0 if passed == len(rows) and rows else 1


if __name__ == "__main__":
    sys.exit(main())
