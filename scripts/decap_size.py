#!/usr/bin/env python3
# =====================================================================
# decap_size.py : decoupling capacitance targets from sign-off power
# =====================================================================
"""Size each level's decoupling capacitance from its switching charge.

Inputs are a sign-off run's results for each level: report.json
('figures': power_mw, clock_power_mw, sequential_power_mw,
combinational_power_mw, period_clk_core_ns) and power/instances.tsv
(power of every instance, which splits the standard cells' dynamic
power from their leakage and from the memories' power).

For each level:

  P_dyn   dynamic power of the standard cells (internal + switching)
  Q       charge drawn per clock cycle, P_dyn / (V * f)
  C_sw    switched capacitance per cycle, Q / V

The targets are sized for release 1.1, whose aim is AIM_SHARE (0.6)
of release 1.0's power; the standard cells' dynamic power is taken to
fall by the same share. The rule: the explicit decap holds the droop to
DROOP_SHARE (5%) of the supply while it gives up CHARGE_SHARE (5%) of
one cycle's charge, the part drawn at the clock edge faster than the
grid refills:

  C_target = CHARGE_SHARE * Q_1.1 / (DROOP_SHARE * V)

which, with both shares at 5%, equals the switched capacitance C_sw of
a cycle at the 1.1 aim. The area that the target takes is given for
DECAPx10, the densest cell. The memories' own charge is left out: it
enters through their own supply pins, and the kit's memories are
abstract views without a current profile.

A missing file or figure, or instance sums that do not match the
report's figures within 1%, fail the run (exit 1).
"""

import argparse
import csv
import json
import sys
from pathlib import Path

MEMORY_PREFIXES = ("fakeram", "fakeregfile", "vsr_slice")
# DECAPx10_ASAP7_75t_L, typical corner: 5.420 fF in 1.188 x 0.27 um
# (the table in flow/decap.tcl; tests/decap/measure_decap.py measures it).
DECAP10_FF = 5.420
DECAP10_UM2 = 1.188 * 0.27


def fail(message):
    print(f"decap_size: FAIL, {message}")
    sys.exit(1)


def level_figures(folder):
    report = Path(folder) / "report.json"
    table = Path(folder) / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            fail(f"no {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "period_clk_core_ns")
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{report} has no {', '.join(missing)}")

    sums = {"cell_dynamic": 0.0, "cell_leakage": 0.0, "cell_total": 0.0, "memory_total": 0.0}
    with table.open() as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table} has an unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{table} line {line} is not parsed: {row}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{table} line {line} is not parsed: {row}")
            if row[1].startswith(MEMORY_PREFIXES):
                sums["memory_total"] += total
            else:
                sums["cell_dynamic"] += internal + switching
                sums["cell_leakage"] += leakage
                sums["cell_total"] += total
    groups = (figures["clock_power_mw"] + figures["sequential_power_mw"]
              + figures["combinational_power_mw"])
    cell_total_mw = sums["cell_total"] * 1e3
    if abs(cell_total_mw - groups) > 0.01 * groups:
        fail(f"{folder}: the standard cells' power in instances.tsv ({cell_total_mw:.3f} mW) "
             f"differs from clock + sequential + combinational ({groups:.3f} mW)")
    return figures, {key: value * 1e3 for key, value in sums.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", default="build/signoff_slice", help="slice sign-off folder")
    parser.add_argument("--top", default="build/signoff_top", help="top sign-off folder")
    parser.add_argument("--supply", type=float, default=0.70,
                        help="supply at the power corner, V (typical libraries: 0.7 V)")
    parser.add_argument("--aim-share", type=float, default=0.60,
                        help="release 1.1 power as a share of release 1.0")
    parser.add_argument("--charge-share", type=float, default=0.05)
    parser.add_argument("--droop-share", type=float, default=0.05)
    arguments = parser.parse_args()

    volts = arguments.supply
    print(f"supply {volts:.2f} V, aim share {arguments.aim_share:.2f}, "
          f"charge share {arguments.charge_share:.2f}, droop {arguments.droop_share:.2f} of the supply")
    print(f"{'level':<6} {'P mW':>8} {'cells mW':>9} {'Pdyn mW':>8} {'macros mW':>10} {'f MHz':>6} "
          f"{'Q pC':>7} {'Q1.1 pC':>8} {'Csw1.1 pF':>9} {'target pF':>9} {'x10 um2':>8}")
    for level, folder in (("slice", arguments.slice), ("top", arguments.top)):
        figures, sums = level_figures(folder)
        hertz = 1e9 / figures["period_clk_core_ns"]
        dynamic_w = sums["cell_dynamic"] * 1e-3
        charge = dynamic_w / (volts * hertz)
        charge_aim = charge * arguments.aim_share
        switched = charge_aim / volts
        target = arguments.charge_share * charge_aim / (arguments.droop_share * volts)
        area = target * 1e15 / DECAP10_FF * DECAP10_UM2
        print(f"{level:<6} {figures['power_mw']:8.2f} {sums['cell_total']:9.3f} {sums['cell_dynamic']:8.3f} "
              f"{sums['memory_total']:10.3f} {hertz / 1e6:6.0f} {charge * 1e12:7.2f} {charge_aim * 1e12:8.2f} "
              f"{switched * 1e12:9.2f} {target * 1e12:9.2f} {area:8.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
