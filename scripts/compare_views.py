#!/usr/bin/env python3
# ==============================================================================
# compare_views.py        LEF and Liberty of two releases compared
# ==============================================================================

import argparse
import difflib
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


def closing_brace(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def liberty_arcs(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    pin = None
    for match in re.finditer(r'(\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{)|(\btiming\s*\(\s*\)\s*\{)', text):
        if match.group(1):
            pin = match.group(2)
            continue
        body = text[match.end():closing_brace(text, match.end())]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', body)
        kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', body)
        key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational")
        tables = {}
        for table in re.finditer(r'\b(%s)\s*\([^)]*\)\s*\{' % "|".join(TABLES), body):
            inner = body[table.end():closing_brace(body, table.end())]
            values = re.search(r'values\s*\((.*?)\)\s*;', inner, re.S)
            if values is None:
                raise ValueError(f"{path}: {key} {table.group(1)} has no values")
            tables[table.group(1)] = [float(x) for x in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', values.group(1))]
        arcs.setdefault(key, []).append(tables)
    if not arcs:
        raise ValueError(f"{path}: no timing arcs")
    return arcs


def compare_liberty(old_path, new_path, threshold):
    old = liberty_arcs(old_path)
    new = liberty_arcs(new_path)
    lines = []
    for key in sorted(set(old) ^ set(new)):
        lines.append(f"  {'only in the first' if key in old else 'only in the second'}: {' '.join(key)}")
    moved = []
    for key in sorted(set(old) & set(new)):
        for old_tables, new_tables in zip(old[key], new[key]):
            for name, old_values in old_tables.items():
                new_values = new_tables.get(name)
                if new_values is None or len(new_values) != len(old_values):
                    lines.append(f"  {' '.join(key)} {name}: table changed shape")
                    continue
                change = max((b - a for a, b in zip(old_values, new_values)), key=abs)
                if abs(change) >= threshold:
                    moved.append((abs(change), key, name, max(old_values), max(new_values), change))
    moved.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    count = sum(len(value) for value in old.values())
    lines.insert(0, f"{len(moved)} tables of {count} arcs moved by {threshold} or more (largest first)")
    for _, key, name, old_max, new_max, change in moved:
        pin, related, kind = key
        lines.append(f"  {pin:<18} {related:<8} {kind:<20} {name:<16} {old_max:9.2f} -> {new_max:9.2f}  ({change:+.2f})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the LEF and Liberty views of two builds.")
    parser.add_argument("--lef", nargs=2, metavar=("FIRST", "SECOND"), required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("FIRST", "SECOND"), default=[])
    parser.add_argument("--threshold", type=float, default=1.0, help="smallest change listed, in the view's units")
    args = parser.parse_args()

    try:
        with open(args.lef[0]) as handle:
            first = handle.readlines()
        with open(args.lef[1]) as handle:
            second = handle.readlines()
        report = []
        if first == second:
            report.append(f"LEF: {args.lef[1]} equals {args.lef[0]}")
        else:
            report.append(f"LEF: {args.lef[1]} differs from {args.lef[0]}")
            report += ["  " + line.rstrip("\n") for line in difflib.unified_diff(first, second, n=0)][:200]
        for old_path, new_path in args.liberty:
            report.append(f"Liberty: {old_path} against {new_path}")
            report += compare_liberty(old_path, new_path, args.threshold)
    except (OSError, ValueError) as error:
        print(f"compare_views: cannot run: {error}")
        return 2
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
