#!/usr/bin/env python3
"""Leakage at TT by group, from a sign-off power run's instances.tsv."""

import csv
import sys

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def group(cell):
    if cell == "eid_tile":
        return "tiles (the view carries no leakage)"
    if cell.startswith("fakeram7_"):
        return "SRAMs (typical-only model, estimate)"
    if cell.startswith(PHYSICAL):
        return "fill, tap and decap cells"
    return "logic cells"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: leakage_split.py SIGNOFF_OUT/power/instances.tsv")
    totals = {}
    counts = {}
    with open(sys.argv[1], newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"cell", "leakage_w"} <= set(reader.fieldnames):
            sys.exit(f"{sys.argv[1]}: no cell and leakage_w columns")
        for row in reader:
            try:
                leakage = float(row["leakage_w"])
            except (TypeError, ValueError):
                sys.exit(f"{sys.argv[1]}: line {reader.line_num} has no leakage figure")
            name = group(row["cell"])
            totals[name] = totals.get(name, 0.0) + leakage
            counts[name] = counts.get(name, 0) + 1
    if not totals:
        sys.exit(f"{sys.argv[1]}: no instances")
    for name in sorted(totals):
        print(f"{name:40s} {counts[name]:9d} {totals[name] * 1e6:10.2f} uW")
    print(f"{'all':40s} {sum(counts.values()):9d} {sum(totals.values()) * 1e6:10.2f} uW")


if __name__ == "__main__":
    main()
