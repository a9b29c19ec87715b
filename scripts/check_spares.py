#!/usr/bin/env python3
# ==============================================================================
# check_spares.py        spare cell clusters, their ties, clocks and reach
# ==============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, Report, box_of, natural, number, read_config, read_def, read_lef  # noqa: E402
from check_recovery import direction  # noqa: E402
from check_scan import CheckError, trace_chains  # noqa: E402
from gate_netlist import NetlistError, read_netlist  # noqa: E402

SPARE = re.compile(r"^spare_c(\d\d)_(\w+)$")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def tcl_list(text):
    items = []
    word = None
    depth = 0
    for char in text:
        if char.isspace() and not depth:
            if word is not None:
                items.append(word)
                word = None
            continue
        if char == "{":
            depth += 1
            if depth == 1:
                word = word or ""
                continue
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise InputError(f"unbalanced braces in '{text}'")
            if not depth:
                continue
        word = (word or "") + char
    if depth:
        raise InputError(f"unbalanced braces in '{text}'")
    if word is not None:
        items.append(word)
    return items


class Plan:
    def __init__(self, config):
        value = config["spare_logic"]
        words = tcl_list(" ".join(value) if isinstance(value, list) else value)
        if not words or len(words) % 4:
            raise InputError("spare_logic is not a list of role, cell, low pins and high pins")
        self.logic = {}
        self.masters = {}
        for role, stem, lows, highs in zip(*[iter(words)] * 4):
            self.logic[role] = (lows.split(), highs.split())
            self.masters[role] = f"{stem}_ASAP7_75t_R"
        self.flops = [f"flop{index}" for index in range(int(config["spare_flops"]))]
        for role in self.flops:
            self.masters[role] = f"{config['spare_flop']}_ASAP7_75t_R"
        gate = f"{config['spare_gate']}_ASAP7_75t_R"
        self.masters["gate"] = gate
        self.tie_low, self.low_pin = config["tie_low"]
        self.tie_high, self.high_pin = config["tie_high"]
        self.masters["tielo"] = self.tie_low
        self.masters["tiehi"] = self.tie_high
        self.control = {"icg": gate, "clock_buffer": config["spare_clock_buffer"]}
        self.radius = number(config, "spare_radius")
        self.control_radius = number(config, "spare_control_radius")
        corners = [float(value) for value in config["spare_control_boxes"]]
        if not corners or len(corners) % 4:
            raise InputError("spare_control_boxes is not a list of x1 y1 x2 y2 boxes")
        self.boxes = [corners[index:index + 4] for index in range(0, len(corners), 4)]
        self.margin = number(config, "core_margin")
        plan = config["scan_chains"]
        self.chains = sum(int(plan[index + 1]) for index in range(0, len(plan), 2))

    def expected(self, control):
        masters = dict(self.masters)
        if control:
            masters.update(self.control)
        return masters


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Wiring:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise InputError(f"{instance.master} of {instance.name} has no LEF view")
            for pin, nets in instance.pins.items():
                kind = direction(cell, pin)
                if kind is None:
                    raise InputError(f"{instance.master} has no pin {pin}")
                for net in {netlist.net(net) for net in nets}:
                    (self.drivers if kind == "output" else self.loads)[net].append((instance.name, pin))
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.drivers[netlist.net(port)].append(("PIN", port))
            else:
                self.loads[netlist.net(port)].append(("PIN", port))

    def net(self, name, pin):
        instance = self.netlist.instances.get(name)
        nets = instance.pins.get(pin) if instance else None
        return self.netlist.net(nets[0]) if nets else None

    def trail(self, net, through_gates):
        """The nets behind a net through buffers, inverters and, for a clock,
        clock gates, each with whether it is inverted there"""
        inverted = False
        for _ in range(256):
            if net is None:
                return
            yield net, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                return
            name, pin = drivers[0]
            master = self.netlist.instances[name].master
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.net(name, "A")
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                net = self.net(name, "CLK")
            else:
                return

    def behind(self, net, target):
        return (target, False) in self.trail(net, False)

    def source(self, net, through_gates):
        last = None
        for last in self.trail(net, through_gates):
            pass
        if last is None or last[1]:
            return None
        drivers = self.drivers.get(last[0], [])
        return drivers[0][1] if len(drivers) == 1 and drivers[0][0] == "PIN" else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def gather(report, layout, plan, cells):
    clusters = defaultdict(dict)
    strangers = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            strangers.append(name)
            continue
        clusters[match.group(1)][match.group(2)] = component
    report.check("names", not strangers, "every spare named spare_cNN_<role>"
                 + (f"; {len(strangers)} not, such as {sorted(strangers, key=natural)[0]}" if strangers else ""))
    numbers = sorted(int(key) for key in clusters)
    gaps = sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))
    report.check("names", not gaps, f"clusters numbered 00 to {max(numbers, default=0):02d}"
                 + (f"; missing {', '.join(f'{gap:02d}' for gap in gaps[:5])}" if gaps else ""))
    report.check("clusters", bool(clusters), f"{len(clusters)} clusters")

    left = layout.die[0] + plan.margin
    bottom = layout.die[1] + plan.margin
    strip = [[left + x1, bottom + y1, left + x2, bottom + y2] for x1, y1, x2, y2 in plan.boxes]

    centers = {}
    for index, members in clusters.items():
        boxes = [box_of(c, cells) for c in members.values() if c["x"] is not None and c["master"] in cells]
        if not boxes:
            continue
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        centers[index] = (x, y, in_boxes(x, y, strip))
    return clusters, centers, strip


