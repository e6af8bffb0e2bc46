#!/usr/bin/env python3
# =====================================================================
# measure_decap.py : supply capacitance and leakage of the decap cells
# =====================================================================
"""Measure the kit's DECAPx1 to DECAPx10 cells (LVT) with ngspice.

The cells' netlists and the transistor models stay in the kit: each run
takes the cell's subcircuit from the kit's netlist file into a working
folder outside the repository, renames its transistors so that their
names start with N (ngspice gives BSIM-CMG devices, loaded as an OSDI
module, to instances whose names start with N) and drops the W
parameter, which the BSIM-CMG model does not take (it counts fins).
It then fills tests/decap/decap_cell.sp for each cell and corner and
runs ngspice in batch mode.

Two netlists of each cell are measured: the extracted one (transistors
and the layout's wiring capacitance, asap7sc7p5t_28_L.sp) and the
schematic one (transistors only, asap7sc7p5t_28_L.cdl). The flow uses
the extracted figure at 100 MHz.

With --check, the figures of the extracted netlist at the typical
corner are compared with the table in flow/decap.tcl, and the run
fails where one differs by more than --tolerance percent. Any cell or
figure that ngspice does not print is a failure, never a zero.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DECK = ROOT / "tests" / "decap" / "decap_cell.sp"
TABLE = ROOT / "flow" / "decap.tcl"

CELLS = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
SUFFIX = "_ASAP7_75t_L"

# Corners of the cell libraries: model card, supply in volts, temperature
# in degrees Celsius, as the libraries' nom_voltage and nom_temperature.
CORNERS = {
    "TT": ("7nm_TT.pm", 0.70, 25.0),
    "SS": ("7nm_SS.pm", 0.63, 100.0),
    "FF": ("7nm_FF.pm", 0.77, 0.0),
}
DROOP_SHARE = 0.05


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("measure_decap: FAIL, PDK_ROOT is not set")
    kit = Path(root) / "asap7"
    for part in ("netlist/asap7sc7p5t_28_L.sp", "netlist/asap7sc7p5t_28_L.cdl",
                 "models/osdi/bsimcmg.osdi", "models/ngspice/7nm_TT.pm"):
        if not (kit / part).is_file():
            sys.exit(f"measure_decap: FAIL, the kit has no {part} under {kit}")
    return kit


def subcircuits(text):
    """Map of subcircuit name to its lines, from .subckt to .ends."""
    found = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\s*\.subckt\s+(\S+)", lines[index], re.IGNORECASE)
        if not match:
            index += 1
            continue
        start = index
        while index < len(lines) and not re.match(r"\s*\.ends", lines[index], re.IGNORECASE):
            index += 1
        found[match.group(1)] = lines[start:index + 1]
        index += 1
    return found


def cell_netlist(library, name):
    """The cell's subcircuit and those that it calls, for ngspice."""
    if name not in library:
        raise KeyError(name)
    wanted = [name]
    done = []
    while wanted:
        current = wanted.pop(0)
        if current in done:
            continue
        done.append(current)
        # A call's subcircuit is the last word of its line, which may
        # run on over continuation lines.
        body = "\n".join(library[current])
        for call in re.findall(r"^x\S*(?:[^\n]*\n\+)*[^\n]*", body, re.IGNORECASE | re.MULTILINE):
            words = call.replace("\n+", " ").split()
            target = words[-1]
            if target in library and target not in done:
                wanted.append(target)
    output = []
    for current in reversed(done):
        for line in library[current]:
            if re.match(r"\s*m", line, re.IGNORECASE):
                line = "N" + line.lstrip()
                line = re.sub(r"\s[wW]=[0-9.eE+-]+n?\b", "", line)
            output.append(line)
        output.append("")
    return "\n".join(output)


def pin_order(lines):
    words = lines[0].split()
    pins = []
    for word in words[2:]:
        upper = word.upper()
        if upper == "VDD":
            pins.append("vdd")
        elif upper in ("VSS", "GND"):
            pins.append("0")
        else:
            raise ValueError(f"unexpected pin {word} in {words[1]}")
    return " ".join(pins)


def figure(name, text):
    values = re.findall(rf"^\s*(?:\d+\s+)?{name}\s*=\s*([-+0-9.eE]+)", text, re.MULTILINE)
    if len(values) != 1:
        return None
    return [float(values[0])]


