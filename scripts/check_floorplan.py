#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py : placed top held to floorplan and scan targets
# =====================================================================
import argparse
import re
import sys
import tomllib

import layout_views

# Targets of the floorplan and scan plan
NOTCH_X_SHARE = 0.60
NOTCH_Y_SHARE = 0.55
CHANNEL_LIMIT = 12.0
SCAN_CHAIN_LIMIT = 1500
CORNER_REACH = 20.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MIRRORS = {"N", "FN", "FS", "S"}
SOUTH_GROUPS = ("draw_", "reg_", "scan_", "clk_", "rst_n")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def overlaps(box, other):
    # Boxes that only touch, within the database's resolution, do not overlap.
    margin = 1e-3
    return (box[0] < other[2] - margin and other[0] < box[2] - margin and
            box[1] < other[3] - margin and other[1] < box[3] - margin)


def pin_box(pin):
    (x0, y0), (x1, y1) = pin["box"]
    x, y, _ = pin["place"]
    return x + x0, y + y0, x + x1, y + y1


def wire_box(record):
    half = record["width"] / 2
    xs = [x for x, _ in record["points"]]
    ys = [y for _, y in record["points"]]
    return min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half


class Report:
    def __init__(self):
        self.failures = []

    def check(self, group, condition, message):
        if not condition:
            self.failures.append(f"{group}: {message}")


def check_settings(report, settings, limits):
    routing = limits.get("routing", {})
    report.check("settings", float(settings["channel_limit"]) <= CHANNEL_LIMIT,
                 f"channel_limit {settings['channel_limit']} exceeds {CHANNEL_LIMIT}")
    report.check("settings", float(settings["notch_x_share"]) <= NOTCH_X_SHARE and
                 float(settings["notch_y_share"]) <= NOTCH_Y_SHARE,
                 "the notch starts beyond 0.6 W or 0.55 H")
    report.check("settings", int(settings["scan_chain_limit"]) <= SCAN_CHAIN_LIMIT,
                 f"scan_chain_limit {settings['scan_chain_limit']} exceeds {SCAN_CHAIN_LIMIT}")
    report.check("layers", settings["signal_layer_high"] == routing.get("top_layer"),
                 f"signal layers end at {settings['signal_layer_high']}, the limits at {routing.get('top_layer')}")
    report.check("layers", settings["supply_layers"].split()[-1] == routing.get("top_supply_layer"),
                 f"supply layers end at {settings['supply_layers'].split()[-1]}, "
                 f"the limits at {routing.get('top_supply_layer')}")


def check_outline(report, layout):
    notch = layout.notch()
    x0, y0, x1, y1 = layout.die_box()
    report.check("outline", notch is not None, "the die is not L-shaped")
    if notch is None:
        return None
    report.check("outline", notch[0] <= x0 + NOTCH_X_SHARE * (x1 - x0) + 1e-6 and
                 notch[1] <= y0 + NOTCH_Y_SHARE * (y1 - y0) + 1e-6,
                 f"the notch starts at ({notch[0]:.3f}, {notch[1]:.3f}), inside the shares of the box")
    report.check("outline", abs(notch[0] - x1) > 1 and abs(notch[1] - y1) > 1, "the notch is empty")
    return notch[0], notch[1], x1, y1


def check_keepouts(report, layout, macros, notch_box, halo):
    inside = []
    for name in layout.components:
        box = layout_views.component_box(layout, macros, name)
        if box and overlaps(box, notch_box):
            inside.append(name)
    report.check("keep-out", not inside, f"{len(inside)} instances in the notch, such as {inside[:3]}")
    pins = [name for name, pin in layout.pins.items()
            if pin["place"] and pin["box"] and overlaps(pin_box(pin), notch_box)]
    report.check("keep-out", not pins, f"{len(pins)} pins in the notch, such as {pins[:3]}")
    wires = [record for record in layout.special + layout.wires if overlaps(wire_box(record), notch_box)]
    report.check("keep-out", not wires,
                 f"{len(wires)} wires in the notch, such as {[(w['net'], w['layer']) for w in wires[:3]]}")

    # Halos
    blocks = []
    for name, item in layout.components.items():
        macro = macros.get(item["master"])
        if macro and macro.kind.startswith("BLOCK"):
            box = layout_views.component_box(layout, macros, name)
            blocks.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    crowded = []
    for name, item in layout.components.items():
        macro = macros.get(item["master"])
        if macro is None or macro.kind.startswith("BLOCK") or item["place"] is None:
            continue
        box = layout_views.component_box(layout, macros, name)
        for block, grown in blocks:
            if overlaps(box, grown):
                crowded.append((name, block))
                break
    report.check("keep-out", not crowded, f"{len(crowded)} cells inside a macro halo, such as {crowded[:3]}")
    return blocks


