#!/usr/bin/env python3
# ==============================================================================
# check_ideal_slack.py        ideal-clock slack of named path groups
# ==============================================================================

import argparse
import csv
import sys


class CheckError(Exception):
    pass


def read_groups(path):
    groups = {}
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(str(error))
    if not rows or "group" not in rows[0] or "slack_ps" not in rows[0]:
        raise CheckError(f"{path}: no path rows")
    for row in rows:
        try:
            slack = float(row["slack_ps"])
        except (TypeError, ValueError):
            raise CheckError(f"{path}: unreadable slack '{row['slack_ps']}' in {row['group']}")
        groups.setdefault(row["group"], []).append((slack, row["end"]))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Worst ideal-clock setup slack of path groups against a floor.")
    parser.add_argument("--table", required=True, help="path table of make compact-paths PATH_IDEAL=1")
    parser.add_argument("--min", type=float, required=True, help="floor in ps")
    parser.add_argument("--groups", nargs="+", required=True)
    args = parser.parse_args()

    try:
        groups = read_groups(args.table)
        missing = [name for name in args.groups if name not in groups]
        if missing:
            raise CheckError(f"no paths of {', '.join(missing)} in {args.table}")
    except CheckError as error:
        print(f"IDEAL FAIL: cannot run: {error}")
        return 2

    faults = []
    for name in args.groups:
        slack, end = min(groups[name])
        state = "pass" if slack >= args.min else "FAIL"
        print(f"{state}  {name}: {slack:.1f} ps at {end} (at least {args.min:.0f} ps)")
        if slack < args.min:
            faults.append(f"{name} {slack:.1f} ps")
    summary = ", ".join(f"{name} {min(groups[name])[0]:.1f} ps" for name in args.groups)
    if faults:
        print(f"IDEAL FAIL: under {args.min:.0f} ps with ideal clocks: {'; '.join(faults)}")
        return 1
    print(f"IDEAL PASS: with ideal clocks {summary}, at least {args.min:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
