#!/usr/bin/env python3
# =====================================================================
# gating_figures.py : gated flops and power by unit, release 1.1 to 1.0
# =====================================================================
"""For one level (slice or top), reads a final netlist and a sign-off run
of release 1.1 and the final netlist and sign-off run of release 1.0, and
prints two groups of tables:

1. the flops whose clock pin is reached from a clock gate's output through
   clock buffers, against those clocked from the tree without a gate, by
   the kind of gate (clock gates that synthesis inferred, named
   clockgate$N, or the RTL's gate wrapper, named ...u_icg) and by unit,
   with the number of gates and the flops behind one gate;
2. the power of the flops, clock gates, memories and logic of each unit,
   of the clock tree and of the hold buffers, in release 1.0 and 1.1 and
   their difference, from power/instances.tsv of each run. Logic cells
   are given to the unit whose flops, clock gates or memories their whole
   fan-out cone reaches, as scripts/baseline_figures.py does after
   synthesis; a cone that reaches a slice's input pins at the top counts
   for that slice's instance name (u_slice0 ...).

A unit is the first component of an instance name; names without one
count as "other". An inferred gate (clockgate$N) counts for the one unit
of the flops behind it, else for "other". With --gating-only only the two
netlists are read and only the first group is printed.

The rows of each release add up to its instances.tsv, plus the memories'
fixed power.macro_mw of the limits file (one file for both releases) and, at the top, the slices at the
power that the run's notes state; the run stops unless this sum is within
0.5% of power_mw in report.json. It also stops when more than 1% of the
run's instances are missing from the netlist or the other way round.
Any missing file, figure or line that cannot be parsed ends the run with
exit code 1 and a message."""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from baseline_figures import (Failure, fail, need_file, output_net, read_instances,  # noqa: E402
                              read_lef, read_netlist, rst_table)

# Largest share of a run's instances that may be missing from the
# netlist, and the other way round.
MISSING_SHARE = 0.01
# Largest difference between the rows' sum and power_mw, as a share.
TOTAL_SHARE = 0.005

FLOP_CELL = re.compile(r"^(SDFH|DFF)")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB\d)")
MEMORY_CELL = re.compile(r"^fake")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INFERRED_GATE = re.compile(r"^clockgate\$")
WRAPPER_GATE = re.compile(r"(^|\.)u_icg$")
CLOCK_TREE_NAME = re.compile(r"^clkbuf")
HOLD_NAME = re.compile(r"^hold\d+$")
SLICE_NOTE = re.compile(r"each vsr_slice counts with the ([0-9.]+) mW")

GATE_KINDS = ("inferred (clockgate$N)", "RTL wrapper (u_icg)", "other clock gate")
PARTS = ("flops", "clock gates", "memories (Liberty)", "logic (fan-out cone)")
DESIGNS = {"slice": "vsr_slice", "top": "vsr_top"}
KIT_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"
MACRO_LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"


def unit_of(name):
    return name.split(".")[0] if "." in name else "other"


def gate_kind(name):
    if INFERRED_GATE.match(name):
        return GATE_KINDS[0]
    if WRAPPER_GATE.search(name):
        return GATE_KINDS[1]
    return GATE_KINDS[2]


# ---------------------------------------------------------------------
# Sign-off results
# ---------------------------------------------------------------------
def read_report(folder, design):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        fail(f"{path}: not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{path}: no 'figures'")
    if report.get("top") != design:
        fail(f"{path}: the run is of {report.get('top')!r}, not {design}")
    power = report["figures"].get("power_mw")
    if not isinstance(power, (int, float)) or isinstance(power, bool):
        fail(f"{path}: no figure power_mw")
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if not isinstance(notes, list):
        fail(f"{path}: no notes of the power check")
    return {"path": path, "name": report.get("name", "?"), "power_mw": float(power), "notes": notes}


def read_macro_mw(path):
    need_file(path)
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        fail(f"{path}: no [power] macro_mw table")
    for cell, value in table.items():
        if not isinstance(value, (int, float)):
            fail(f"{path}: power.macro_mw of {cell} is not a number")
    return table


def slice_mw(report):
    found = [SLICE_NOTE.search(note) for note in report["notes"] if isinstance(note, str)]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{report['path']}: the power notes do not say once at what power each vsr_slice counts")
    return float(found[0].group(1))


