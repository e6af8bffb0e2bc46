#!/usr/bin/env python3
"""Outcomes of the bench's l2stress case over seeds, on RTL and netlists.

Reads the logs that l2stress.mk writes, one a run, named
pPERIOD_sSEED.log in a folder for each subject (the RTL, or the final
netlists of a revision), and sorts each run into one of three classes:

  pass       the last line that is not a simulator statistic is
             BENCH PASS, and no line reads BENCH FAIL;
  no burst   one BENCH FAIL, the case's own check of its stimulus ("the
             L2 model gave no burst of returns to one requester; the case
             is built wrongly"), after a DR-8 line whose index assembler
             or cache run is below 4, as that check demands;
  other      anything else: another failure, no verdict, a crash, a
             missing log or a line that this script cannot read.

The check fails on any run of the class "other", on a subject with no
passing run at some period, and where a netlist's run differs from the
RTL's run at the same period and seed in any BENCH or CHECK line (the
netlists are proved equal to the RTL, so the case's figures must agree
line for line).
"""

import argparse
import os
import re
import sys

NO_BURST = ("BENCH FAIL the L2 model gave no burst of returns to one requester; "
            "the case is built wrongly")
DR8 = re.compile(r"^CHECK DR-8 (\d+)-bit stride (\d+), slice (\d): longest runs of back-to-back returns "
                 r"(\d+) to its stream fetcher, (\d+) to its index assembler, (\d+) to its cache$")
HEADER = re.compile(r"^BENCH test l2stress seed (\d+) clk_core period ([0-9.]+) ns$")


def read_run(path, period, seed):
    """Class, DR-8 figures, result lines and the reason for 'other'."""
    if not os.path.isfile(path):
        return "other", [], [], "no log"
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    results = [line for line in lines if line.startswith(("BENCH", "CHECK"))]
    header = [HEADER.match(line) for line in results if line.startswith("BENCH test")]
    if len(header) != 1 or header[0] is None:
        return "other", [], results, "no single header line of an l2stress run"
    if int(header[0].group(1)) != seed or abs(float(header[0].group(2)) - period) > 1e-6:
        return "other", [], results, "the header names another seed or period"
    figures = []
    for line in results:
        if line.startswith("CHECK DR-8"):
            match = DR8.match(line)
            if match is None:
                return "other", figures, results, "unread DR-8 line: " + line
            figures.append(tuple(int(value) for value in match.groups()[3:]))
    fails = [line for line in results if line.startswith("BENCH FAIL")]
    verdict = [line for line in lines if line and not line.startswith("- ")]
    last = verdict[-1] if verdict else ""
    if not fails and last == "BENCH PASS":
        if len(figures) != 4:
            return "other", figures, results, "a pass with %d DR-8 lines, not 4" % len(figures)
        return "pass", figures, results, ""
    if len(fails) == 1 and fails[0].startswith(NO_BURST + " (") and last == fails[0]:
        if not figures:
            return "other", figures, results, "the burst check failed without a DR-8 line"
        _, index_run, cache_run = figures[-1]
        if index_run >= 4 and cache_run >= 4:
            return "other", figures, results, "the burst check failed on runs of 4 or more"
        return "no burst", figures, results, ""
    if fails:
        return "other", figures, results, fails[0]
    return "other", figures, results, "no verdict; last line: " + last[:100]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--subject", nargs=3, action="append", required=True,
                        metavar=("LABEL", "FOLDER", "PERIODS"),
                        help="a subject, its log folder and its periods in ns, comma-separated")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--reference", required=True, help="the label of the RTL subject")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    problems = []
    runs = {}
    for label, folder, periods in args.subject:
        for period in [float(value) for value in periods.split(",")]:
            passes = 0
            for seed in args.seeds:
                path = os.path.join(folder, "p%g_s%d.log" % (period, seed))
                kind, figures, results, reason = read_run(path, period, seed)
                runs[(label, period, seed)] = (kind, results)
                text = " | ".join("%d %d %d" % figure for figure in figures)
                rows.append("%-12s %5g ns  seed %2d  %-9s %s%s" % (
                    label, period, seed, kind, text, ("  (" + reason + ")") if reason else ""))
                passes += kind == "pass"
                if kind == "other":
                    problems.append("%s at %g ns, seed %d: %s" % (label, period, seed, reason))
            if passes == 0:
                problems.append("%s at %g ns: no seed passes the case" % (label, period))
    for (label, period, seed), (kind, results) in sorted(runs.items()):
        if label == args.reference:
            continue
        reference = runs.get((args.reference, period, seed))
        if reference is None:
            problems.append("%s at %g ns, seed %d: no %s run to compare" % (label, period, seed, args.reference))
        elif reference[1] != results:
            problems.append("%s at %g ns, seed %d: its BENCH and CHECK lines differ from the %s run's" % (
                label, period, seed, args.reference))

    counts = {}
    for (label, period, _), (kind, _) in runs.items():
        counts.setdefault((label, period), {"pass": 0, "no burst": 0, "other": 0})[kind] += 1
    summary = ["%-12s %5g ns: %d pass, %d no burst, %d other, of %d seeds" % (
        label, period, value["pass"], value["no burst"], value["other"], len(args.seeds))
        for (label, period), value in sorted(counts.items())]
    lines = ["The bench's l2stress case over seeds (tests/l2stress/seeds.py)",
             "Columns: subject, period, seed, class, then for each DR-8 line the longest runs of",
             "back-to-back returns to the stream fetcher, the index assembler and the cache.",
             ""] + rows + [""] + summary + [""]
    lines += ["FAIL " + problem for problem in problems] or ["PASS no run fails but on the case's own burst check"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    print("\n".join(lines[-len(problems):] if problems else lines[-1:]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
