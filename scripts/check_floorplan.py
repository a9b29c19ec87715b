#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py        placed design against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

LENGTH_SLACK = 0.05
AREA_SLACK = 0.015
ASPECT_SLACK = 0.02
EDGE_SLACK = 0.5


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_config(path):
    values = {}
    with open(path) as handle:
        text = handle.read()
    settings = os.environ.get("FLOW_SETTINGS", "")
    if settings:
        with open(settings) as handle:
            text += "\n" + handle.read()
    lines = []
    for line in text.splitlines():
        if lines and lines[-1].count("{") > lines[-1].count("}"):
            lines[-1] += " " + line.strip()
        else:
            lines.append(line)
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
        value = re.sub(r"\$(\w+)", lambda m: str(values.get(m.group(1), m.group(0))), value)
        if value.startswith("{") and value.endswith("}"):
            values[name] = value[1:-1].split()
        else:
            values[name] = value
    return values


def number(config, name):
    return float(config[name])


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.is_block = False
        self.inputs = set()
        self.outputs = set()
        self.pin_x = []


def read_lef(paths, cells):
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        cell = None
        pin = None
        direction = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                continue
            elif words[0] == "SIZE":
                cell.width = float(words[1])
                cell.height = float(words[3])
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                cell.is_block = True
            elif words[0] == "PIN":
                pin = words[1]
                direction = None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
                if direction == "INPUT":
                    cell.inputs.add(pin)
                elif direction == "OUTPUT":
                    cell.outputs.add(pin)
            elif words[0] == "RECT" and pin and direction in ("INPUT", "OUTPUT"):
                cell.pin_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.signal_layers = set()


def unescape(name):
    return name.replace("\\", "")


def statements(lines, start):
    text = []
    for line in lines[start:]:
        if line.startswith("END "):
            break
        text.append(line)
    return " ".join(text).split(";")


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        lines = handle.read().splitlines()
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout.scale = float(words[3])
        elif words[0] == "DIEAREA":
            points = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            layout.die = [value / layout.scale for value in points[:4]]
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count, step = int(words[7]), float(words[11])
            layout.rows.append((x / layout.scale, y / layout.scale, count * step / layout.scale))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 3:
            sections[words[0]] = index + 1
    if layout.die is None or "COMPONENTS" not in sections or "PINS" not in sections:
        raise InputError(f"{path}: no die, components or pins")

    for text in statements(lines, sections["COMPONENTS"]):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", text)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        layout.components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / layout.scale if place else None,
            "y": float(place.group(3)) / layout.scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(value) / layout.scale for value in halo.groups()] if halo else None,
        }

    for text in statements(lines, sections["PINS"]):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", text)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layout.pins[unescape(name)] = {
            "net": unescape(net),
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": float(place.group(1)) / layout.scale if place else None,
            "y": float(place.group(2)) / layout.scale if place else None,
        }

    if "BLOCKAGES" in sections:
        for text in statements(lines, sections["BLOCKAGES"]):
            if "PLACEMENT" not in text:
                continue
            points = [float(value) / layout.scale for value in re.findall(r"-?\d+", text.split("RECT")[-1])]
            if len(points) >= 4:
                layout.blockages.append(("SOFT" in text, points[:4]))

    if "NETS" in sections:
        for text in statements(lines, sections["NETS"]):
            match = re.match(r"\s*-\s+(\S+)(.*)", text)
            if not match:
                continue
            name, rest = match.groups()
            terminals = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
            layout.nets[unescape(name)] = terminals
            layout.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))

    if "SPECIALNETS" in sections:
        for text in statements(lines, sections["SPECIALNETS"]):
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                words = segment.split()
                shape = re.search(r"\+\s+SHAPE\s+(\w+)", segment)
                if int(words[1]) > 0 and segment.count("(") >= 2 and not (shape and shape.group(1) == "DRCFILL"):
                    layout.special_layers.add(words[0])
    return layout


def read_netlist_area(path, cells):
    with open(path) as handle:
        text = handle.read()
    area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        if master in cells and not cells[master].is_block:
            area += cells[master].width * cells[master].height
    return area


# Fill and decap cells hold no logic and are left out of the utilization.
PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def standard_cell_area(layout, cells):
    return sum(cells[c["master"]].width * cells[c["master"]].height for c in layout.components.values()
               if c["master"] in cells and not cells[c["master"]].is_block and not PHYSICAL.match(c["master"]))


