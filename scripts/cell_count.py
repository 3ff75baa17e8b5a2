#!/usr/bin/env python3
"""Cell count of a flat netlist"""

import argparse
import gzip
import re
import sys


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_instances(path, known):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # Count instances of every library cell
    areas = read_areas(args.lib)
    counts = read_instances(args.netlist, areas)
    if not counts:
        print(f"error: no library cells found in {args.netlist}", file=sys.stderr)
        return 1

    # Sort them into kinds
    def total(test):
        return sum(n for cell, n in counts.items() if test(cell))

    macros = set(args.macro)
    logic = [cell for cell in counts if cell not in macros]
    figures = [
        ("cells", total(lambda c: c not in macros)),
        ("flops", total(lambda c: c.startswith(("DFF", "SDF")))),
        ("buffers", total(lambda c: c.startswith("BUF"))),
        ("inverters", total(lambda c: c.startswith("INV"))),
        ("clock_gates", total(lambda c: c.startswith("ICG"))),
        ("macros", total(lambda c: c in macros)),
        ("cell_area_um2", round(sum(counts[c] * areas[c] for c in logic), 1)),
        ("macro_area_um2", round(sum(counts[c] * areas[c] for c in counts if c in macros), 1)),
    ]

    # Print one line a figure
    width = max(len(name) for name, _ in figures)
    for name, value in figures:
        print(f"{args.label}{name:<{width}}  {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
