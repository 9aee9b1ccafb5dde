#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_table.py : the configurations that make signoff runs, and their verdicts
# ----------------------------------------------------------------------------
# make signoff runs the sign-off command on every configuration whose figures
# runs/signoff.csv records. Before the run, 'plan' fails when a recorded
# configuration has no run in the list, or a listed one has no configuration
# file. After the run, 'verdicts' prints the verdict line of each run from its
# report and fails unless each run ended as the list expects: SIGNOFF PASS,
# or SIGNOFF PARTIAL for a run of some checks only (marked ':partial').
# It reads the verdicts that the sign-off command wrote and judges nothing else.
import argparse
import csv
import json
import sys
from pathlib import Path

EXPECTED = {"": "PASS", "partial": "PARTIAL"}


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).name}: {message}")


def parse_runs(entries):
    """NAME=FOLDER[:partial] entries, in the order given."""
    runs = []
    for entry in entries:
        name, sep, rest = entry.partition("=")
        folder, _, kind = rest.partition(":")
        if not sep or not name or not folder or kind not in EXPECTED:
            fail(f"can't read '{entry}': expected NAME=FOLDER or NAME=FOLDER:partial")
        if name in [run[0] for run in runs]:
            fail(f"{name} is listed twice")
        runs.append((name, Path(folder), EXPECTED[kind]))
    if not runs:
        fail("no run listed")
    return runs


def recorded_names(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not rows or rows[0][:3] != ["name", "figure", "value"]:
        fail(f"{path}: the first line is not 'name,figure,value'")
    names = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not row[0]:
            fail(f"{path}, line {number}: can't read {row}")
        if row[0] not in names:
            names.append(row[0])
    if not names:
        fail(f"{path} records no configuration")
    return names


def plan(args):
    runs = parse_runs(args.runs)
    listed = {name for name, _, _ in runs}
    problems = [f"{name} has figures in {args.csv} and no sign-off run in the list"
                for name in recorded_names(args.csv) if name not in listed]
    problems += [f"{name} has no configuration {args.configs}/{name}.toml"
                 for name, _, _ in runs if not (Path(args.configs) / f"{name}.toml").is_file()]
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        fail(f"{len(problems)} problem(s) in the list of sign-off runs")
    print(f"PASS every configuration in {args.csv} has a sign-off run: "
          + ", ".join(name for name, _, _ in runs))


def verdicts(args):
    runs = parse_runs(args.runs)
    width = max(len(name) for name, _, _ in runs)
    bad = 0
    for name, folder, expected in runs:
        report = folder / "report.json"
        try:
            data = json.loads(report.read_text())
            verdict = data["verdict"]
            if data.get("name") != name:
                raise ValueError(f"the report is of '{data.get('name')}'")
        except (OSError, ValueError, KeyError, TypeError) as error:
            verdict, note = "none", f"no verdict read from {report}: {error}"
        else:
            note = f"{folder}"
        good = verdict == expected
        bad += not good
        print(f"{'ok  ' if good else 'MISS'}  {name:<{width}}  SIGNOFF {verdict:<8} "
              f"(expected {expected})  {note}")
    if bad:
        fail(f"{bad} of {len(runs)} sign-off runs did not end as expected")
    print(f"all {len(runs)} sign-off runs ended as expected")


def main():
    parser = argparse.ArgumentParser(
        description="The configurations that make signoff runs, and the verdicts of their runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan", help="every recorded configuration has a run in the list")
    first.add_argument("--csv", default="runs/signoff.csv")
    first.add_argument("--configs", default="signoff")
    first.add_argument("runs", nargs="*", metavar="NAME=FOLDER[:partial]")
    second = commands.add_parser("verdicts", help="the verdict of each run, from its report")
    second.add_argument("runs", nargs="*", metavar="NAME=FOLDER[:partial]")
    args = parser.parse_args()
    plan(args) if args.command == "plan" else verdicts(args)


if __name__ == "__main__":
    main()
