#!/usr/bin/env python3
# =====================================================================
# check_hold_cells.py : hold buffers of a final layout against a limit
# =====================================================================
# The hold repair names each buffer it inserts hold<N>. Release 1.1 asks
# each level to end with at most half of release 1.0's: 1,750 in the
# slice (3,507 at release 1.0) and 2,350 at the top (4,782). The check
# reads the DEF's COMPONENTS section and fails on a file that it cannot
# read or a section that it cannot parse, as on a count over the limit.
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD = re.compile(r"^hold\d+$")


def count(def_file):
    """Hold buffers and all components of a DEF, by master."""
    with open(def_file) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        raise ValueError("no COMPONENTS section")
    declared = int(lines[start].split()[1])
    components = 0
    masters = {}
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        if not line.strip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            raise ValueError(f"not understood: {line.strip()[:80]}")
        components += 1
        name, master = match.groups()
        if HOLD.match(name):
            masters[master] = masters.get(master, 0) + 1
    else:
        raise ValueError("COMPONENTS section has no end")
    if components != declared:
        raise ValueError(f"{components} components, the section declares {declared}")
    return masters, components


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a final DEF against a limit")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--name", default="layout", help="name for the report")
    arguments = parser.parse_args()
    try:
        masters, components = count(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"check_hold_cells: FAIL, {arguments.name}: {error}")
        return 1
    total = sum(masters.values())
    for master in sorted(masters):
        print(f"  {master:28s} {masters[master]:6d}")
    verdict = "PASS" if total <= arguments.max else "FAIL"
    print(f"check_hold_cells: {verdict}, {arguments.name}: {total} hold buffers of {components} components, "
          f"at most {arguments.max}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
