# =====================================================================
# frozen_except.py : frozen-check exceptions from an ECO cell listing
# =====================================================================
"""Prints, as a TOML list, the base cells that an ECO stage removed or
moved (its eco_cells.rpt), which the [frozen] placement check must
except, with the given patterns first. Spares and the stage's own new
cells (eco<n>_*), which its repair may remove again, are left out."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="eco_cells.rpt of the ECO stage")
    parser.add_argument("--patterns", nargs="*", default=[], help="patterns listed first")
    args = parser.parse_args()
    names = []
    for line in open(args.listing):
        words = line.split()
        if len(words) >= 2 and words[0] in ("removed", "moved") and not re.match(r"(spare|eco\d+)_", words[1]):
            names.append(words[1])
    items = list(args.patterns) + sorted(set(names))
    lines = []
    line = "except = ["
    for item in items:
        text = '"%s", ' % item.replace("\\", "\\\\").replace('"', '\\"')
        if len(line) + len(text) > 100:
            lines.append(line.rstrip())
            line = "          "
        line += text
    lines.append(line.rstrip().rstrip(",") + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
