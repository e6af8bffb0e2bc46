#!/usr/bin/env python3
# =====================================================================
# check_channels.py : widths of the top's channels around the slices
# =====================================================================
import argparse
import sys

import layout_views


def main():
    parser = argparse.ArgumentParser(description="channels between the slices and along their east side")
    parser.add_argument("--def", dest="def_file", required=True, help="top-level DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the slice abstract")
    parser.add_argument("--slice", default="vsr_slice", help="master of the slices")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel in um")
    arguments = parser.parse_args()

    layout = layout_views.read_def(arguments.def_file)
    macros = layout_views.read_lef(arguments.lef)
    names = sorted((name for name, item in layout.components.items() if item["master"] == arguments.slice),
                   key=lambda name: layout.components[name]["place"][1] if layout.components[name]["place"] else 0)
    boxes = [layout_views.component_box(layout, macros, name) for name in names]
    if len(names) < 2 or None in boxes:
        print(f"check_channels: FAIL, {len(names)} placed {arguments.slice} instances found")
        return 1

    failures = []
    widths = []

    # Between slices
    # Slices stand in one column, so each channel is the gap between a
    # slice's north edge and the next one's south edge.
    for lower, upper, box, next_box in zip(names, names[1:], boxes, boxes[1:]):
        overlap = min(box[2], next_box[2]) - max(box[0], next_box[0])
        width = next_box[1] - box[3]
        widths.append((f"{lower} to {upper}", width))
        if overlap <= 0:
            failures.append(f"{lower} and {upper} do not stand in one column")
        if width <= 0 or width > arguments.limit:
            failures.append(f"channel {lower} to {upper} is {width:.3f} um")

    # East side
    # Bounded by the notch in the north half and by the top's own region
    # below it, where the channel opens out; only the north part is one.
    notch = layout.notch()
    east_edge = max(box[2] for box in boxes)
    if notch is None:
        failures.append("the die has no notch, so the east channel has no bound")
    else:
        width = notch[0] - east_edge
        widths.append(("east of the slices", width))
        if width <= 0 or width > arguments.limit:
            failures.append(f"east channel is {width:.3f} um")

    for label, width in widths:
        print(f"  {label:24s} {width:8.3f} um")
    verdict = "FAIL" if failures else "PASS"
    for failure in failures:
        print(f"  {failure}")
    print(f"check_channels: {verdict}, {len(widths)} channels (limit {arguments.limit:.1f} um)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
