#!/usr/bin/env python3
# ==============================================================================
# check_recovery.py        leakage recovery swaps against the control units
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (InputError, Report, natural, read_config, read_def, read_lef, statements,  # noqa: E402
                             unescape)
from gate_netlist import NetlistError, read_netlist  # noqa: E402

FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KINDS = [("SL", "L"), ("L", "R"), ("SL", "R")]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|INV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_DATA = {"CLK", "SE", "SI"}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def clock_nets(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index + 1 for index, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line)), None)
    if start is None:
        raise InputError(f"{path}: no NETS section")
    names = set()
    for text in statements(lines, start):
        match = re.match(r"\s*-\s+(\S+)", text)
        if match and re.search(r"\+\s+USE\s+CLOCK\b", text):
            names.add(unescape(match.group(1)))
    return names


def direction(cell, pin):
    """Input or output, for a bus pin of a macro by its bits"""
    for kind, pins in (("output", cell.outputs), ("input", cell.inputs)):
        if pin in pins or any(bit.startswith(pin + "[") for bit in pins):
            return kind
    return None


def unit_of(name):
    return name.split(".")[0] if "." in name else "logic"


# ------------------------------------------------------------------------------
# Control units
# ------------------------------------------------------------------------------

def control_cells(netlist, cells, config, clocks):
    """Cells on a data path that starts or ends outside the recovery units,
    traced forward and back from the registers, macros, clock gates and ports
    of every other unit."""
    patterns = config["recover_units"]
    macros = set(config["sram_cells"])

    def in_units(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    def stops(instance):
        return instance.master in macros or SEQUENTIAL.match(instance.master) is not None

    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            raise InputError(f"{instance.master} of {instance.name} has no LEF view")
        for pin, nets in instance.pins.items():
            if pin in NOT_DATA:
                continue
            kind = direction(cell, pin)
            if kind is None:
                raise InputError(f"{instance.master} has no pin {pin}")
            for net in {netlist.net(net) for net in nets} - clocks:
                if kind == "output":
                    drivers[net].append(instance)
                    outputs[instance.name].append(net)
                else:
                    loads[net].append(instance)
                    inputs[instance.name].append(net)

    sources = {netlist.net(port) for port, kind in netlist.ports.items() if kind == "input" and not in_units(port)}
    sinks = {netlist.net(port) for port, kind in netlist.ports.items() if kind != "input" and not in_units(port)}
    marked = set()
    for instance in netlist.instances.values():
        if stops(instance) and not in_units(instance.name):
            marked.add(instance.name)
            sources.update(outputs[instance.name])
            sinks.update(inputs[instance.name])
    sources -= clocks
    sinks -= clocks

    for queue, reach, onward in ((list(sources), loads, outputs), (list(sinks), drivers, inputs)):
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance in reach.get(net, []):
                marked.add(instance.name)
                if not stops(instance):
                    queue.extend(onward[instance.name])
    return marked


def enable_tree(netlist):
    """Buffers and inverters from port scan_en to the test enables."""
    loads = defaultdict(list)
    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            if pin == "A":
                for net in nets:
                    loads[netlist.net(net)].append(instance)
    if "scan_en" not in netlist.ports:
        raise InputError("no port scan_en")
    tree = set()
    queue = [netlist.net("scan_en")]
    while queue:
        net = queue.pop()
        for instance in loads.get(net, []):
            if BUFFER.match(instance.master) and instance.name not in tree:
                tree.add(instance.name)
                queue.extend(netlist.net(out) for out in instance.pins.get("Y", []))
    return tree


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Vt swaps of the leakage recovery against the control units.")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl, FLOW_SETTINGS over it)")
    parser.add_argument("--before", required=True, help="DEF of the database before the recovery")
    parser.add_argument("--after", required=True, help="DEF of the final layout")
    parser.add_argument("--netlist", required=True, help="Verilog of the final layout")
    parser.add_argument("--label", default="layout")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        fill = set(config["fill_cells"])
        lefs = [os.path.join(config["lef_dir"], f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                for flavor in config["vt_flavors"]]
        lefs += [os.path.join(config["lef_dir"], f"{cell}.lef") for cell in config["sram_cells"]]
        cells = {}
        read_lef(lefs, cells)
        before = read_def(args.before)
        after = read_def(args.after)
        clocks = clock_nets(args.before)
        if not clocks:
            raise InputError(f"{args.before}: no net with USE CLOCK")
        netlist = read_netlist(args.netlist)
        control = control_cells(netlist, cells, config, clocks)
        tree = enable_tree(netlist)
    except (OSError, KeyError, ValueError, IndexError, InputError, NetlistError) as error:
        missing = "no setting or key " if isinstance(error, KeyError) else ""
        print(f"RECOVERY FAIL: cannot run: {missing}{error}")
        return 2

    report = Report()
    on_clock = defaultdict(list)
    for net in clocks:
        for inst, _ in before.nets.get(net, []):
            if inst != "PIN":
                on_clock[inst].append(net)

    # Cells kept in place
    def is_fill(master):
        match = FLAVOR.match(master)
        return bool(match) and match.group(1) in fill

    removed = sorted(set(before.components) - set(after.components), key=natural)
    added = sorted((name for name in set(after.components) - set(before.components)
                    if not is_fill(after.components[name]["master"])), key=natural)
    kept = set(before.components) & set(after.components)
    moved = sorted((name for name in kept if any(before.components[name][key] != after.components[name][key]
                                                 for key in ("x", "y", "orient"))), key=natural)
    report.check("cells", not removed, f"{len(before.components)} cells before the recovery, none removed"
                 + (f"; {len(removed)} removed, such as {removed[0]}" if removed else ""))
    report.check("cells", not added, "only fill cells added"
                 + (f"; {len(added)} others, such as {added[0]} ({after.components[added[0]]['master']})"
                    if added else ""))
    report.check("cells", not moved, "no cell moved or turned"
                 + (f"; {len(moved)} moved, such as {moved[0]}" if moved else ""))

    logic = {name for name, c in after.components.items() if not PHYSICAL.match(c["master"])}
    unmatched = sorted(logic ^ set(netlist.instances), key=natural)
    report.check("netlist", not unmatched, f"netlist and final layout hold the same {len(netlist.instances)} cells"
                 + (f"; {len(unmatched)} not, such as {unmatched[0]}" if unmatched else ""))

    # Swaps
    kinds = Counter()
    units = Counter()
    faults = defaultdict(list)
    swapped = 0
    tree_swaps = 0
    for name in sorted(kept, key=natural):
        old, new = before.components[name]["master"], after.components[name]["master"]
        if old == new:
            continue
        swapped += 1
        old_match, new_match = FLAVOR.match(old), FLAVOR.match(new)
        if not old_match or not new_match or old_match.group(1) != new_match.group(1):
            faults["footprint"].append(f"{name} from {old} to {new} is not a like-footprint swap")
            continue
        stem, flavors = old_match.group(1), (old_match.group(2), new_match.group(2))
        change = f"{name} {NAMES[flavors[0]]} to {NAMES[flavors[1]]}"
        if flavors not in KINDS:
            faults["threshold"].append(f"{change} lowers the threshold")
        if name.startswith("spare_"):
            faults["spares"].append(f"{change} is a spare")
        if stem.startswith("ICG"):
            faults["clock gates"].append(f"{change} is a clock gate")
        if stem.startswith("TIE"):
            faults["ties"].append(f"{change} is a tie cell")
        if name in on_clock:
            faults["clock nets"].append(f"{change} is on clock net {sorted(on_clock[name])[0]}")
        if name in tree:
            # Timed in neither mode, the scan enable tree may go to RVT whole.
            if flavors[1] != "R":
                faults["enable tree"].append(f"{change} is in the scan enable tree, which goes to RVT only")
            tree_swaps += 1
        elif name in control:
            faults["control"].append(f"{change} is in a control unit ({unit_of(name)})")
        kinds[flavors] += 1
        units["scan enable tree" if name in tree else unit_of(name)] += 1

    footprints = swapped - len(faults["footprint"])
    checks = [("footprint", f"{swapped} cells changed master, each a like-footprint swap"),
              ("threshold", f"{footprints} swaps toward a higher threshold"),
              ("spares", "no spare swapped"),
              ("clock gates", "no clock gate swapped"),
              ("ties", "no tie cell swapped"),
              ("clock nets", f"no cell on the {len(clocks)} clock nets swapped"),
              ("control", f"no cell of the control units swapped ({len(control)} control cells)"),
              ("enable tree", f"{tree_swaps} of the {len(tree)} scan enable tree cells swapped, each to RVT")]
    for group, text in checks:
        found = faults[group]
        report.check(group, not found, text + (f"; {len(found)} not, such as {found[0]}" if found else ""))

    by_kind = ", ".join(f"{NAMES[a]}->{NAMES[b]} {kinds[(a, b)]}" for a, b in KINDS)
    by_unit = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(),
                                                                     key=lambda item: (-item[1], item[0])))
    print(f"note  swaps        {by_kind}")
    print(f"note  units        {by_unit or 'none'}")
    figures = (f"{swapped} swaps ({by_kind}); by unit {by_unit or 'none'}; "
               f"{len(control)} cells in the control units, on the {args.label}")
    if report.faults:
        print(f"RECOVERY FAIL: {report.faults[0]}; {figures}")
        for fault in report.faults[1:]:
            print(f"  {fault}")
        return 1
    print(f"RECOVERY PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
