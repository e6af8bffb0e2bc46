#!/usr/bin/env python3
# =====================================================================
# check_utilization.py : slice standard-cell utilization against target
# =====================================================================
import argparse
import sys

import layout_views


def main():
    parser = argparse.ArgumentParser(description="standard-cell area over the core area less macro area")
    parser.add_argument("--def", dest="def_file", required=True, help="placed slice DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--target", type=float, default=46.0, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target in points")
    arguments = parser.parse_args()

    layout = layout_views.read_def(arguments.def_file)
    macros = layout_views.read_lef(arguments.lef)

    # Core area
    # The slice's core is a rectangle: the box around its rows and macros.
    row_height = min((macro.height for macro in macros.values()
                      if macro.kind.startswith("CORE") and macro.height), default=0.27)
    edges = []
    for name, x, y, orient, count, step in layout.rows:
        edges.append((x, y, x + count * step / layout.units, y + row_height))
    for name in layout.components:
        macro = macros.get(layout.components[name]["master"])
        box = layout_views.component_box(layout, macros, name)
        if macro is not None and macro.kind.startswith("BLOCK") and box:
            edges.append(box)
    if not edges:
        print("check_utilization: FAIL, the DEF has no rows")
        return 1
    core_area = (max(edge[2] for edge in edges) - min(edge[0] for edge in edges)) * \
                (max(edge[3] for edge in edges) - min(edge[1] for edge in edges))
    macro_area = 0.0
    cell_area = 0.0
    missing = set()
    for name, component in layout.components.items():
        macro = macros.get(component["master"])
        if macro is None:
            missing.add(component["master"])
            continue
        area = macro.width * macro.height
        if macro.kind.startswith("BLOCK"):
            macro_area += area
        elif not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            cell_area += area
    if missing:
        print(f"check_utilization: FAIL, no LEF for {', '.join(sorted(missing))}")
        return 1

    free_area = core_area - macro_area
    utilization = 100.0 * cell_area / free_area
    print(f"  standard cells {cell_area:12.1f} um2")
    print(f"  macros         {macro_area:12.1f} um2")
    print(f"  core           {core_area:12.1f} um2")
    verdict = "PASS" if abs(utilization - arguments.target) <= arguments.tolerance else "FAIL"
    print(f"check_utilization: {verdict}, {utilization:.2f} % against {arguments.target:.1f} % "
          f"(within {arguments.tolerance:.1f} points)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