# ---------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------
def clock_network(netlist, masters):
    """Traces every clock input port (clk*) through buffers, inverters and
    clock gates. Returns the buffers and inverters of the trees, the gate
    nearest to each flop clock pin and memory clock pin (None when the
    tree reaches it without a gate), and the gate above each gate."""
    roots = [net for net, kind in netlist.port_direction.items() if kind == "input" and net.startswith("clk")]
    if not roots:
        fail(f"{netlist.path}: no clock input port (clk*)")
    tree, flop_gate, memory_gate, gate_above = set(), {}, {}, {}
    stack = [(root, None) for root in roots]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.sinks.get(net, []):
            if instance == "<port>":
                continue
            master = netlist.cells[instance]
            if CLOCK_GATE_CELL.match(master):
                if pin == "CLK":
                    gate_above[instance] = gate
                    stack.extend((out, instance) for out in output_net(netlist, instance, masters))
            elif BUFFER_CELL.match(master) and pin == "A":
                tree.add(instance)
                stack.extend((out, gate) for out in output_net(netlist, instance, masters))
            elif SEQUENTIAL_CELL.match(master) and pin == "CLK":
                flop_gate[instance] = gate
            elif MEMORY_CELL.match(master):
                memory_gate[(instance, pin)] = gate
    return tree, flop_gate, memory_gate, gate_above


def gating(netlist, masters):
    tree, flop_gate, memory_gate, gate_above = clock_network(netlist, masters)
    flops = [name for name, master in netlist.cells.items() if FLOP_CELL.match(master)]
    gates = [name for name, master in netlist.cells.items() if CLOCK_GATE_CELL.match(master)]
    behind = collections.defaultdict(list)
    by_unit = collections.defaultdict(collections.Counter)
    for flop in flops:
        unit = unit_of(flop)
        by_unit[unit]["flops"] += 1
        if flop not in flop_gate:
            by_unit[unit]["no clock"] += 1
        elif flop_gate[flop] is None:
            by_unit[unit]["ungated"] += 1
        else:
            behind[flop_gate[flop]].append(flop)
            by_unit[unit][gate_kind(flop_gate[flop])] += 1
    memory_pins = collections.Counter(gate for gate in memory_gate.values() if gate)
    # A clock gate is given to its own unit, or when it is named without
    # one (clockgate$N), to the one unit of the flops behind it.
    gate_unit = {}
    for gate in gates:
        units = {unit_of(flop) for flop in behind[gate]}
        gate_unit[gate] = unit_of(gate) if "." in gate else (units.pop() if len(units) == 1 else "other")
    return {"flops": flops, "gates": gates, "behind": behind, "by_unit": by_unit, "tree": tree,
            "memory_pins": memory_pins, "gate_above": gate_above, "gate_unit": gate_unit,
            "memory_gated": sum(1 for gate in memory_gate.values() if gate), "memory_clock": len(memory_gate)}


# ---------------------------------------------------------------------
# Fan-out cones of logic cells
# ---------------------------------------------------------------------
def cone_owners(netlist, masters, endpoint_unit):
    """Units of the flops, clock gates, memories and slices that each
    other cell's fan-out cone reaches, with "(output ports)" for a cone
    that reaches an output port. A combinational loop adds nothing."""
    memo = {}
    for start in netlist.cells:
        if start in endpoint_unit or start in memo:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded:
                if name in memo:
                    continue
                memo[name] = None
                stack.append((name, True))
                for net in output_net(netlist, name, masters):
                    for instance, _ in netlist.sinks.get(net, []):
                        if instance != "<port>" and instance not in endpoint_unit and instance not in memo:
                            stack.append((instance, False))
                continue
            found = set()
            for net in output_net(netlist, name, masters):
                for instance, _ in netlist.sinks.get(net, []):
                    if instance == "<port>":
                        found.add("(output ports)")
                    elif instance in endpoint_unit:
                        found.add(endpoint_unit[instance])
                    elif memo.get(instance):
                        found |= memo[instance]
            memo[name] = frozenset(found)
    return memo


# ---------------------------------------------------------------------
# One release
# ---------------------------------------------------------------------
def compare_names(instances, netlist, label):
    """Instances of the run that the netlist lacks and the other way round,
    tap, filler and decap cells left out."""
    run = {name for name, row in instances.items() if not PHYSICAL_CELL.match(row[0])}
    layout = {name for name, master in netlist.cells.items() if not PHYSICAL_CELL.match(master)}
    missing_netlist = run - layout
    missing_run = layout - run
    result = {"run": len(run), "netlist": len(layout), "not in netlist": len(missing_netlist),
              "not in run": len(missing_run), "examples": sorted(missing_netlist)[:3] + sorted(missing_run)[:3]}
    if len(missing_netlist) > MISSING_SHARE * len(run) or len(missing_run) > MISSING_SHARE * len(layout):
        fail(f"{label}: {len(missing_netlist):,} of the run's {len(run):,} instances are not in {netlist.path}, "
             f"and {len(missing_run):,} of its {len(layout):,} are not in the run (at most "
             f"{MISSING_SHARE:.0%} each); for example {', '.join(result['examples'])}")
    return result


