#!/usr/bin/env python3
# ==============================================================================
# path_table.py        worst paths by group, as a table
# ==============================================================================

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst setup paths of each group.")
    parser.add_argument("paths", help="tab-separated endpoints from path_groups.tcl")
    args = parser.parse_args()

    groups = {}
    try:
        with open(args.paths) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                groups.setdefault(row["group"], []).append(row)
    except (OSError, KeyError) as error:
        print(f"path_table: cannot read {args.paths}: {error}", file=sys.stderr)
        return 1
    if not groups:
        print(f"path_table: no paths in {args.paths}", file=sys.stderr)
        return 1

    missing = {"slack_ps", "depth", "skew_ps", "lvt", "rvt", "slvt", "end"} - set(next(iter(groups.values()))[0])
    if missing:
        print(f"path_table: {args.paths} has no column {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    print(f"{'Group':30s} {'Worst':>7s} {'20th':>7s} {'Depth':>7s} {'Skew':>15s} {'LVT':>4s} {'RVT':>4s} "
          f"{'SLVT':>4s}  Worst endpoint")
    for name, rows in groups.items():
        slacks = [float(row["slack_ps"]) for row in rows]
        depths = [int(row["depth"]) for row in rows]
        skews = [float(row["skew_ps"]) for row in rows]
        nth = slacks[min(19, len(slacks) - 1)]
        cells = {flavor: sum(int(row[flavor]) for row in rows) for flavor in ("lvt", "rvt", "slvt")}
        total = max(1, sum(cells.values()))
        shares = " ".join(f"{100 * cells[flavor] / total:3.0f}%" for flavor in ("lvt", "rvt", "slvt"))
        print(f"{name:30s} {slacks[0]:7.1f} {nth:7.1f} {min(depths):3d}-{max(depths):<3d} "
              f"{min(skews):6.1f} to {max(skews):5.1f} {shares}  {rows[0]['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
