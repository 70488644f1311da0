#!/usr/bin/env python3
"""Summary of tools/slack_profile.tcl's endpoint list: failing endpoints by unit and path group,
a slack histogram, and the cell, wire and Vt share of the failing paths."""
import csv
import sys
from collections import Counter, defaultdict

BIN_PS = 10


def unit(name):
    parts = name.split(".")
    if parts[0] == "u_datapath" and len(parts) > 2:
        return parts[1]
    return parts[0] if len(parts) > 1 else "(top)"


def main(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    for row in rows:
        for key in ("slack_ps", "cell_ps", "wire_ps"):
            row[key] = float(row[key])
        for key in ("cells", "lvt_cells", "rvt_cells", "slvt_cells"):
            row[key] = int(row[key])
    failing = [row for row in rows if row["slack_ps"] < 0]

    print(f"Endpoints listed: {len(rows)} (slack up to {max(r['slack_ps'] for r in rows):.1f} ps)\n")
    print(f"Failing endpoints: {len(failing)}, WNS {min(r['slack_ps'] for r in rows):.1f} ps, "
          f"TNS {sum(r['slack_ps'] for r in failing):.1f} ps\n")

    # by unit
    by_unit = defaultdict(list)
    for row in failing:
        by_unit[unit(row["endpoint"])].append(row["slack_ps"])
    print("| unit | failing | WNS ps | TNS ps |\n|---|---:|---:|---:|")
    for name, slacks in sorted(by_unit.items(), key=lambda item: sum(item[1])):
        print(f"| {name} | {len(slacks)} | {min(slacks):.1f} | {sum(slacks):.1f} |")
    print()

    # by path group
    by_group = defaultdict(list)
    for row in failing:
        by_group[f"{row['start_kind']} to {row['end_kind']}"].append(row["slack_ps"])
    print("| path group | failing | WNS ps | TNS ps |\n|---|---:|---:|---:|")
    for name, slacks in sorted(by_group.items(), key=lambda item: sum(item[1])):
        print(f"| {name} | {len(slacks)} | {min(slacks):.1f} | {sum(slacks):.1f} |")
    print()

    # histogram
    bins = Counter(int((row["slack_ps"] // BIN_PS) * BIN_PS) for row in rows)
    print(f"| slack bin ps | endpoints |\n|---|---:|")
    for low in sorted(bins):
        print(f"| {low} to {low + BIN_PS} | {bins[low]} |")
    print()

    # composition of the failing paths
    if failing:
        cell = sum(r["cell_ps"] for r in failing)
        wire = sum(r["wire_ps"] for r in failing)
        cells = sum(r["cells"] for r in failing)
        lvt = sum(r["lvt_cells"] for r in failing)
        slvt = sum(r["slvt_cells"] for r in failing)
        print(f"Failing paths: cell delay {100 * cell / (cell + wire):.1f}% and wire delay "
              f"{100 * wire / (cell + wire):.1f}% of the data path, {cells / len(failing):.1f} cells a path, "
              f"of which {100 * lvt / cells:.1f}% LVT and {100 * slvt / cells:.1f}% SLVT.")
        worst = min(failing, key=lambda r: r["slack_ps"])
        print(f"\nWorst: {worst['startpoint']} to {worst['endpoint']}, {worst['slack_ps']:.1f} ps, "
              f"{worst['cells']} cells ({worst['lvt_cells']} LVT), cell {worst['cell_ps']:.1f} ps, "
              f"wire {worst['wire_ps']:.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: slack_profile.py ENDPOINTS.tsv")
    main(sys.argv[1])