def in_boxes(x, y, boxes):
    return any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes)


def check_contents(report, clusters, centers, plan, netlist):
    mix = []
    masters = []
    unfixed = []
    in_netlist = []
    for index in sorted(clusters):
        members = clusters[index]
        prefix = f"spare_c{index}"
        control = centers.get(index, (0, 0, False))[2]
        expected = plan.expected(control)
        missing = sorted(set(expected) - set(members), key=natural)
        extra = sorted(set(members) - set(expected), key=natural)
        if missing or extra:
            mix.append(f"{prefix} ({'control strip' if control else 'outside the control strip'}) lacks "
                       f"{' '.join(missing) or 'nothing'} and holds {' '.join(extra) or 'nothing else'}")
        for role, component in sorted(members.items()):
            name = f"{prefix}_{role}"
            if role in expected and component["master"] != expected[role]:
                masters.append(f"{name} is {component['master']} (target {expected[role]})")
            if component["status"] != "FIXED":
                unfixed.append(f"{name} is {component['status']}")
            instance = netlist.instances.get(name)
            if instance is None:
                in_netlist.append(f"{name} is not in the netlist")
            elif instance.master != component["master"]:
                in_netlist.append(f"{name} is {instance.master} in the netlist")
    for name in sorted((name for name in netlist.instances if name.startswith("spare_")), key=natural):
        match = SPARE.match(name)
        if not match or match.group(2) not in clusters.get(match.group(1), {}):
            in_netlist.append(f"{name} is not in the layout")
    count = sum(len(m) for m in clusters.values())
    summary(report, "mix", mix, f"{len(clusters)} clusters hold the planned mix")
    summary(report, "masters", masters, f"{count} spares on their planned cells")
    summary(report, "masters", in_netlist, "netlist and layout hold the same spares")
    summary(report, "fixed", unfixed, f"{count} spares FIXED")


def summary(report, group, faults, text):
    report.check(group, not faults, text + (f"; {len(faults)} not, such as {faults[0]}" if faults else ""))