def check_utilization(report, layout, macros, limit):
    block_area = 0.0
    cell_area = 0.0
    for name, item in layout.components.items():
        macro = macros.get(item["master"])
        if macro is None:
            continue
        if macro.kind.startswith("BLOCK"):
            block_area += macro.width * macro.height
        elif not item["master"].startswith(("FILLER", "DECAP")):
            cell_area += macro.width * macro.height
    free = polygon_area(layout.die) - block_area
    utilization = 100.0 * cell_area / free if free > 0 else 100.0
    print(f"  top utilization {utilization:6.2f} % of {free:.0f} um2 outside the slices and macros")
    report.check("utilization", utilization <= 100.0 * limit,
                 f"{utilization:.2f} % exceeds the placement density {100.0 * limit:.0f} %")


def check_pins(report, layout, macros, notch):
    unplaced = [name for name, pin in layout.pins.items() if pin["use"] == "SIGNAL" and not pin["place"]]
    report.check("pins", not unplaced, f"{len(unplaced)} unplaced pins, such as {unplaced[:3]}")
    x0, y0, x1, y1 = layout.die_box()
    slices = sorted((layout_views.component_box(layout, macros, name)
                     for name, item in layout.components.items() if item["master"] == "vsr_slice"),
                    key=lambda box: box[1])
    channel = None
    if len(slices) == 4:
        channel = (slices[1][3], slices[2][1])
    report.check("pins", channel is not None, "four placed slices are needed to find the L2 channel")
    wrong = []
    l2_centres = []
    for name, pin in layout.pins.items():
        if not pin["place"] or pin["use"] != "SIGNAL":
            continue
        box = pin_box(pin)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if name.startswith("l2_"):
            l2_centres.append(centre_y)
            if abs(box[0] - x0) > 1e-3:
                wrong.append((name, "not on the west edge"))
        elif name.startswith(SOUTH_GROUPS):
            if abs(box[1] - y0) > 1e-3 or centre_x < notch[0]:
                wrong.append((name, "not on the south edge of the top region"))
        elif name.startswith("prim_"):
            on_west = abs(box[2] - notch[0]) < 1e-3 and box[1] >= notch[1] - 1e-3
            on_south = abs(box[3] - notch[1]) < 1e-3 and box[0] >= notch[0] - 1e-3
            near = max(abs(centre_x - notch[0]), abs(centre_y - notch[1])) <= CORNER_REACH
            if not (on_west or on_south) or not near:
                wrong.append((name, "not on the notch's inner edges beside the corner"))
        else:
            wrong.append((name, "belongs to no interface"))
    report.check("pins", not wrong, f"{len(wrong)} pins on the wrong side, such as {wrong[:3]}")
    if channel and l2_centres:
        middle = sum(l2_centres) / len(l2_centres)
        report.check("pins", channel[0] <= middle <= channel[1],
                     f"the L2 pins centre on y = {middle:.2f}, outside the channel {channel[0]:.2f} to {channel[1]:.2f}")


