.. =====================================================================
.. 2026-12-20-top-signoff-1.rst : first full sign-off of the top level
.. =====================================================================

=============================================
Run record: first full sign-off of the top
=============================================

1. Run
======

The top level was taken from synthesis to GDS on the routed views of the
slice of commit 3a83588 and signed off in full, both modes, at SS, TT and
FF (``signoff run signoff/vsr_top.toml``, about 80 minutes on eight
threads, the deck taking 62 of them).

2. What it showed
=================

The verdict was ``SIGNOFF FAIL``. The failing items were these::

    ir      drop/VDD: 3.22 % (at most 2), 22.5 mV at u_mrg.u_rob_high.u_macro (222.772, 207.024)
    ir      drop/VSS: 5.4004 % (at most 2), 37.8 mV at u_mrg.u_rob_high.u_macro (222.772, 206.64)
    macros  model/vsr_slice: 16 differences from the LEF: the model lacks drw_id[0] ...
    levels  vsr_slice: no run of its own has judged this GDS
    goals   bench_visible_per_kcycle: 999 (at least 1000)
    record  runs/signoff.csv has no row for vsr_top

Every other check passed. The worst paths of each mode at each corner
were these.

==========  ======  ==========  =========================================================
Mode        Corner  Slack (ns)  Path
==========  ======  ==========  =========================================================
func        SS      +0.122      setup, l2_req_ready to l2_req_addr[18]
func        FF      +0.007      hold, reg_we to u_regs.we_cross
func        SS      +0.026      hold, u_regs counter bit to the next counter's SI
shift       SS      +0.456      setup, rst_n to u_ds.pending[2]
shift       FF      +0.007      hold, reg_we to u_regs.we_cross
==========  ======  ==========  =========================================================

Function: coverage 99.7% of lines and 99.7% of branches, mutants 26 of
30 and 18 of 20 in control, gate-level simulation of every run from
three random starts and from all ones, equivalence and the RTL check
proved for all 6,262 registers, crossings listed and passed. Layout:
routing, DRC (258 rules, no marker), LVS, clocks (slew 30 ps at TT, port
registers within 24 ps of the mean) and electrical checks passed. Power
on the workload was 24.2 mW at TT.

3. Diagnosis and fixes
======================

* **macros and levels.** The slice's RTL had lost its unread draw id
  (commit 4ef5fe8) after its views were written. The top is taken again
  through its flow on the slice's current views, and the slice gets a
  full run of its own.
* **ir.** The drop peaks at the high reorder macro, by the inner corner.
  The top's own region carries only thin M5 straps every 5.4 um, reached
  from the M8 mesh through small via stacks, and the macros' M4 supply
  stripes join those straps. The fix belongs in the top's power grid
  (flow/vsr_top/pdn.tcl) and is open.
* **goals.** The throughput figure is recorded in
  runs/2026-12-20-workload-throughput.rst and stays open.
