#!/usr/bin/env python3
# =====================================================================
# run_tests.py : each own check against its good and bad inputs
# =====================================================================
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES_DIR = os.path.join(ROOT, "tests", "cases", "scripts")
VIEWS = os.path.join(CASES_DIR, "views.lef")

# check, arguments, exit status wanted, and for some cases the texts
# that the output must hold, so that a case fails for its own reason
CASES = [
    ("check_vt_share", ["--netlist", "vt_share_good.v"], 0),
    ("check_vt_share", ["--netlist", "vt_share_bad.v"], 1),
    ("check_utilization", ["--def", "utilization_good.def", "--lef", VIEWS], 0),
    ("check_utilization", ["--def", "utilization_bad.def", "--lef", VIEWS], 1),
    ("check_channels", ["--def", "channels_good.def", "--lef", VIEWS], 0),
    ("check_channels", ["--def", "channels_bad.def", "--lef", VIEWS], 1),
    ("check_floorplan", ["--def", "floorplan_good.def", "--lef", VIEWS], 0),
    ("check_floorplan", ["--def", "floorplan_bad.def", "--lef", VIEWS], 1),
    # A mode's path files lie beside its table. The bad table has none
    # beside it either, so its case must also name the negative slack.
    # Two hold buffers (and a flop and a buffer of other names) against a
    # limit of two pass; a third fails.
    ("check_hold_cells", ["--def", "hold_cells_good.def", "--max", "2"], 0,
     ["check_hold_cells: PASS, layout: 2 hold buffers of 4 components"]),
    ("check_hold_cells", ["--def", "hold_cells_bad.def", "--max", "2"], 1,
     ["check_hold_cells: FAIL, layout: 3 hold buffers of 5 components"]),
    ("check_flat_timing", ["--report", "func:flat_timing_good/flat_timing_good.rpt"], 0),
    ("check_flat_timing", ["--report", "shift:flat_timing_bad.rpt"], 1,
     ["fail: shift ss setup into_slices: -106.22 ps"]),
    # Beside a good table: one path file empty, one of another layout,
    # whose worst path is not the table's figure, the rest missing.
    ("check_flat_timing", ["--report", "func:flat_paths_bad/flat_paths_bad.rpt"], 1,
     ["flat_func_ss_hold.rpt: holds no path",
      "flat_func_ff_into_hold.rpt: worst path +20.5 ps, table into_slices +18.29 ps",
      "flat_func_tt_out_setup.rpt: missing"]),
]


def case_word(word):
    """A case file's name becomes its path in the cases folder."""
    mode, colon, name = word.rpartition(":")
    if name.endswith((".v", ".def", ".rpt")):
        return mode + colon + os.path.join(CASES_DIR, name)
    return word


def main():
    parser = argparse.ArgumentParser(description="runs the own checks on their test inputs")
    parser.add_argument("--out", default="build/scripts/tests", help="folder for each case's output")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    mismatches = 0
    for check, words, wanted, *texts in CASES:
        words = [case_word(word) for word in words]
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", check + ".py")] + words,
                                cwd=ROOT, capture_output=True, text=True)
        case = os.path.splitext(os.path.basename(words[1]))[0]
        with open(os.path.join(arguments.out, case + ".txt"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()[-200:]
        expected = "pass" if wanted == 0 else "fail"
        absent = [text for text in (texts[0] if texts else []) if text not in result.stdout]
        status = "ok" if result.returncode == wanted and not absent else "WRONG"
        if absent:
            verdict += " | output lacks: " + "; ".join(absent)
        mismatches += status != "ok"
        print(f"{status:5s} {check:18s} {case:20s} should {expected:4s} | {verdict}")
    print(f"{len(CASES) - mismatches} passed, {mismatches} failed")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