def power_rows(instances, netlist, masters, gates, report, macro_mw, level):
    """Power (mW) of each row key: (unit, part) or a level-wide row name."""
    endpoint_unit = {}
    for name, master in netlist.cells.items():
        if CLOCK_GATE_CELL.match(master):
            endpoint_unit[name] = gates["gate_unit"][name]
        elif SEQUENTIAL_CELL.match(master) or MEMORY_CELL.match(master) or master == "vsr_slice":
            endpoint_unit[name] = name if master == "vsr_slice" else unit_of(name)
    owners = cone_owners(netlist, masters, endpoint_unit)
    rows = collections.Counter()
    counts = collections.Counter()
    memories = collections.Counter()
    for name, row in instances.items():
        master, power = row[0], row[4] * 1e3
        if MEMORY_CELL.match(master):
            key = (unit_of(name), PARTS[2])
            memories[master] += 1
        elif master == "vsr_slice":
            if power != 0.0:
                fail(f"instances.tsv gives slice {name} {power:.3f} mW, not zero")
            continue
        elif FLOP_CELL.match(master) or SEQUENTIAL_CELL.match(master):
            key = (unit_of(name), PARTS[0])
        elif CLOCK_GATE_CELL.match(master):
            key = (gates["gate_unit"].get(name, unit_of(name)), PARTS[1])
        elif CLOCK_TREE_NAME.match(name) or name in gates["tree"]:
            key = "clock tree (clkbuf*)"
        elif HOLD_NAME.match(name):
            key = "hold buffers (hold*)"
        elif PHYSICAL_CELL.match(master):
            key = "tap, filler and decap cells"
        elif name not in netlist.cells:
            key = "other cells not in the netlist"
        else:
            found = owners.get(name) or frozenset()
            units = found - {"(output ports)"}
            if not found:
                key = "other cells without load"
            elif not units:
                key = "other cells reaching only output ports"
            elif len(units) > 1:
                key = "other cells shared by several units"
            else:
                key = (next(iter(units)), PARTS[3])
        rows[key] += power
        counts[key] += 1
    fixed = 0.0
    for cell, number in memories.items():
        if cell not in macro_mw:
            fail(f"the limits file gives no power.macro_mw for memory {cell}")
        fixed += macro_mw[cell] * number
    rows["memories, power.macro_mw of the limits"] = fixed
    counts["memories, power.macro_mw of the limits"] = sum(memories.values())
    if level == "top":
        slices = sum(1 for row in instances.values() if row[0] == "vsr_slice")
        rows["slices, each at the power its run's notes state"] = slices * slice_mw(report)
        counts["slices, each at the power its run's notes state"] = slices
    total = sum(rows.values())
    if abs(total - report["power_mw"]) > TOTAL_SHARE * report["power_mw"]:
        fail(f"{report['path']}: the rows add up to {total:.3f} mW, power_mw is {report['power_mw']:.3f} mW "
             f"(more than {TOTAL_SHARE:.1%} apart)")
    return rows, counts, total


def one_release(label, run, netlist_path, masters, design, macro_mw, level):
    print(f"reading {label}: {run or 'no run'}, {netlist_path}", file=sys.stderr)
    netlist = read_netlist(netlist_path, masters)
    if netlist.module != design:
        fail(f"{netlist_path}: module {netlist.module}, not {design}")
    gates = gating(netlist, masters)
    if run is None:
        return {"gates": gates}
    report = read_report(run, design)
    instances = read_instances(run)
    names = compare_names(instances, netlist, label)
    rows, counts, total = power_rows(instances, netlist, masters, gates, report, macro_mw, level)
    return {"report": report, "names": names, "gates": gates, "rows": rows, "counts": counts, "total": total}


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------
def count(value):
    return f"{value:,}"


def mw(value):
    return f"{value:,.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def change(new, old):
    """Relative change, left out below 0.01 mW of release 1.0."""
    return share(new - old, old) if old >= 0.01 else "-"


