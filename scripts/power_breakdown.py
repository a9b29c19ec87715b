#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py        cell power tables by class and clock branch
# ==============================================================================

import argparse
import csv
import sys
from collections import defaultdict

KINDS = ("internal", "switching", "leakage")
BRANCHES = ("lanes", "bank0", "bank1", "bank2", "bank3", "miss", "ungated", "reg_clk")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise TableError(str(error))
    needed = {"instance", "class", "branch", "unit", "internal_w", "switching_w", "leakage_w", "clock_pin_internal_w"}
    if not rows or not needed <= set(rows[0]):
        raise TableError(f"{path}: no rows or missing columns")
    return rows


def classes(rows):
    """mW by class and kind. A register's clock pin share of its internal
    power counts apart from the rest of it."""
    table = defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    branches = defaultdict(lambda: {"buffers": 0.0, "gates": 0.0, "clock pins": 0.0})
    for row in rows:
        power = {kind: 1e3 * float(row[f"{kind}_w"]) for kind in KINDS}
        pin = 1e3 * float(row["clock_pin_internal_w"])
        kind = row["class"]
        if kind == "macro":
            continue
        spare = row["unit"] == "spares"
        if spare:
            name = {"clock_buffer": "spare clock buffers", "clock_gate": "spare clock gates",
                    "register": "spare flops"}.get(kind, "spare logic")
        elif kind == "clock_buffer":
            name = "clock buffers and their nets"
        elif kind == "clock_gate":
            name = "clock gates"
        elif kind == "register":
            table["flop clock pins"]["internal"] += pin
            power["internal"] -= pin
            name = "flops, the rest"
        else:
            name = f"logic {row['unit']}"
        for kind_name in KINDS:
            table[name][kind_name] += power[kind_name]

        branch = "spares" if spare else row["branch"]
        if kind == "clock_buffer":
            branches[branch]["buffers"] += sum(power.values())
        elif kind == "clock_gate":
            branches[branch]["gates"] += sum(power.values())
        elif kind == "register" and branch != "-":
            branches[branch]["clock pins"] += pin
    return table, branches


def order(names):
    fixed = ["clock buffers and their nets", "clock gates", "flop clock pins", "flops, the rest"]
    spares = sorted(name for name in names if name.startswith("spare"))
    logic = sorted((name for name in names if name.startswith("logic")))
    return [name for name in fixed if name in names] + logic + spares


def print_tables(labels, tables):
    classes_by_label = [classes(rows) for rows in tables]
    names = set()
    for table, _ in classes_by_label:
        names |= set(table)
    width = max(len(name) for name in names) + 2

    print("Cell power by class, mW")
    header = f"{'class':{width}s}"
    for label in labels:
        header += f" {label + ' int':>12s} {'switch':>8s} {'leak':>7s} {'total':>8s}"
    if len(labels) == 2:
        header += f" {'change':>8s}"
    print(header)
    totals = [dict.fromkeys(KINDS, 0.0) for _ in labels]
    for index, (table, _) in enumerate(classes_by_label):
        for row in table.values():
            for kind in KINDS:
                totals[index][kind] += row[kind]
    for name in order(names):
        if all(sum(table.get(name, {}).values()) < 0.0005 for table, _ in classes_by_label):
            continue
        line = f"{name:{width}s}"
        sums = []
        for table, _ in classes_by_label:
            row = table.get(name, dict.fromkeys(KINDS, 0.0))
            sums.append(sum(row.values()))
            line += f" {row['internal']:12.3f} {row['switching']:8.3f} {row['leakage']:7.3f} {sums[-1]:8.3f}"
        if len(labels) == 2:
            line += f" {sums[1] - sums[0]:+8.3f}"
        print(line)
    line = f"{'total':{width}s}"
    sums = []
    for total in totals:
        sums.append(sum(total.values()))
        line += f" {total['internal']:12.3f} {total['switching']:8.3f} {total['leakage']:7.3f} {sums[-1]:8.3f}"
    if len(labels) == 2:
        line += f" {sums[1] - sums[0]:+8.3f} ({100 * (sums[1] / sums[0] - 1):+.1f}%)"
    print(line)
    print()

    print("Clock network by branch of clk, mW (buffers with their nets, gates, flop clock pins)")
    header = f"{'branch':{width}s}"
    for label in labels:
        header += f" {label + ' buf':>12s} {'gates':>8s} {'pins':>7s} {'total':>8s}"
    print(header)
    for branch in BRANCHES + ("spares",):
        line = f"{branch:{width}s}"
        for _, branches in classes_by_label:
            row = branches.get(branch, {"buffers": 0.0, "gates": 0.0, "clock pins": 0.0})
            line += f" {row['buffers']:12.3f} {row['gates']:8.3f} {row['clock pins']:7.3f} {sum(row.values()):8.3f}"
        print(line)
    return sums


def main():
    parser = argparse.ArgumentParser(description="Cell power tables from power_breakdown.tcl's output.")
    parser.add_argument("--table", nargs="+", required=True, metavar="LABEL=TSV")
    parser.add_argument("--total", nargs="*", default=[], metavar="LABEL=MW",
                        help="the power check's full-load figure, which the table must add up to")
    args = parser.parse_args()
    try:
        labels, tables = [], []
        for item in args.table:
            label, _, path = item.partition("=")
            if not path:
                raise TableError(f"{item}: not LABEL=TSV")
            labels.append(label)
            tables.append(read_table(path))
        totals = print_tables(labels, tables)
        for item in args.total:
            label, _, value = item.partition("=")
            if label not in labels:
                raise TableError(f"{item}: no table labelled {label}")
            found = totals[labels.index(label)]
            if abs(found - float(value)) > 0.0015 * float(value):
                raise TableError(f"{label}: the classes add up to {found:.3f} mW, not {float(value):.3f} mW")
    except (TableError, ValueError, KeyError) as error:
        print(f"BREAKDOWN FAIL: {error}")
        return 2
    print()
    print(f"BREAKDOWN PASS: {', '.join(f'{label} {total:.3f} mW' for label, total in zip(labels, totals))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