def check_wiring(report, clusters, plan, wiring, cells, gate_enable="low", used=()):
    ties = []
    outputs = []
    enables = []
    clocks = []
    tied = 0
    for index in sorted(clusters):
        members = clusters[index]
        prefix = f"spare_c{index}"
        low, high = f"{prefix}_low", f"{prefix}_high"
        for role, net, pin in (("tielo", low, plan.low_pin), ("tiehi", high, plan.high_pin)):
            drivers = wiring.drivers.get(net, [])
            if drivers != [(f"{prefix}_{role}", pin)]:
                ties.append(f"{net} driven by {', '.join(f'{d[0]}/{d[1]}' for d in drivers) or 'nothing'}")
        clock = f"{prefix}_clock"
        drivers = wiring.drivers.get(clock, [])
        if drivers != [(f"{prefix}_gate", "GCLK")]:
            clocks.append(f"{clock} driven by {', '.join(f'{d[0]}/{d[1]}' for d in drivers) or 'nothing'}")

        def expect(name, pin, target, faults):
            net = wiring.net(name, pin)
            if net != target:
                faults.append(f"{name} {pin} on {net or 'nothing'} (target {target})")

        def unloaded(name, master):
            for pin in sorted(cells[master].outputs):
                net = wiring.net(name, pin)
                loads = wiring.loads.get(net, []) if net else []
                if loads:
                    outputs.append(f"{name} {pin} drives {loads[0][0]}/{loads[0][1]}")

        for role, component in members.items():
            name = f"{prefix}_{role}"
            master = component["master"]
            if master not in cells or name not in wiring.netlist.instances or name in used:
                continue
            if role in plan.logic:
                lows, highs = plan.logic[role]
                for pin in sorted(cells[master].inputs):
                    target = low if pin in lows else high if pin in highs else "a tie net"
                    expect(name, pin, target, ties)
                    tied += 1
                unloaded(name, master)
            elif role in plan.flops:
                expect(name, "D", low, ties)
                tied += 1
                if not wiring.behind(wiring.net(name, "CLK"), clock):
                    clocks.append(f"{name} CLK on {wiring.net(name, 'CLK') or 'nothing'}, not on {clock}")
            elif role in ("gate", "icg"):
                expect(name, "ENA", high if role == "gate" and gate_enable == "high" else low, ties)
                tied += 1
                source = wiring.source(wiring.net(name, "CLK"), True)
                if source != "clk":
                    clocks.append(f"{name} CLK from {source or 'no clock port'} (target clk)")
                if role == "icg":
                    unloaded(name, master)
            elif role == "clock_buffer":
                if not wiring.behind(wiring.net(name, "A"), clock):
                    clocks.append(f"{name} A on {wiring.net(name, 'A') or 'nothing'}, not on {clock}")
                unloaded(name, master)
            if role in plan.flops or role in ("gate", "icg"):
                source = wiring.source(wiring.net(name, "SE"), False)
                if source != "scan_en":
                    enables.append(f"{name} SE from {source or 'no port'} (target scan_en)")
    summary(report, "ties", ties, f"{tied} spare inputs on their cluster's tie nets, each net driven by its tie cell")
    summary(report, "outputs", outputs, "spare outputs unloaded")
    summary(report, "enables", enables, "spare flops and gates on scan_en")
    summary(report, "clocks", clocks, "spare flops on their cluster's gate, gates traced to clk")


def check_chains(report, netlist, plan, clusters):
    chains, faults = trace_chains(netlist, plan.chains)
    chained = {stage.name for stages, _ in chains for stage in stages}
    flops = sorted((f"spare_c{n}_{role}" for n, members in clusters.items() for role in members
                    if role in plan.flops), key=natural)
    loose = [name for name in flops if name not in chained]
    report.check("scan", not faults, f"{plan.chains} chains from scan_in to scan_out"
                 + (f"; {len(faults)} faults, such as {faults[0]}" if faults else ""))
    report.check("scan", not loose, f"{len(flops)} spare flops on a chain"
                 + (f"; {len(loose)} spare flops on no scan chain, such as {loose[0]}" if loose else ""))