def gating_tables(base, new):
    tables = []
    rows = []
    units = sorted(set(base["gates"]["by_unit"]) | set(new["gates"]["by_unit"]),
                   key=lambda unit: (unit == "other", -new["gates"]["by_unit"][unit]["flops"], unit))
    totals = {"base": collections.Counter(), "new": collections.Counter()}
    for unit in units + ["all"]:
        if unit == "all":
            old, cur = totals["base"], totals["new"]
        else:
            old, cur = base["gates"]["by_unit"][unit], new["gates"]["by_unit"][unit]
            totals["base"].update(old)
            totals["new"].update(cur)
        old_gated = sum(old[kind] for kind in GATE_KINDS)
        cur_gated = sum(cur[kind] for kind in GATE_KINDS)
        rows.append([unit, count(old["flops"]), share(old_gated, old["flops"]), count(cur["flops"]),
                     count(cur[GATE_KINDS[0]]), count(cur[GATE_KINDS[1]]), count(cur[GATE_KINDS[2]]),
                     count(cur["ungated"]), count(cur["no clock"]), share(cur_gated, cur["flops"])])
    tables.append(("Flops behind a clock gate, by unit",
                   rst_table(["Unit", "1.0 flops", "1.0 gated", "1.1 flops", "1.1 inferred gate",
                              "1.1 RTL wrapper", "1.1 other gate", "1.1 ungated", "1.1 no clock", "1.1 gated"],
                             rows)))
    rows = []
    for label, result in (("1.0", base), ("1.1", new)):
        gates = result["gates"]
        for kind in GATE_KINDS + ("all",):
            names = [gate for gate in gates["gates"] if kind == "all" or gate_kind(gate) == kind]
            if not names and kind != "all":
                continue
            loads = [len(gates["behind"][gate]) for gate in names if gates["behind"][gate]]
            rows.append([label, kind, count(len(names)), count(len(loads)), count(sum(loads)),
                         f"{sum(loads) / len(loads):.1f}" if loads else "-", count(max(loads, default=0)),
                         count(sum(gates["memory_pins"][gate] for gate in names)),
                         count(sum(1 for gate in names if gates["gate_above"].get(gate)))])
            label = ""
    tables.append(("Clock gates by kind (the gate nearest to each flop counts)",
                   rst_table(["Release", "Kind", "Gates", "With flops", "Flops behind", "Mean per gate with flops",
                              "Largest", "Memory clock pins behind", "Behind another gate"], rows)))
    rows = []
    for label, result in (("1.0", base), ("1.1", new)):
        gates = result["gates"]
        rows.append([label, count(len(gates["tree"])), count(gates["memory_clock"]), count(gates["memory_gated"])])
    tables.append(("Clock trees and memory clock pins",
                   rst_table(["Release", "Tree buffers and inverters", "Memory clock pins", "of them behind a gate"],
                             rows)))
    return tables


def power_table(base, new):
    keys = set(base["rows"]) | set(new["rows"])
    unit_keys = [key for key in keys if isinstance(key, tuple)]
    level_keys = sorted((key for key in keys if not isinstance(key, tuple)), key=lambda key: -base["rows"][key])
    units = sorted({unit for unit, _ in unit_keys},
                   key=lambda unit: (unit == "other", -sum(base["rows"][(unit, part)] for part in PARTS), unit))
    rows = []

    def row(first, second, key):
        old, cur = base["rows"][key], new["rows"][key]
        return [first, second, mw(old), mw(cur), mw(cur - old), change(cur, old)]
    for unit in units:
        first = unit
        for part in PARTS:
            if (unit, part) in keys:
                rows.append(row(first, part, (unit, part)))
                first = ""
        old = sum(base["rows"][(unit, part)] for part in PARTS)
        cur = sum(new["rows"][(unit, part)] for part in PARTS)
        rows.append([first, "all of the unit", mw(old), mw(cur), mw(cur - old), change(cur, old)])
    for key in level_keys:
        if base["rows"][key] or new["rows"][key]:
            rows.append(row("(level)", key, key))
    rows.append(["all", "sum of the rows", mw(base["total"]), mw(new["total"]), mw(new["total"] - base["total"]),
                 share(new["total"] - base["total"], base["total"])])
    old, cur = base["report"]["power_mw"], new["report"]["power_mw"]
    rows.append(["", "power_mw of report.json", mw(old), mw(cur), mw(cur - old), share(cur - old, old)])
    rows.append(["", "sum less power_mw", mw(base["total"] - old), mw(new["total"] - cur), "", ""])
    return rst_table(["Unit", "Part", "1.0 mW", "1.1 mW", "Change mW", "Change"], rows)


