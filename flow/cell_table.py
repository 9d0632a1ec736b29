#!/usr/bin/env python3
"""Cell and area tables from Yosys 'stat -json' reports."""

import argparse
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_buf_")
MACRO = re.compile(r"^RM_IHPSG13_")


def load(path):
    with open(path) as handle:
        return json.load(handle)


def split_name(name):
    """'\\type$top.a.b' gives ('type', 'a.b'); the top module gives (name, '')."""
    name = name.lstrip("\\")
    if "$" not in name:
        return name, ""
    module, path = name.split("$", 1)
    return module, path.partition(".")[2]


def unit_of(path):
    """The first instance below the top that holds this path, with the generate scope around it."""
    parts = []
    for part in path.split("."):
        parts.append(part)
        if part.startswith("u_"):
            break
    return ".".join(parts)


def leaf_counts(module):
    counts = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "buffers": 0, "macros": 0}
    for cell, number in module["num_cells_by_type"].items():
        if cell.startswith("$") or cell.startswith("\\"):
            continue
        if MACRO.match(cell):
            counts["macros"] += number
            continue
        counts["cells"] += number
        counts["flops"] += number if FLOP.match(cell) else 0
        counts["gates"] += number if GATE.match(cell) else 0
        counts["buffers"] += number if BUFFER.match(cell) else 0
    return counts


def standard_area(module, areas):
    return sum(areas.get(cell, 0.0) * number for cell, number in module["num_cells_by_type"].items())


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def by_unit(stat, areas):
    units = {}
    for name, module in stat["modules"].items():
        kind, path = split_name(name)
        key = unit_of(path) if path else "(top)"
        row = units.setdefault(key, {"module": "klodzko" if key == "(top)" else None, "depth": 1 << 30,
                                     "cells": 0, "area": 0.0, "flops": 0, "gates": 0, "buffers": 0, "macros": 0})
        depth = path.count(".")
        if path and depth < row["depth"]:
            row["module"] = kind
            row["depth"] = depth
        counts = leaf_counts(module)
        for field in ("cells", "flops", "gates", "buffers", "macros"):
            row[field] += counts[field]
        row["area"] += standard_area(module, {c: a for c, a in areas.items() if not MACRO.match(c)})
    return units


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def unit_report(stat, areas):
    units = by_unit(stat, areas)
    rows = []
    total = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "buffers": 0, "macros": 0}
    for key in sorted(units, key=lambda name: -units[name]["area"]):
        row = units[key]
        if not row["cells"] and not row["macros"]:
            continue
        rows.append([key, row["module"], f"{row['cells']:,}", f"{row['area']:,.0f}", f"{row['flops']:,}",
                     row["gates"], row["buffers"], row["macros"]])
        for field in total:
            total[field] += row[field]
    rows.append(["total", "", f"{total['cells']:,}", f"{total['area']:,.0f}", f"{total['flops']:,}",
                 total["gates"], total["buffers"], total["macros"]])
    header = ["instance", "module", "cells", "area um2", "flops", "clock gates", "buffers", "macros"]
    return rst_table(header, rows), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files for cell areas")
    parser.add_argument("--sweep", action="store_true", help="one row per report, labelled ENGINES=N")
    parser.add_argument("stats", nargs="+", help="stat.json files, or N=path with --sweep")
    parser.add_argument("-o", "--output", help="output file (default stdout)")
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    if arguments.sweep:
        rows = []
        for item in arguments.stats:
            engines, _, path = item.partition("=")
            _, total = unit_report(load(path), areas)
            rows.append([engines, f"{total['cells']:,}", f"{total['area']:,.0f}", f"{total['flops']:,}",
                         total["gates"]])
        text = rst_table(["ENGINES", "cells", "area um2", "flops", "clock gates"], rows)
    else:
        text, _ = unit_report(load(arguments.stats[0]), areas)

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")
    else:
        sys.stdout.write(text + "\n")


if __name__ == "__main__":
    main()
