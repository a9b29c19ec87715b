#!/usr/bin/env python3
# ==============================================================================
# leakage_table.py        leakage by cell class, unit and clock state
# ==============================================================================

import argparse
import collections
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import FLAVOR, NetlistError, read_netlist  # noqa: E402
from power_table import paragraph, table  # noqa: E402

STANDARD_GROUPS = ["Sequential", "Combinational", "Clock", "Pad"]
FLAVORS = ["R", "L", "SL"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_PREFIXES = ("fakeram", "fakeregfile")

# Share of a window that a clock pin spends low for its flop to count as
# stopped low or high
HELD = 0.95

# Largest cell masters by change, listed below the class table
TOP_MASTERS = 12

# Sums of the instances may differ from the power check's group sums by
# rounding alone.
SUM_TOLERANCE = 0.005

REPORT_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
REPORT_HEADER = [re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total$"),
                 re.compile(r"^\s*Power\s+Power\s+Power\s+Power\s+\(Watts\)$"),
                 re.compile(r"^-+$")]


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_leakage(path):
    """Leakage in W of each instance from report_power -instances."""
    if not os.path.exists(path):
        raise TableError(f"no report {path}")
    leakage = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or any(header.match(line.rstrip("\n")) for header in REPORT_HEADER):
                continue
            match = REPORT_LINE.match(line)
            try:
                value = float(match.group(3)) if match else None
            except ValueError:
                value = None
            if value is None:
                raise TableError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            leakage[unescape(match.group(5))] = value
    if not leakage:
        raise TableError(f"{path}: no instances")
    return leakage


def read_clock_pins(path):
    """Share of the window each CLK pin spends low, and where its activity
    comes from (vcd, or clock for the constraints' own)."""
    if not os.path.exists(path):
        raise TableError(f"no clock pin list {path}")
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or not words[0].endswith("/CLK"):
                raise TableError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            try:
                duty = float(words[2])
            except ValueError:
                raise TableError(f"{path}:{number}: duty not understood: {words[2]}")
            pins[words[0][:-len("/CLK")]] = (1.0 - duty, words[3])
    return pins


def read_groups(path):
    if not os.path.exists(path):
        raise TableError(f"no power check report {path}")
    with open(path) as handle:
        groups = json.load(handle)
    return sum(groups[group]["leakage"] for group in STANDARD_GROUPS)


LIBERTY_NAME = re.compile(r"_(R|L|SL)VT_(TT|SS|FF)_nldm")
LEAKAGE_SCALE = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


def read_liberty(path):
    if not os.path.exists(path):
        raise TableError(f"no Liberty file {path}")
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*(\w+)"?', text)
    scale = LEAKAGE_SCALE.get(unit.group(1)) if unit else None
    if scale is None:
        raise TableError(f"{path}: no leakage_power_unit understood")
    starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        cells[start.group(1)] = (start.end(), end)
    return text, scale, cells


def leakage_groups(body, scale):
    """Value in W and condition of each leakage_power group on VDD."""
    groups = []
    for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
        value = re.search(r"value\s*:\s*([-+0-9.eE]+)", group)
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        rail = re.search(r"related_pg_pin\s*:\s*(\w+)", group)
        if value and (not rail or rail.group(1) == "VDD"):
            groups.append((float(value.group(1)) * scale, when.group(1) if when else None))
    return groups


def read_libraries(paths, masters, flop="SDFHx1"):
    """The state mean of each master, which the kit gives as the leakage
    without a condition, and the mean of the flop over its states with CLK
    high and with CLK low, by flavour."""
    means = {}
    flop_states = {}
    for path in paths:
        text, scale, cells = read_liberty(path)
        for master in masters & cells.keys():
            groups = leakage_groups(text[slice(*cells[master])], scale)
            plain_values = [value for value, when in groups if when is None]
            if plain_values:
                means[master] = sum(plain_values)
        match = LIBERTY_NAME.search(os.path.basename(path))
        if not match or "_SEQ_" not in os.path.basename(path):
            continue
        flavor = match.group(1)
        cell = f"{flop}_ASAP7_75t_{flavor}"
        if cell not in cells:
            raise TableError(f"{path}: no cell {cell}")
        states = {"high": [], "low": []}
        for value, when in leakage_groups(text[slice(*cells[cell])], scale):
            factors = {factor.strip(" ()") for factor in re.split(r"[*&]", when or "")}
            if "CLK" in factors:
                states["high"].append(value)
            elif "!CLK" in factors:
                states["low"].append(value)
        if states["high"] and states["low"]:
            flop_states[flavor] = {state: sum(values) / len(values) for state, values in states.items()}
    return means, flop_states


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def clock_tree(netlist):
    """Cells that drive the clock pins, traced back from every CLK pin and
    every macro clock pin up to the flops, through a clock gate's CLK pin
    alone."""
    drivers = {}
    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[netlist.net(net)] = instance
    pending = []
    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            if pin == "CLK" or (instance.master.startswith(MACRO_PREFIXES) and pin.endswith("clk")):
                pending.extend(netlist.net(net) for net in nets)
    seen_nets = set()
    cells = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver.name in cells or driver.master.startswith(("SDF", "DFF", "DHL", "DLL")):
            continue
        cells.add(driver.name)
        inputs = ["CLK"] if driver.master.startswith("ICG") else [pin for pin in driver.pins if pin not in OUTPUT_PINS]
        for pin in inputs:
            pending.extend(netlist.net(net) for net in driver.pins.get(pin, []))
    return cells


def clock_state(share_low):
    if share_low >= HELD:
        return "low"
    if share_low <= 1.0 - HELD:
        return "high"
    return "running"


def clock_class(first, last):
    return "scan flops, clock " + (first if first == last else f"{first} then {last}")


def classify(netlist, clock_cells, clock_pins):
    """Class, flavour and unit of every instance. Scan flops are classed by
    the state of their clock in the first and in the last window."""
    first, last = clock_pins[0], clock_pins[-1]
    classes = {}
    for name, instance in netlist.instances.items():
        master = instance.master
        match = FLAVOR.search(master)
        flavor = match.group(1) if match else "-"
        if name.startswith("spare_"):
            kind, unit = "spare cells", "spare cells"
        elif master.startswith(MACRO_PREFIXES):
            kind, unit = "macros", name.split(".")[0]
        else:
            unit = name.split(".")[0] if "." in name else "logic"
            if master.startswith("SDF"):
                if name not in first or name not in last:
                    raise TableError(f"no clock pin activity of {name}")
                kind = clock_class(clock_state(first[name][0]), clock_state(last[name][0]))
            elif master.startswith(("DFF", "DHL", "DLL")):
                kind = "plain flops"
            elif master.startswith("ICG"):
                kind = "clock gates"
            elif name in clock_cells:
                kind = "clock buffers and inverters" if master.startswith(("BUF", "INV", "HB")) else "clock logic"
            else:
                kind = "combinational"
        classes[name] = (kind, flavor, unit, master)
    return classes


CLASS_ORDER = ["scan flops", "plain flops", "clock gates", "clock buffers and inverters", "clock logic",
               "combinational", "spare cells", "macros"]


def class_key(key):
    kind, flavor = key
    rank = next(index for index, prefix in enumerate(CLASS_ORDER) if kind.startswith(prefix))
    return rank, kind, FLAVORS.index(flavor) if flavor in FLAVORS else len(FLAVORS)


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def unsigned_zero(text):
    return text.lstrip("-") if not any(digit in "123456789" for digit in text) else text


def microwatts(value):
    return unsigned_zero(f"{1e6 * value:.3f}")


def ratio(idle, full):
    return f"{idle / full:.3f}" if full > 0 else "-"


def share(part, whole):
    return unsigned_zero(f"{100 * part / whole:.1f}%") if whole else "-"


def sums(classes, leakage, means, key):
    """Cells, leakage in each window and the library's state mean of the
    cells of each key."""
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, entry in classes.items():
        total = totals[key(entry)]
        total[0] += 1
        total[1] += leakage[0][name]
        total[2] += leakage[1][name]
        total[3] += means.get(entry[3], 0.0)
    return totals


def figures(label, count, full, idle, mean, change):
    return label + [count, microwatts(full), microwatts(idle), ratio(idle, full), microwatts(idle - full),
                    share(idle - full, change) if change else "-", ratio(full, mean), ratio(idle, mean)]


def corner_section(number, corner, windows, classes, leakage, means, checked):
    first, last = windows
    standard = {name: entry for name, entry in classes.items() if entry[0] != "macros"}
    full = sum(leakage[0][name] for name in standard)
    idle = sum(leakage[1][name] for name in standard)
    mean = sum(means[entry[3]] for entry in standard.values())
    change = idle - full

    title = f"{number} Leakage at {corner}"
    text = [title, "=" * len(title), ""]
    text += paragraph(f"The standard cells leak {microwatts(full)} uW in the {first} window and "
                      f"{microwatts(idle)} uW in the {last} window at {corner}, a ratio of {ratio(idle, full)}. "
                      f"These sums agree with the power check's within {100 * checked:.2f}%. Shares are of "
                      f"the change of {microwatts(change)} uW, and the last two columns give each window's "
                      f"leakage as a share of the library's state mean of the same cells.")

    text += paragraph(f"Table {number}.1 gives the leakage of each cell class and threshold flavour. "
                      f"Scan flops are classed by the state of their clock pin in the {first} and the "
                      f"{last} window.")
    header = ["Class", "Vt", "Cells", f"{first.capitalize()} (uW)", f"{last.capitalize()} (uW)", "Ratio",
              "Change (uW)", "Share", f"{first.capitalize()}/mean", f"{last.capitalize()}/mean"]
    rows = [figures(list(key), *totals, change if key[0] != "macros" else 0.0)
            for key, totals in sorted(sums(classes, leakage, means, lambda entry: entry[:2]).items(),
                                      key=lambda item: class_key(item[0]))]
    rows.append(figures(["standard cells", ""], len(standard), full, idle, mean, change))
    text += table(header, rows)

    text += paragraph(f"Table {number}.2 gives the standard cells' leakage by unit. Cells without a "
                      f"hierarchical name are counted as logic.")
    header = ["Unit"] + header[2:]
    rows = [figures([unit], *totals, change)
            for unit, totals in sorted(sums(standard, leakage, means, lambda entry: entry[2]).items(),
                                       key=lambda item: item[1][1] - item[1][2])]
    text += table(header, rows)

    text += paragraph(f"Table {number}.3 lists the {TOP_MASTERS} cell masters whose leakage changes most.")
    header[0] = "Cell"
    totals = sorted(sums(standard, leakage, means, lambda entry: entry[3]).items(),
                    key=lambda item: -abs(item[1][2] - item[1][1]))
    text += table(header, [figures([master], *values, change) for master, values in totals[:TOP_MASTERS]])
    return text


def flop_section(number, corners, flop_states, windows, classes, leakage, clock_pins):
    title = f"{number} Scan flop leakage by clock state"
    text = [title, "=" * len(title), ""]
    if not any(flop_states.values()):
        return text + paragraph("The library gives SDFHx1 no leakage that depends on the state of CLK.")

    stopped = clock_class("running", "low")
    text += paragraph(f"Table {number}.1 gives the leakage of one SDFHx1 from the library, as the mean over "
                      f"its states with CLK high and with CLK low, beside the mean leakage that the report "
                      f"gives the SDFHx1 flops of class \"{stopped}\" in each window.")
    header = ["Corner", "Vt", "CLK high (pW)", "CLK low (pW)", "Low/high", "Flops",
              f"{windows[0].capitalize()} (pW)", f"{windows[-1].capitalize()} (pW)"]
    rows = []
    for corner in corners:
        for flavor in FLAVORS:
            value = flop_states[corner].get(flavor)
            if not value:
                continue
            moved = [name for name, entry in classes.items()
                     if entry[3] == f"SDFHx1_ASAP7_75t_{flavor}" and entry[0] == stopped]
            means = [f"{1e12 * sum(values[name] for name in moved) / len(moved):.1f}" if moved else "-"
                     for values in leakage[corner]]
            rows.append([corner, flavor, f"{1e12 * value['high']:.1f}", f"{1e12 * value['low']:.1f}",
                         f"{value['low'] / value['high']:.3f}", len(moved)] + means)
    text += table(header, rows)

    flops = [name for name, entry in classes.items() if entry[0].startswith("scan flops")]
    text += paragraph(f"Table {number}.2 gives the mean share of each window that the scan flops' clock pins "
                      f"spend low, by class. A clock pin that the dump does not annotate takes its clock's "
                      f"activity from the constraints, with a duty of 0.5.")
    header = ["Class", "Flops", "From constraints"] + [f"Low in {window}" for window in windows]
    rows = []
    for kind in sorted({classes[name][0] for name in flops}):
        names = [name for name in flops if classes[name][0] == kind]
        rows.append([kind, len(names), sum(clock_pins[-1][name][1] == "clock" for name in names)]
                    + [f"{100 * sum(pins[name][0] for name in names) / len(names):.1f}%" for pins in clock_pins])
    text += table(header, rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="Leakage by cell class, unit and clock state in two windows.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reports", required=True, help="folder of the leakage session's reports")
    parser.add_argument("--power", required=True, help="folder of the power check, whose sums are compared")
    parser.add_argument("--windows", nargs=2, default=["full", "idle"])
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar="CORNER FILE",
                        help="a corner and its Liberty files, once for each corner")
    parser.add_argument("--label", default="netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if os.path.exists(args.out):
            os.remove(args.out)
        corners = [files[0] for files in args.liberty]
        if any(len(files) < 2 for files in args.liberty):
            raise TableError("a corner is given without Liberty files")
        netlist = read_netlist(args.netlist)
        clock_pins = [read_clock_pins(os.path.join(args.reports, f"{window}.clock_pins.txt"))
                      for window in args.windows]
        classes = classify(netlist, clock_tree(netlist), clock_pins)
        masters = {entry[3] for entry in classes.values()}
        leakage, means, flop_states, checked = {}, {}, {}, {}
        for corner, *paths in args.liberty:
            means[corner], flop_states[corner] = read_libraries(paths, masters)
            lacking = sorted({entry[3] for entry in classes.values() if entry[0] != "macros"} - means[corner].keys())
            if lacking:
                raise TableError(f"no state mean at {corner} of {', '.join(lacking[:4])}")
            leakage[corner] = []
            for window in args.windows:
                values = read_leakage(os.path.join(args.reports, f"{window}.{corner}.leakage.txt"))
                missing = sorted(set(classes) - set(values))
                extra = sorted(set(values) - set(classes))
                if missing or extra:
                    raise TableError(f"the {window} report at {corner} lacks {len(missing)} instances of the "
                                     f"netlist and holds {len(extra)} others ({(missing + extra)[0]})")
                leakage[corner].append(values)
                standard = sum(value for name, value in values.items() if classes[name][0] != "macros")
                reference = read_groups(os.path.join(args.power, f"{window}.{corner}.power.json"))
                difference = abs(standard - reference) / reference
                if difference > SUM_TOLERANCE:
                    raise TableError(f"the {window} window's sum at {corner} is {1e6 * standard:.3f} uW against "
                                     f"{1e6 * reference:.3f} uW in the power check")
                checked[corner] = max(checked.get(corner, 0.0), difference)
    except (OSError, ValueError, KeyError, NetlistError, TableError) as error:
        print(f"LEAKAGE FAIL: cannot run: {error}")
        return 2

    title = f"sddmm_engine: Leakage by cell class ({args.label})"
    text = ["=" * len(title), title, "=" * len(title), ""]
    text += paragraph(f"The leakage of every instance of the {args.label} comes from the power reports of "
                      f"the {args.windows[0]} and {args.windows[1]} windows of the power check, whose dumps "
                      f"set the state of each pin.")
    text += paragraph("The kit gives each cell one leakage figure for every state of its pins, and one "
                      "without a condition, which is their mean (the state mean). The report weighs each "
                      "state by its probability, taken from the duties of the cell's pins as if they were "
                      "independent. An output depends on its inputs, so part of that probability falls on "
                      "states that the cell cannot be in and that the library does not list. Wherever a "
                      "toggling input moves the output, the weights add up to less than one and the cell "
                      "is given less than its state mean. With every pin held steady they add up to one.")
    for number, corner in enumerate(corners, 1):
        text += corner_section(number, corner, args.windows, classes, leakage[corner], means[corner],
                               checked[corner])
    text += flop_section(len(corners) + 1, corners, flop_states, args.windows, classes, leakage, clock_pins)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
