#!/usr/bin/env python3
# =====================================================================
# check_flat_timing.py : flat timing reports held to zero slack
# =====================================================================
import argparse
import os
import re
import sys

CORNERS = ("ss", "ff", "tt")
CHECKS = ("setup", "hold")
JUDGED = ("registers", "into_slices", "out_of_slices")

# Path files beside each mode's table, flat_MODE_CORNER_KIND.rpt: the
# kind, its check, and the table column whose figure its worst path
# must give.
PATH_KINDS = (
    ("setup", "setup", "all"),
    ("hold", "hold", "all"),
    ("registers_setup", "setup", "registers"),
    ("registers_hold", "hold", "registers"),
    ("into_setup", "setup", "into_slices"),
    ("into_hold", "hold", "into_slices"),
    ("out_setup", "setup", "out_of_slices"),
    ("out_hold", "hold", "out_of_slices"),
)
PATH_TYPE = {"setup": "max", "hold": "min"}

# The table gives two decimals, the path files one.
TOLERANCE = 0.06

STARTPOINT = re.compile(r"^Startpoint: \S")
PATH_TYPE_LINE = re.compile(r"^Path Type: (\S+)$")
SLACK_LINE = re.compile(r"^\s+(-?[0-9]+(?:\.[0-9]+)?)\s+slack \((?:MET|VIOLATED)\)$")


def read_table(path):
    rows = {}
    problems = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["mode", "corner", "check", "all"] + list(JUDGED):
        return rows, [f"{path}: no table header"]
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            break
        if len(words) != 7:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        mode, corner, check = words[:3]
        try:
            values = [float(word) for word in words[3:]]
        except ValueError:
            problems.append(f"{path}:{number}: a slack is not a number in '{line}'")
            continue
        rows[(mode, corner, check)] = dict(zip(("all",) + JUDGED, values))
    return rows, problems


def read_paths(path, check):
    """Slacks of the paths of a full path report, in the order given,
    and the problems found: each path starts with its start point, has
    the path type of its check and ends with its slack."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    slacks = []
    problems = []
    starts = 0
    for number, line in enumerate(lines, start=1):
        if STARTPOINT.match(line):
            starts += 1
            continue
        match = PATH_TYPE_LINE.match(line)
        if match and match.group(1) != PATH_TYPE[check]:
            problems.append(f"{path}:{number}: path type {match.group(1)} in a {check} report")
            continue
        match = SLACK_LINE.match(line)
        if match:
            slacks.append(float(match.group(1)))
        elif "slack (" in line:
            problems.append(f"{path}:{number}: unparsed slack line '{line.strip()}'")
    if starts == 0:
        problems.append(f"{path}: holds no path")
    elif len(slacks) != starts:
        problems.append(f"{path}: {starts} start points but {len(slacks)} slacks")
    return slacks, problems


def check_path_files(folder, mode, rows):
    """Failures of the path files of a mode beside its table."""
    failures = []
    for corner in CORNERS:
        for kind, check, column in PATH_KINDS:
            path = os.path.join(folder, f"flat_{mode}_{corner}_{kind}.rpt")
            if not os.path.isfile(path):
                failures.append(f"{path}: missing")
                continue
            try:
                slacks, problems = read_paths(path, check)
            except OSError as error:
                failures.append(f"{path}: {error.strerror}")
                continue
            failures += problems
            if problems:
                continue
            row = rows.get((mode, corner, check))
            if row is not None and abs(min(slacks) - row[column]) > TOLERANCE:
                failures.append(f"{path}: worst path {min(slacks):+.1f} ps, table {column} {row[column]:+.2f} ps")
            print(f"  {mode:6s} {corner:3s} {kind:16s} {len(slacks):3d} paths, worst {min(slacks):+9.1f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="holds flat timing across the levels to zero slack")
    parser.add_argument("--report", action="append", required=True,
                        help="MODE:flat_timing.rpt, once a mode; the mode's path files lie beside it")
    arguments = parser.parse_args()

    failures = []
    for entry in arguments.report:
        mode, _, path = entry.partition(":")
        try:
            rows, problems = read_table(path)
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        failures += problems
        for corner in CORNERS:
            for check in CHECKS:
                row = rows.get((mode, corner, check))
                if row is None:
                    failures.append(f"{path}: no row for {mode} {corner} {check}")
                    continue
                for column in JUDGED:
                    if row[column] < 0:
                        failures.append(f"{mode} {corner} {check} {column}: {row[column]:+.2f} ps")
                print(f"  {mode:6s} {corner:3s} {check:6s}"
                      + "".join(f" {column} {row[column]:+9.2f}" for column in ("all",) + JUDGED))
        failures += check_path_files(os.path.dirname(path), mode, rows)
    for failure in failures:
        print(f"  fail: {failure}")
    print(f"check_flat_timing: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