def check_radius(report, layout, plan, cells, centers, strip):
    worst = {True: (0.0, None), False: (0.0, None)}
    beyond = {True: 0, False: 0}
    judged = 0
    # Clusters by square of the larger radius: a cluster outside the eight
    # squares around a cell's own is farther than that radius.
    size = max(plan.radius, plan.control_radius)
    squares = defaultdict(list)
    for x, y, _ in centers.values():
        squares[(int(x // size), int(y // size))].append((x, y))
    points = [(x, y) for x, y, _ in centers.values()]

    def nearest(x, y):
        column, row = int(x // size), int(y // size)
        near = [p for i in (-1, 0, 1) for j in (-1, 0, 1) for p in squares.get((column + i, row + j), [])]
        reach = min((math.hypot(x - cx, y - cy) for cx, cy in near), default=math.inf)
        if reach > size:
            reach = min((math.hypot(x - cx, y - cy) for cx, cy in points), default=math.inf)
        return reach

    for name, component in layout.components.items():
        master = component["master"]
        if (name.startswith("spare_") or component["x"] is None or NO_LOGIC.match(master)
                or cells[master].is_block):
            continue
        box = box_of(component, cells)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        control = in_boxes(x, y, strip)
        reach = nearest(x, y)
        judged += 1
        if reach > (plan.control_radius if control else plan.radius):
            beyond[control] += 1
        if reach >= worst[control][0]:
            worst[control] = (reach, name)
    report.check("radius", judged > 0, f"{judged} placed standard cells to hold to the radius")
    for control, limit, where in ((False, plan.radius, "outside the control strip"),
                                  (True, plan.control_radius, "in the control strip")):
        reach, name = worst[control]
        if name is None:
            continue
        report.check("radius", not beyond[control], f"{where}: farthest {reach:.1f} um from a cluster ({name}), "
                     f"at most {limit:.1f} um" + (f"; {beyond[control]} cells beyond {limit:.1f} um of every cluster"
                                                  if beyond[control] else ""))
    return worst, judged


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a layout against the flow settings.")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl, FLOW_SETTINGS over it)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog of the same layout")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--gate-enable", choices=("low", "high"), default="low",
                        help="tie of each cluster gate's functional enable")
    parser.add_argument("--used", nargs="*", default=[], help="spare cells that a metal ECO has taken")
    args = parser.parse_args()

    report = Report()
    try:
        config = read_config(args.config)
        plan = Plan(config)
        lefs = [os.path.join(config["lef_dir"], f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                for flavor in config["vt_flavors"]]
        lefs += [os.path.join(config["lef_dir"], f"{cell}.lef") for cell in config["sram_cells"]]
        cells = {}
        read_lef(lefs, cells)
        layout = read_def(args.def_file)
        unknown = {c["master"] for c in layout.components.values()} - set(cells)
        if unknown:
            raise InputError(f"cells without a LEF view: {', '.join(sorted(unknown)[:5])}")
        netlist = read_netlist(args.netlist)
        wiring = Wiring(netlist, cells)

        clusters, centers, strip = gather(report, layout, plan, cells)
        check_contents(report, clusters, centers, plan, netlist)
        missing_used = [name for name in args.used if name not in netlist.instances]
        if missing_used:
            raise InputError(f"used spare cells not in the netlist: {' '.join(missing_used)}")
        check_wiring(report, clusters, plan, wiring, cells, args.gate_enable, set(args.used))
        check_chains(report, netlist, plan, clusters)
        worst, judged = check_radius(report, layout, plan, cells, centers, strip)
    except (OSError, KeyError, ValueError, IndexError, InputError, NetlistError, CheckError) as error:
        missing = "no setting or key " if isinstance(error, KeyError) else ""
        print(f"SPARES FAIL: cannot run: {missing}{error}")
        return 2

    spares = [c for members in clusters.values() for c in members.values()]
    area = sum(cells[c["master"]].width * cells[c["master"]].height for c in spares)
    control = sum(1 for center in centers.values() if center[2])
    reaches = []
    for inside, limit, where in ((False, plan.radius, "outside"), (True, plan.control_radius, "inside")):
        reach, name = worst[inside]
        reaches.append(f"{reach:.1f} um {where} the control strip ({name}, at most {limit:.1f})" if name
                       else f"no placed cell {where} the control strip")
    reach = f"farthest cell {reaches[0]}, {reaches[1]}, of {judged}" if judged else "no"
    taken = f", {len(args.used)} taken by the ECO" if args.used else ""
    figures = (f"{len(clusters)} clusters ({control} in the control strip), {len(spares)} cells{taken}, {area:.1f} um2; "
               f"{reach} placed cells on the {args.label}")
    if report.faults:
        print(f"SPARES FAIL: {report.faults[0]}; {figures}")
        for fault in report.faults[1:]:
            print(f"  {fault}")
        return 1
    print(f"SPARES PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