def name_table(base, new):
    rows = []
    for label, result in (("1.0", base), ("1.1", new)):
        names = result["names"]
        rows.append([label, count(names["run"]), count(names["netlist"]), count(names["not in netlist"]),
                     count(names["not in run"]), ", ".join(names["examples"][:2]) or "-"])
    return rst_table(["Release", "Run instances", "Netlist instances", "Run's not in netlist",
                      "Netlist's not in run", "Examples"], rows)


def main():
    parser = argparse.ArgumentParser(description="gated flops and power by unit of a release 1.1 layout "
                                                 "against release 1.0's sign-off")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the release 1.1 layout")
    parser.add_argument("--run", help="sign-off run folder of release 1.1")
    parser.add_argument("--gating-only", action="store_true",
                        help="read the two netlists only and print the tables of gated flops")
    parser.add_argument("--base-run", help="sign-off run folder of release 1.0 (build/signoff_LEVEL)")
    parser.add_argument("--base-netlist", help="final netlist of release 1.0 (build/vsr_LEVEL/final/vsr_LEVEL.v)")
    parser.add_argument("--slice-lef", help="top only: abstract of the 1.1 slice "
                                            "(vsr_slice/final/vsr_slice.lef beside the netlist's layout folder)")
    parser.add_argument("--base-slice-lef", default="build/vsr_slice/final/vsr_slice.lef",
                        help="top only: abstract of the 1.0 slice")
    parser.add_argument("--limits", help="limits file with power.macro_mw (signoff/vsr_LEVEL.limits.toml)")
    parser.add_argument("--lef", nargs="+", default=[KIT_LEF], help="standard-cell LEF")
    parser.add_argument("--macro-lef-dir", default=MACRO_LEF_DIR, help="folder of the memories' LEF (fake*.lef)")
    parser.add_argument("--rst", metavar="FILE", help="also write the tables to FILE as reStructuredText")
    arguments = parser.parse_args()
    level = arguments.level
    if not arguments.run and not arguments.gating_only:
        parser.error("--run is needed unless --gating-only is given")
    design = DESIGNS[level]
    base_run = arguments.base_run or f"build/signoff_{level}"
    base_netlist = arguments.base_netlist or f"build/{design}/final/{design}.v"
    limits = arguments.limits or f"signoff/{design}.limits.toml"

    if not os.path.isdir(arguments.macro_lef_dir):
        fail(f"there is no folder {arguments.macro_lef_dir}")
    macro_lefs = sorted(os.path.join(arguments.macro_lef_dir, name) for name in os.listdir(arguments.macro_lef_dir)
                        if re.match(r"fake.*\.lef$", name))
    if not macro_lefs:
        fail(f"no fake*.lef in {arguments.macro_lef_dir}")
    kit = read_lef(arguments.lef + macro_lefs)
    base_masters, new_masters = dict(kit), dict(kit)
    if level == "top":
        slice_lef = arguments.slice_lef or os.path.join(
            os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(arguments.netlist)))),
            "vsr_slice", "final", "vsr_slice.lef")
        new_masters.update(read_lef([slice_lef]))
        base_masters.update(read_lef([arguments.base_slice_lef]))
    macro_mw = None if arguments.gating_only else read_macro_mw(limits)

    only = arguments.gating_only
    base = one_release("release 1.0", None if only else base_run, base_netlist, base_masters, design, macro_mw,
                       level)
    new = one_release("release 1.1", None if only else arguments.run, arguments.netlist, new_masters, design,
                      macro_mw, level)

    out = gating_tables(base, new)
    if only:
        heading = f"{level}: release 1.0 ({base_netlist}) against release 1.1 ({arguments.netlist}), netlists only"
    else:
        out.append(("Power by unit and part (mW, the sign-off workload at TT)", power_table(base, new)))
        out.append(("Instances of each run and of its netlist (tap, filler and decap cells left out)",
                    name_table(base, new)))
        heading = (f"{level}: release 1.0 {base['report']['name']} ({base_run}, {base_netlist}) against "
                   f"release 1.1 {new['report']['name']} ({arguments.run}, {arguments.netlist}); "
                   f"memories' fixed power from {limits}")
    text = "\n".join(f"{title}\n{'-' * len(title)}\n\n{table}\n" for title, table in out)
    print(heading + "\n\n" + text)
    if arguments.rst:
        command = " ".join(["scripts/gating_figures.py"] + sys.argv[1:])
        with open(arguments.rst, "w") as handle:
            handle.write(f".. Generated by {command}; do not edit.\n\n{heading}\n\n{text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"gating_figures: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
