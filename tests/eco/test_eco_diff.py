#!/usr/bin/env python3
# =====================================================================
# test_eco_diff.py : the ECO change list's proofs on small netlists
# =====================================================================
"""Runs flow/eco/eco_diff.py on netlists that this script writes into
its output folder, each a bank of flops whose next states are ANDs of
40 flop outputs, in three cases:

* same: the ECO netlist equals the base; no register changes.
* rare: one register's next state in the ECO differs from the base's
  in one state of 2**40, which random patterns do not reach; the SAT
  comparison must find it, and the change must be proved.
"""
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY = [os.path.join(LIB, name) for name in (
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")]
LEAVES = 40


def netlist(rare):
    """A module of LEAVES + 2 flops: t0 takes the AND of every leaf's
    value, t1 the AND of every leaf's inverse; with RARE, t0's input is
    also inverted where the first half of the leaves is 0 and the
    second half 1, which none of the pattern blocks reaches."""
    lines = ["module bank (clk, d, y);", "  input clk;", "  input [%d:0] d;" % (LEAVES - 1), "  output y;"]
    gates = []
    count = [0]

    def gate(cell, pins):
        name = "g%d" % count[0]
        count[0] += 1
        out = "n_" + name
        lines.append("  wire %s;" % out)
        connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins)
        gates.append("  %s_ASAP7_75t_L %s (%s, .Y(%s));" % (cell, name, connections, out))
        return out

    def conjunction(nets):
        while len(nets) > 1:
            group, nets = nets[:4], nets[4:]
            cell = {2: "AND2x2", 3: "AND3x1", 4: "AND4x1"}[len(group)]
            nets.append(gate(cell, list(zip("ABCD", group))))
        return nets[0]

    for index in range(LEAVES):
        lines.append("  wire q%d;" % index)
        gates.append("  DFFHQNx1_ASAP7_75t_L \\leaf[%d]$_DFF_P_  (.CLK(clk), .D(d[%d]), .QN(q%d));"
                     % (index, index, index))
    values = [gate("INVx1", [("A", "q%d" % i)]) for i in range(LEAVES)]
    inverses = ["q%d" % i for i in range(LEAVES)]
    first = conjunction(list(values))
    second = conjunction(list(inverses))
    if rare:
        half = LEAVES // 2
        pattern = conjunction(inverses[:half] + values[half:])
        first = gate("XOR2xp5", [("A", first), ("B", pattern)])
    for name, net in (("t0", first), ("t1", second)):
        lines.append("  wire %s_qn;" % name)
        gates.append("  DFFHQNx1_ASAP7_75t_L \\%s$_DFF_P_  (.CLK(clk), .D(%s), .QN(%s_qn));" % (name, net, name))
    gates.append("  AND2x2_ASAP7_75t_L out (.A(t0_qn), .B(t1_qn), .Y(y));")
    return "\n".join(lines + gates + ["endmodule", ""])


def run(out, case, base, eco, extra, wanted, expect):
    os.makedirs(out, exist_ok=True)
    for name, text in (("base.v", base), ("eco.v", eco)):
        with open(os.path.join(out, case + "_" + name), "w") as handle:
            handle.write(text)
    command = [sys.executable, os.path.join(ROOT, "flow", "eco", "eco_diff.py"),
               "--base", os.path.join(out, case + "_base.v"), "--eco", os.path.join(out, case + "_eco.v"),
               "--liberty"] + LIBERTY + ["--out", os.path.join(out, case + "_change.tcl"),
                                         "--report", os.path.join(out, case + "_change.rpt")] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, case + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    text = result.stdout + result.stderr
    ok = result.returncode == wanted and all(line in text for line in expect)
    last = text.strip().splitlines()[-1] if text.strip() else "(no output)"
    print("%-5s %-10s exit %d, wanted %d | %s" % ("ok" if ok else "WRONG", case, result.returncode, wanted, last))
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/eco_diff_tests")
    args = parser.parse_args()
    plain = netlist(False)
    rare = netlist(True)
    results = [
        run(args.out, "same", plain, plain, [], 0, ["registers changed   0", "gates new           0"]),
        run(args.out, "rare", plain, rare, [], 0, ["registers changed   1", "changed t0$_DFF_P_/D",
                                                    "SAT comparisons",
                                                    "every register input proved equal"]),
    ]
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