def read_die_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            if "max" not in goal:
                raise InputError(f"{path}: the goal on die_area_um2 has no max")
            return goal.get("min", 0.0), goal["max"]
    raise InputError(f"{path}: no goal on die_area_um2")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []

    def check(self, group, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {group:12s} {text}")
        if not passed:
            self.faults.append(f"{group}: {text}")


def box_of(component, cells):
    cell = cells[component["master"]]
    width, height = cell.width, cell.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def pin_side(cell, orient):
    west = sum(cell.pin_x) / len(cell.pin_x) < cell.width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def check_outline(report, layout, config, first_area, die_goal, cells, macros):
    margin = number(config, "core_margin")
    die = layout.die
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = number(config, "aspect")
    report.check("outline", abs(width / height - aspect) <= ASPECT_SLACK * aspect,
                 f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {aspect})")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    goal = f"{die_goal[0]:.0f} to {die_goal[1]:.0f}" if die_goal[0] > 0 else f"at most {die_goal[1]:.0f}"
    report.check("outline", die_goal[0] <= die_area <= die_goal[1], f"die {die_area:.0f} um2 (goal {goal})")

    macro_area = sum(cells[m["master"]].width * cells[m["master"]].height for m in macros.values())
    start = (first_area + macro_area) / (width * height)
    target = number(config, "utilization")
    report.check("utilization", abs(start - target) <= AREA_SLACK,
                 f"starting {100 * start:.1f}% of the core with scan flops and taps (target {100 * target:g}%)")

    placed_area = sum(cells[c["master"]].width * cells[c["master"]].height
                      for c in layout.components.values() if c["master"] in cells)
    limit = number(config, "placed_util_max")
    placed = placed_area / (width * height)
    report.check("utilization", placed <= limit, f"placed {100 * placed:.1f}% (at most {100 * limit:.0f}%)")
    return core


def check_macros(report, config, cells, core, macros):
    halo = number(config, "macro_halo")
    banks = sorted((name for name, m in macros.items() if m["master"] == config["bank_cell"]), key=natural)
    report.check("macros", len(banks) == len(config["bank_orient"]), f"{len(banks)} banks of {config['bank_cell']}")

    for name, macro in sorted(macros.items()):
        box = box_of(macro, cells)
        report.check("macros", macro["status"] in ("FIXED", "COVER"), f"{name} is {macro['status']}")
        report.check("macros", box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and
                     box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6, f"{name} inside the core")
        report.check("keep-out", macro["halo"] is not None and all(abs(v - halo) < 1e-6 for v in macro["halo"]),
                     f"{name} halo {macro['halo']} um (target {halo})")

    for bank, orient in zip(banks, config["bank_orient"]):
        macro = macros[bank]
        box = box_of(macro, cells)
        report.check("orientation", macro["orient"] == DEF_ORIENT[orient],
                     f"{bank} is {macro['orient']} (target {DEF_ORIENT[orient]})")
        report.check("macros", core[3] - box[3] <= LENGTH_SLACK, f"{bank} flush with the north edge")

    channels = []
    channel = number(config, "channel_width") + 2 * halo
    for bank in banks:
        macro = macros[bank]
        box = box_of(macro, cells)
        side = pin_side(cells[macro["master"]], macro["orient"])
        others = [box_of(m, cells) for n, m in macros.items() if n != bank and m["master"] == macro["master"]]
        if side == "east":
            gaps = [other[0] - box[2] for other in others if other[0] >= box[2] - 1e-6]
            edge = core[2] - box[2]
        else:
            gaps = [box[0] - other[2] for other in others if other[2] <= box[0] + 1e-6]
            edge = box[0] - core[0]
        gap = min(gaps) if gaps else edge
        report.check("macros", gap >= channel - LENGTH_SLACK,
                     f"{bank} pins face {side} onto {gap:.2f} um (at least {channel:.2f})")
        if side == "east" and gaps:
            channels.append((box[2], box[2] + gap, box[1]))

    for key in ("tag", "replay"):
        cell = config[f"{key}_cell"]
        orients = config[f"{key}_place"][2::3]
        found = sorted((name for name, m in macros.items() if m["master"] == cell), key=natural)
        report.check("macros", len(found) == len(orients), f"{len(found)} {key} macros of {cell} ({len(orients)} planned)")
        for name, orient in zip(found, orients):
            macro = macros[name]
            box = box_of(macro, cells)
            report.check("orientation", macro["orient"] == DEF_ORIENT[orient],
                         f"{name} is {macro['orient']} (target {DEF_ORIENT[orient]})")
            south_west = (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2 and box[3] <= min(
                box_of(macros[b], cells)[1] for b in banks) - 2 * halo + LENGTH_SLACK
            report.check("macros", south_west, f"{name} in the south-west, below the banks")
    return banks, channels


def check_rows(report, layout, config, cells, macros, channels):
    halo = number(config, "macro_halo")
    shortest = number(config, "row_min_width")
    tap = config["tap_cell"]
    keep_outs = [grown(box_of(m, cells), halo - 1e-3) for m in macros.values()]
    site_height = cells[tap].height

    short = [row for row in layout.rows if row[2] < shortest - 1e-6]
    report.check("keep-out", not short, f"{len(short)} of {len(layout.rows)} row pieces under {shortest} um")
    inside = [row for row in layout.rows
              if any(overlaps([row[0], row[1], row[0] + row[2], row[1] + site_height], k) for k in keep_outs)]
    report.check("keep-out", not inside, f"{len(inside)} row pieces inside a macro's halo")

    cells_inside = [name for name, c in layout.components.items()
                    if c["master"] in cells and not cells[c["master"]].is_block and c["x"] is not None
                    and any(overlaps(box_of(c, cells), k) for k in keep_outs)]
    report.check("keep-out", not cells_inside,
                 f"{len(cells_inside)} cells inside a macro's halo" + (f", such as {cells_inside[0]}" if cells_inside else ""))

    taps = defaultdict(list)
    for c in layout.components.values():
        if c["master"] == tap and c["y"] is not None:
            taps[round(c["y"], 3)].append(c["x"])
    untapped = [row for row in layout.rows
                if not any(row[0] - 1e-6 <= x <= row[0] + row[2] for x in taps.get(round(row[1], 3), []))]
    report.check("taps", not untapped, f"{len(untapped)} row pieces without a tap")

    for left, right, bottom in channels:
        covered = any(soft and b[0] <= left + LENGTH_SLACK and b[2] >= right - LENGTH_SLACK and b[1] <= bottom <= b[3]
                      for soft, b in layout.blockages)
        report.check("keep-out", covered, f"soft blockage over the channel mouth at x {left:.1f} to {right:.1f} um")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_pins(report, layout, config, cells, macros, banks):
    die = layout.die
    halo = number(config, "macro_halo")
    bank_boxes = [box_of(macros[b], cells) for b in banks]
    bank_bottom = min(box[1] for box in bank_boxes)
    bank_east = max(box[2] for box in bank_boxes)
    pin_edges = []
    for bank in banks:
        box = box_of(macros[bank], cells)
        pin_edges.append(box[2] if pin_side(cells[macros[bank]["master"]], macros[bank]["orient"]) == "east" else box[0])
    width = die[2] - die[0]
    stretch = [float(value) * width for value in config["clock_stretch"]]
    source_from, source_label = bank_east + halo, "east of the banks"
    if "src_pin_width" in config:
        source_from = die[2] - number(config, "src_pin_width")
        source_label = f"within {number(config, 'src_pin_width'):g} um of the north-east corner"

    groups = [
        ("pins_north_axi", "AXI", "north", lambda x, y: min(pin_edges) - 1e-6 <= x <= max(pin_edges) + 1e-6,
         "between the bank channels"),
        ("pins_north_src", "source row", "north", lambda x, y: x >= source_from - 1e-6, source_label),
        ("pins_west", "edge stream", "west", lambda x, y: y <= bank_bottom - halo + 1e-6, "below the banks"),
        ("pins_east", "score stream", "east", lambda x, y: True, ""),
        ("clock_pins", "clock and reset", "south", lambda x, y: stretch[0] - 1e-6 <= x <= stretch[1] + 1e-6,
         "at the clock root"),
        ("pins_south", "register port and scan", "south", lambda x, y: True, ""),
    ]
    layer_of = {"north": config["pin_layer_ns"], "south": config["pin_layer_ns"],
                "east": config["pin_layer_ew"], "west": config["pin_layer_ew"]}

    misses = defaultdict(list)
    counts = defaultdict(int)
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((g for g in groups if any(fnmatch.fnmatchcase(name, p) for p in config[g[0]])), None)
        if group is None:
            misses["unassigned"].append(name)
            continue
        key, _, side, where, label = group
        counts[key] += 1
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        found_side = min(distances, key=distances.get)
        if distances[found_side] > EDGE_SLACK:
            found_side = "inside"
        if found_side != side or not where(x, y):
            misses[key].append(f"{name} on the {found_side} at ({x:.2f}, {y:.2f})")
        if pin["layers"] != [layer_of[side]]:
            misses[key + " layer"].append(f"{name} on {','.join(pin['layers'])}")

    for key, title, side, _, label in groups:
        report.check("pins", not misses[key], f"{counts[key]} {title} pins on the {side} edge {label}".rstrip()
                     + (f"; misses: {', '.join(misses[key][:3])}" if misses[key] else ""))
        report.check("pins", not misses[key + " layer"], f"{title} pins on {layer_of[side]}"
                     + (f"; misses: {', '.join(misses[key + ' layer'][:3])}" if misses[key + " layer"] else ""))
    report.check("pins", not misses["unassigned"], "every port has a side"
                 + (f"; not: {', '.join(misses['unassigned'][:5])}" if misses["unassigned"] else ""))

    supply = config["pin_layers_top"]
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            report.check("layers", pin["layers"] and set(pin["layers"]) == {supply},
                         f"{name} pins on {','.join(sorted(set(pin['layers'])))} (target {supply})")


def check_layers(report, layout, config):
    low, high = config["signal_layers"]
    def level(layer):
        return int(layer[1:]) if re.match(r"^M\d+$", layer) else 99
    outside = sorted(layer for layer in layout.signal_layers if not level(low) <= level(layer) <= level(high))
    report.check("layers", not outside, f"signal wires on {low} to {high}"
                 + (f"; also on {', '.join(outside)}" if outside else f" ({len(layout.signal_layers)} layers routed)"))
    extra = sorted(layout.special_layers - set(config["supply_layers"]))
    report.check("layers", not extra, f"supply wires on {', '.join(sorted(layout.special_layers, key=level))}"
                 + (f"; outside {' '.join(config['supply_layers'])}" if extra else ""))


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.pin_net = {}
        self.port_net = {}
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.cells.get(self.layout.components[inst]["master"])

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            cell = self.master(inst)
            if cell and pin in cell.outputs:
                return (inst, pin)
        return None

    def loads(self, net):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            else:
                cell = self.master(inst)
                if cell and pin in cell.inputs:
                    found.append((inst, pin))
        return found


def is_repeater(master):
    return re.match(r"^(BUF|INV|HB|CKINV)", master) is not None


def source_port(netlist, inst, pin):
    net = netlist.pin_net.get((inst, pin))
    while net is not None:
        driver = netlist.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = netlist.layout.components[driver[0]]["master"]
        if master.startswith("ICG"):
            net = netlist.pin_net.get((driver[0], "CLK"))
        elif is_repeater(master):
            net = netlist.pin_net.get((driver[0], "A"))
        else:
            return None
    return None


# The scan inputs and scan output ports that a net reaches through repeaters
def next_stage(netlist, net):
    found = []
    pending = [net]
    while pending:
        for inst, pin in netlist.loads(pending.pop()):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif is_repeater(netlist.layout.components[inst]["master"]):
                output = netlist.pin_net.get((inst, "Y"))
                if output:
                    pending.append(output)
    return found


def check_scan(report, layout, config, cells):
    netlist = Netlist(layout, cells)
    chain_plan = config["scan_chains"]
    domains = [(chain_plan[i], int(chain_plan[i + 1])) for i in range(0, len(chain_plan), 2)]
    total = sum(count for _, count in domains)
    keep_out = config["scan_keep_out"]
    scan_flops = {name for name, c in layout.components.items() if re.match(r"^SDF[HL]x", c["master"])}

    chains = []
    for index in range(total):
        port = f"scan_in[{index}]"
        net = netlist.port_net.get(port)
        flops = []
        end = None
        seen = set()
        while net is not None and len(flops) <= len(scan_flops):
            stages = next_stage(netlist, net)
            if len(stages) != 1:
                end = f"{len(stages)} next stages after {flops[-1] if flops else port}"
                break
            inst, pin = stages[0]
            if inst == "PIN":
                end = pin
                break
            if inst in seen:
                end = f"a loop at {inst}"
                break
            seen.add(inst)
            flops.append(inst)
            net = netlist.pin_net.get((inst, "QN"))
        chains.append((index, flops, end))

    report.check("scan", len(chains) == total, f"{total} chains planned")
    lengths = defaultdict(list)
    chained = set()
    start = 0
    for clock, count in domains:
        for index, flops, end in chains[start:start + count]:
            report.check("scan", end == f"scan_out[{index}]",
                         f"chain {index} runs from scan_in[{index}] to {end} through {len(flops)} flops")
            clocks = {source_port(netlist, flop, "CLK") for flop in flops}
            report.check("scan", clocks == {clock}, f"chain {index} on {', '.join(sorted(map(str, clocks)))}"
                         + ("" if clocks == {clock} else f" (target {clock})"))
            kept = [f for f in flops if any(fnmatch.fnmatchcase(f, p) for p in keep_out)]
            report.check("scan", not kept, f"chain {index} holds no synchronizer stage"
                         + (f"; holds {kept[0]}" if kept else ""))
            lengths[clock].append(len(flops))
            chained.update(flops)
        start += count
        spread = max(lengths[clock]) - min(lengths[clock]) if lengths[clock] else 0
        report.check("scan", spread <= int(config["scan_balance"]),
                     f"chains on {clock} balanced: {min(lengths[clock], default=0)} to {max(lengths[clock], default=0)} flops")

    left = sorted(scan_flops - chained, key=natural)
    report.check("scan", not left, f"{len(scan_flops)} scan flops, all on a chain"
                 + (f"; {len(left)} not, such as {left[0]}" if left else ""))

    enables = [(name, "SE") for name, c in layout.components.items()
               if re.match(r"^(SDF[HL]x|ICG)", c["master"])]
    loose = [name for name, pin in enables if source_port(netlist, name, pin) != "scan_en"]
    report.check("scan", not loose, f"{len(enables)} scan and test enables driven from scan_en"
                 + (f"; {len(loose)} not, such as {loose[0]}" if loose else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan settings.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, for the starting utilization")
    parser.add_argument("--limits", required=True, help="specification limits, for the die area goal")
    parser.add_argument("--die-goal", metavar="MIN:MAX",
                        help="die area goal in um2, for a derivative whose limits do not hold one yet")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        lef_dir = config["lef_dir"]
        flavors = config["vt_flavors"]
        lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
        lefs += [os.path.join(lef_dir, f"{cell}.lef") for cell in config["sram_cells"]]
        cells = {}
        read_lef(lefs, cells)
        layout = read_def(args.def_file)
        first = read_def(args.floorplan)
        first_area = standard_cell_area(first, cells)
        if args.die_goal:
            die_goal = tuple(float(value) for value in args.die_goal.split(":"))
            if len(die_goal) != 2:
                raise InputError(f"--die-goal {args.die_goal}: not MIN:MAX")
        else:
            die_goal = read_die_goal(args.limits)
        unknown = {c["master"] for c in layout.components.values()} - set(cells)
        if unknown:
            raise InputError(f"cells without a LEF view: {', '.join(sorted(unknown)[:5])}")
        if first_area <= 0:
            raise InputError(f"{args.floorplan}: no standard cells found")
    except (OSError, KeyError, ValueError, IndexError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    report = Report()
    macros = {name: c for name, c in layout.components.items() if cells[c["master"]].is_block}
    core = check_outline(report, layout, config, first_area, die_goal, cells, macros)
    banks, channels = check_macros(report, config, cells, core, macros)
    check_rows(report, layout, config, cells, macros, channels)
    check_pins(report, layout, config, cells, macros, banks)
    check_layers(report, layout, config)
    check_scan(report, layout, config, cells)

    if report.faults:
        print(f"FLOORPLAN FAIL: {len(report.faults)} misses")
        for fault in report.faults:
            print(f"  {fault}")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
