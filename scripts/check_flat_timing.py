#!/usr/bin/env python3
# =====================================================================
# check_flat_timing.py : flat timing reports held to zero slack
# =====================================================================
import argparse
import sys

CORNERS = ("ss", "ff", "tt")
CHECKS = ("setup", "hold")
JUDGED = ("registers", "into_slices", "out_of_slices")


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


def main():
    parser = argparse.ArgumentParser(description="holds flat timing across the levels to zero slack")
    parser.add_argument("--report", action="append", required=True, help="MODE:flat_timing.rpt, once a mode")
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
    for failure in failures:
        print(f"  fail: {failure}")
    print(f"check_flat_timing: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