def check_macros(report, layout, macros, blocks):
    orientations = {}
    for name, item in layout.components.items():
        macro = macros.get(item["master"])
        if macro is None or not macro.kind.startswith("BLOCK"):
            continue
        orient = item["place"][2] if item["place"] else None
        orientations.setdefault(item["master"], set()).add(orient)
        report.check("macros", orient in MIRRORS, f"{name} is rotated ({orient})")
        report.check("macros", item["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is not fixed")

        # Pin side
        # Signal pins face the logic: the strip beside them, as wide as
        # the macro is tall, lies inside the die and outside other blocks.
        edges = [pin_edge(macro, boxes) for pin, boxes in macro.pins.items()
                 if pin not in ("VDD", "VSS") and boxes]
        if not edges or item["master"] == "vsr_slice":
            continue
        side = max(set(edges), key=edges.count)
        if orient in ("FN", "S"):
            side = {"west": "east", "east": "west"}.get(side, side)
        if orient in ("FS", "S"):
            side = {"south": "north", "north": "south"}.get(side, side)
        box = layout_views.component_box(layout, macros, name)
        strip = {"west": (box[0] - 2.0, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + 2.0, box[3]),
                 "south": (box[0], box[1] - 2.0, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + 2.0)}[side]
        x0, y0, x1, y1 = layout.die_box()
        blocked = strip[0] < x0 or strip[1] < y0 or strip[2] > x1 or strip[3] > y1 or any(
            overlaps(strip, (other[0] + 2, other[1] + 2, other[2] - 2, other[3] - 2))
            for other_name, other in blocks if other_name != name)
        report.check("macros", not blocked, f"{name} has its pins on its {side} side, against the edge or a block")
    for master, found in orientations.items():
        if master == "vsr_slice":
            report.check("macros", found == {"N"}, f"slices stand in {sorted(found)}, not all in R0")


def pin_edge(macro, boxes):
    layer, (x0, y0, x1, y1) = boxes[0]
    distances = {"west": x0, "east": macro.width - x1, "south": y0, "north": macro.height - y1}
    return min(distances, key=distances.get)


def check_scan(report, layout, limit):
    # Chains run from scan_in[i] through the SI and QN pins of scan flops
    # (buffers and inverters between them are followed) to scan_out[i].
    by_net = layout.nets
    pins_of = {}
    for net, connections in by_net.items():
        for instance, pin in connections:
            pins_of.setdefault((instance, pin), net)
    masters = {name: item["master"] for name, item in layout.components.items()}
    flops = [name for name, master in masters.items() if master.startswith(("DFF", "SDF"))]
    unscanned = [name for name in flops if masters[name].startswith("DFF") and "sync" not in name]
    report.check("scan", not unscanned, f"{len(unscanned)} flops outside scan, such as {unscanned[:3]}")
    lengths = {}
    for port in sorted((name for name in layout.pins if name.startswith("scan_in")),
                       key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        net = layout.pins[port]["net"]
        count = 0
        seen = set()
        ended = None
        while net and net not in seen:
            seen.add(net)
            loads = [(instance, pin) for instance, pin in by_net.get(net, []) if instance != "PIN"]
            step = None
            for instance, pin in loads:
                master = masters.get(instance, "")
                if master.startswith("SDF") and pin == "SI":
                    count += 1
                    step = pins_of.get((instance, "QN"))
                    ended = instance
                elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    step = pins_of.get((instance, "Y"))
                elif master == "vsr_slice":
                    step = pins_of.get((instance, pin.replace("scan_in", "scan_out")))
            if any(instance == "PIN" and pin.startswith("scan_out") for instance, pin in by_net.get(net, [])):
                break
            net = step
        lengths[port] = count
        report.check("scan", count <= limit, f"{port} holds {count} flops, more than {limit}")
        report.check("scan", ended is None or "sync_meta" not in ended, f"{port} ends on {ended}")
    top_flops = sum(1 for name in flops if masters[name].startswith("SDF"))
    print(f"  scan: {len(lengths)} chains, {top_flops} scan flops, longest top chain "
          f"{max(lengths.values(), default=0)} flops")
    report.check("scan", top_flops > 0, "the top holds no scan flop: its chains are not stitched")


def check_layers(report, layout, settings):
    high = layer_index(settings["signal_layer_high"])
    low = layer_index(settings["signal_layer_low"])
    supply = [layer_index(layer) for layer in settings["supply_layers"].split()]
    signal = [record for record in layout.wires if layer_index(record["layer"]) > high]
    report.check("layers", not signal, f"{len(signal)} signal wires above {settings['signal_layer_high']}")
    pins = [name for name, pin in layout.pins.items()
            if pin["use"] == "SIGNAL" and pin["layer"] and not low <= layer_index(pin["layer"]) <= high]
    report.check("layers", not pins, f"{len(pins)} pins outside the signal layers, such as {pins[:3]}")
    top_supply = max((layer_index(record["layer"]) for record in layout.special), default=-1)
    report.check("layers", top_supply == max(supply),
                 f"the grid tops out on {LAYER_ORDER[top_supply] if top_supply >= 0 else 'nothing'}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed top")
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEF files")
    parser.add_argument("--settings", default="flow/vsr_top/settings.tcl")
    parser.add_argument("--limits", default="signoff/vsr_top.limits.toml")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    layout = layout_views.read_def(arguments.def_file)
    macros = layout_views.read_lef(arguments.lef)
    missing = {item["master"] for item in layout.components.values()} - set(macros)
    report = Report()
    report.check("views", not missing, f"no LEF for {sorted(missing)[:3]}")

    check_settings(report, settings, limits)
    notch = check_outline(report, layout)
    if notch:
        blocks = check_keepouts(report, layout, macros, notch, float(settings["macro_halo"]))
        check_pins(report, layout, macros, notch)
        check_macros(report, layout, macros, blocks)
    check_utilization(report, layout, macros, float(settings["place_density"]))
    check_scan(report, layout, min(int(settings["scan_chain_limit"]), SCAN_CHAIN_LIMIT))
    check_layers(report, layout, settings)

    for failure in report.failures:
        print(f"  {failure}")
    verdict = "FAIL" if report.failures else "PASS"
    print(f"check_floorplan: {verdict}, {len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
