#!/usr/bin/env python3
# =====================================================================
# check_vt_share.py : SLVT share of one level's standard cells
# =====================================================================
import argparse
import collections
import sys

import layout_views

FLAVORS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def flavor_of(master):
    for suffix, flavor in FLAVORS.items():
        if master.endswith(suffix):
            return flavor
    return None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="flat gate-level Verilog")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    if arguments.def_file:
        masters = [item["master"] for item in layout_views.read_def(arguments.def_file).components.values()]
        source_name = arguments.def_file
    else:
        masters = [master for _, master in layout_views.read_netlist_cells(arguments.netlist)]
        source_name = arguments.netlist

    # Taps, fill and decaps do no logic and are left out of the count.
    counts = collections.Counter()
    for master in masters:
        flavor = flavor_of(master)
        if flavor and not layout_views.is_physical(master):
            counts[flavor] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: FAIL, no standard cells in {source_name}")
        return 1

    share = 100.0 * counts["SLVT"] / total
    for flavor in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"  {flavor:5s} {counts[flavor]:8d}  {100.0 * counts[flavor] / total:6.2f} %")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"check_vt_share: {verdict}, SLVT {share:.2f} % of {total} cells (limit {arguments.limit:.1f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
