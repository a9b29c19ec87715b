#!/usr/bin/env python3
# ==============================================================================
# spare_clock_power.py        spare clock path power by group and window
# ==============================================================================

import argparse
import os
import re
import sys

ROW = re.compile(r"^\s*([-+.0-9e]+)\s+([-+.0-9e]+)\s+([-+.0-9e]+)\s+([-+.0-9e]+)\s+(\S+)\s*$")
GROUPS = ("flops", "gates", "tree_buffers", "clock_buffers")
WINDOWS = ("full", "partial", "idle")


def main():
    parser = argparse.ArgumentParser(description="Sum the spare clock path's power reports.")
    parser.add_argument("--reports", required=True, help="folder of WINDOW.GROUP.txt reports")
    parser.add_argument("--full-mw", type=float, required=True, help="full-load cell power of the layout, mW")
    args = parser.parse_args()

    totals = {}
    try:
        for window in WINDOWS:
            for group in GROUPS:
                rows = [ROW.match(line) for line in open(os.path.join(args.reports, f"{window}.{group}.txt"))]
                rows = [row for row in rows if row]
                if not rows:
                    raise ValueError(f"no instance rows in {window}.{group}.txt")
                totals[window, group] = (len(rows), sum(float(row.group(4)) for row in rows) * 1e3)
    except (OSError, ValueError) as error:
        print(f"SPARE CLOCK POWER FAIL: cannot run: {error}")
        return 2

    print(f"{'group':14s} {'cells':>6s} " + " ".join(f"{window + ' mW':>11s}" for window in WINDOWS))
    for group in GROUPS:
        cells = totals["full", group][0]
        print(f"{group:14s} {cells:6d} " + " ".join(f"{totals[window, group][1]:11.4f}" for window in WINDOWS))
    whole = {window: sum(totals[window, group][1] for group in GROUPS) for window in WINDOWS}
    print(f"{'all':14s} {'':6s} " + " ".join(f"{whole[window]:11.4f}" for window in WINDOWS))
    print(f"share of the {args.full_mw:.3f} mW full-load cell power: {100 * whole['full'] / args.full_mw:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