def run_one(kit, work, kind, library, cell, corner):
    model, vdd, temp = CORNERS[corner]
    name = cell + SUFFIX
    netlist = work / f"{name}_{kind}.sp"
    netlist.write_text(cell_netlist(library, name) + "\n")
    deck_text = DECK.read_text()
    fields = {
        "model": str(kit / "models" / "ngspice" / model),
        "netlist": str(netlist),
        "temp": f"{temp:g}",
        "vdd": f"{vdd:g}",
        "vlow": f"{vdd * (1 - DROOP_SHARE):g}",
        "pins": pin_order(library[name]),
        "cell": name,
    }
    for key, value in fields.items():
        deck_text = deck_text.replace("{" + key + "}", value)
    leftover = re.findall(r"\{[a-z]+\}", deck_text)
    if leftover:
        raise RuntimeError(f"unfilled fields {leftover} in the deck")
    deck = work / f"{name}_{kind}_{corner}.sp"
    deck.write_text(deck_text)
    result = subprocess.run(["ngspice", "-b", str(deck)], cwd=work, capture_output=True,
                            text=True, timeout=120)
    text = result.stdout + result.stderr
    (work / f"{name}_{kind}_{corner}.log").write_text(text)
    if result.returncode != 0 or "Error" in text:
        raise RuntimeError(f"ngspice failed on {deck.name}, see {work / (deck.stem + '.log')}")
    leak = figure("leak_a", text)
    c_low = figure("c_ac_100mhz", text)
    c_high = figure("c_ac_1ghz", text)
    c_step = figure("c_step", text)
    if None in (leak, c_low, c_high, c_step):
        raise RuntimeError(f"ngspice printed no figures for {deck.name}, see its log")
    return {
        "leak_nw": leak[0] * vdd * 1e9,
        "c_ac_100mhz_ff": c_low[0] * 1e15,
        "c_ac_1ghz_ff": c_high[0] * 1e15,
        "c_step_ff": c_step[0] * 1e15,
    }


def flow_table(path):
    """DECAP master, capacitance in fF and leakage in nW, as the flow has them."""
    text = Path(path).read_text()
    match = re.search(r"set decap_cell_figures \{(.*?)\n\}", text, re.DOTALL)
    if not match:
        raise RuntimeError(f"{path} has no decap_cell_figures table")
    table = {}
    for line in match.group(1).splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3:
            raise RuntimeError(f"{path}: unparsed line in decap_cell_figures: {line}")
        table[words[0]] = (float(words[1]), float(words[2]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corners", default="TT,SS,FF")
    parser.add_argument("--check", action="store_true",
                        help="compare the typical figures with the flow's table")
    parser.add_argument("--table", default=str(TABLE), help="Tcl file with decap_cell_figures")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent")
    parser.add_argument("--work", help="working folder (default: a new one under /tmp)")
    arguments = parser.parse_args()

    kit = kit_root()
    work = Path(arguments.work) if arguments.work else Path(tempfile.mkdtemp(prefix="decap_"))
    work.mkdir(parents=True, exist_ok=True)
    (work / ".spiceinit").write_text(f"osdi {kit / 'models' / 'osdi' / 'bsimcmg.osdi'}\n")
    libraries = {
        "extracted": subcircuits((kit / "netlist" / "asap7sc7p5t_28_L.sp").read_text()),
        "schematic": subcircuits((kit / "netlist" / "asap7sc7p5t_28_L.cdl").read_text()),
    }

    corners = [corner.strip().upper() for corner in arguments.corners.split(",")]
    results = {}
    print(f"measure_decap: working folder {work}")
    print(f"{'cell':<10} {'netlist':<10} {'corner':<6} {'C 100MHz fF':>12} {'C 1GHz fF':>10} "
          f"{'C step fF':>10} {'leak nW':>9}")
    for cell in CELLS:
        for kind, library in libraries.items():
            for corner in corners:
                if corner not in CORNERS:
                    sys.exit(f"measure_decap: FAIL, no corner {corner}")
                try:
                    values = run_one(kit, work, kind, library, cell, corner)
                except (KeyError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
                    sys.exit(f"measure_decap: FAIL, {cell} {kind} {corner}: {error}")
                results[(cell, kind, corner)] = values
                print(f"{cell:<10} {kind:<10} {corner:<6} {values['c_ac_100mhz_ff']:12.4f} "
                      f"{values['c_ac_1ghz_ff']:10.4f} {values['c_step_ff']:10.4f} "
                      f"{values['leak_nw']:9.5f}")

    if not arguments.check:
        return 0
    if "TT" not in corners:
        sys.exit("measure_decap: FAIL, --check needs the TT corner")
    try:
        table = flow_table(arguments.table)
    except (OSError, RuntimeError) as error:
        sys.exit(f"measure_decap: FAIL, {error}")
    failures = []
    for cell in CELLS:
        name = cell + SUFFIX
        measured = results[(cell, "extracted", "TT")]
        if name not in table:
            failures.append(f"{name} is not in the flow's table")
            continue
        flow_c, flow_leak = table[name]
        for label, flow_value, value in (("capacitance", flow_c, measured["c_ac_100mhz_ff"]),
                                         ("leakage", flow_leak, measured["leak_nw"])):
            off = abs(flow_value - value) / value * 100.0
            if off > arguments.tolerance:
                failures.append(f"{name} {label}: table {flow_value:g}, measured {value:.4g} "
                                f"({off:.1f}% off)")
    extra = sorted(set(table) - {cell + SUFFIX for cell in CELLS})
    for name in extra:
        failures.append(f"{name} is in the flow's table but not measured")
    if failures:
        for line in failures:
            print(f"measure_decap: {line}")
        print(f"measure_decap: FAIL, {len(failures)} figure(s) of {arguments.table} disagree")
        return 1
    print(f"measure_decap: PASS, the table of {arguments.table} agrees within {arguments.tolerance:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
