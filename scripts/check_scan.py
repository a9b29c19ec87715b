#!/usr/bin/env python3
# ==============================================================================
# check_scan.py        shift simulation through every scan chain
# ==============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config  # noqa: E402
from gate_netlist import NetlistError, kit_models, read_netlist, write_simulation_copy  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF([HL])x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MARGIN = 64


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chains from the netlist
# ------------------------------------------------------------------------------

class Stage:
    def __init__(self, name, edge, inverted, clock):
        self.name = name
        self.edge = edge
        self.inverted = inverted
        self.clock = clock


def load_map(netlist):
    loads = {}
    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            for net in nets:
                loads.setdefault(netlist.net(net), []).append((instance, pin))
    for port, direction in netlist.ports.items():
        if direction == "output":
            loads.setdefault(netlist.net(port), []).append((None, port))
    return loads


def next_stages(netlist, loads, net, inverted=False, depth=0):
    """Scan inputs and scan_out ports reached from a net through buffers and
    inverters, with the inversion on the way."""
    found = []
    if depth > 64:
        raise CheckError(f"buffer loop on {net}")
    for instance, pin in loads.get(net, []):
        if instance is None:
            if pin.startswith("scan_out["):
                found.append((pin, None, inverted))
        elif pin == "SI" and SCAN_FLOP.match(instance.master):
            found.append((instance.name, instance, inverted))
        elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
            output = instance.pins.get("Y")
            if output:
                flip = bool(INVERTER.match(instance.master))
                found += next_stages(netlist, loads, netlist.net(output[0]), inverted ^ flip, depth + 1)
    return found


def clock_sources(netlist):
    """The clock port behind each net, through buffers, inverters and clock
    gates."""
    drivers = {}
    for instance in netlist.instances.values():
        for pin in ("Y", "GCLK"):
            if pin in instance.pins and (BUFFER.match(instance.master) or INVERTER.match(instance.master)
                                         or instance.master.startswith("ICG")):
                drivers[netlist.net(instance.pins[pin][0])] = instance

    def source(net, depth=0):
        if net in netlist.ports and netlist.ports[net] == "input":
            return net
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        upstream = driver.pins.get("CLK" if driver.master.startswith("ICG") else "A")
        return source(netlist.net(upstream[0]), depth + 1) if upstream else None

    return source


def trace_chains(netlist, count):
    loads = load_map(netlist)
    clock_of = clock_sources(netlist)
    chains = []
    faults = []
    for index in range(count):
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no port {port}")
        stages = []
        seen = set()
        net = netlist.net(port)
        end = None
        while True:
            found = next_stages(netlist, loads, net)
            if len(found) != 1:
                where = stages[-1].name if stages else port
                faults.append(f"chain {index}: {len(found)} scan stages follow {where}")
                break
            name, instance, inverted = found[0]
            if instance is None:
                end = (name, inverted)
                break
            if name in seen:
                faults.append(f"chain {index}: loops back to {name}")
                break
            seen.add(name)
            edge = "rise" if SCAN_FLOP.match(instance.master).group(1) == "H" else "fall"
            clock = clock_of(netlist.net(instance.pins["CLK"][0])) if "CLK" in instance.pins else None
            stages.append(Stage(name, edge, inverted, clock))
            net = netlist.net(instance.pins["QN"][0])
        if end and end[0] != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends on {end[0]}")
        chains.append((stages, end[1] if end else False))
    flops = {i.name for i in netlist.instances.values() if SCAN_FLOP.match(i.master)}
    chained = {stage.name for stages, _ in chains for stage in stages}
    if flops - chained:
        faults.append(f"{len(flops - chained)} scan flops on no chain, such as {sorted(flops - chained)[0]}")
    return chains, faults


# ------------------------------------------------------------------------------
# Expected stream
# ------------------------------------------------------------------------------

def expected_stream(stages, out_inverted, stimulus):
    """scan_out before each cycle's rising edge; None while unknown. Each
    SDFH or SDFL stage stores SI and drives QN, so it inverts."""
    state = [None] * len(stages)

    def stage_input(index, bit):
        value = bit if index == 0 else (None if state[index - 1] is None else 1 - state[index - 1])
        return None if value is None else value ^ stages[index].inverted

    def output():
        if not stages:
            return None
        return None if state[-1] is None else (1 - state[-1]) ^ out_inverted

    stream = []
    for bit in stimulus:
        stream.append(output())
        for edge in ("rise", "fall"):
            inputs = [stage_input(i, bit) for i in range(len(stages))]
            for i, stage in enumerate(stages):
                if stage.edge == edge:
                    state[i] = inputs[i]
    return stream


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def run_simulation(args, chains, work):
    config = read_config(args.config)
    files, modules = kit_models(config["platform_dir"])
    simulation_netlist = os.path.join(work, "netlist.v")
    write_simulation_copy(args.netlist, simulation_netlist, modules | set(config["sram_cells"]))

    longest = max(len(stages) for stages, _ in chains)
    cycles = 2 * longest + MARGIN
    streams = []
    for index in range(len(chains)):
        generator = random.Random(1000 + index)
        streams.append([generator.randint(0, 1) for _ in range(cycles)])
    stimulus = os.path.join(work, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[i][cycle]) for i in reversed(range(len(chains)))) + "\n")

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in files + [simulation_netlist] + args.models + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(args.sim) + ["-f", file_list, "--top", "scan_shift_tb",
                                       f"+stimulus={stimulus}", f"+cycles={cycles}"]
    if args.sdf:
        command.append(f"+sdf={os.path.abspath(args.sdf)}")
    log = os.path.join(work, "shift.log")
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {args.timeout} s")
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
    if result.returncode:
        raise CheckError(f"the simulator exited with {result.returncode}, log in {log}")
    return log, streams


def read_samples(log, chains_count):
    samples = {}
    done = None
    with open(log) as handle:
        for line in handle:
            if not line.startswith("shift "):
                continue
            match = re.match(rf"^shift (\d+) ([01xXzZ]{{{chains_count}}})\s*$", line)
            done_match = re.match(r"^shift done (\d+)\s*$", line)
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
            elif done_match:
                done = int(done_match.group(1))
            else:
                raise CheckError(f"{log}: line not understood: {line.strip()}")
    if done is None:
        raise CheckError(f"{log}: the shift did not finish")
    if sorted(samples) != list(range(done)):
        raise CheckError(f"{log}: {done} cycles, but {len(samples)} samples")
    return [samples[cycle] for cycle in range(done)]


def read_stimulus(path, chains_count):
    streams = [[] for _ in range(chains_count)]
    with open(path) as handle:
        for line in handle:
            bits = line.strip()
            if not re.fullmatch(rf"[01]{{{chains_count}}}", bits):
                raise CheckError(f"{path}: line not understood: {bits}")
            for index in range(chains_count):
                streams[index].append(int(bits[chains_count - 1 - index]))
    return streams


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a stimulus through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--sim", default="", help="four-state simulator command")
    parser.add_argument("--sdf", help="delays of the netlist")
    parser.add_argument("--label", default="netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log", help="judge this simulation log, with the stimulus beside it, instead of running")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        plan = config["scan_chains"]
        domains = [(plan[i], int(plan[i + 1])) for i in range(0, len(plan), 2)]
        count = sum(number for _, number in domains)
        netlist = read_netlist(args.netlist)
        chains, faults = trace_chains(netlist, count)
        if faults:
            for fault in faults:
                print(f"  {fault}")
            print(f"SCAN FAIL: chains broken in the {args.label}: {faults[0]}")
            return 1

        os.makedirs(args.out, exist_ok=True)
        if args.log:
            log = args.log
            streams = read_stimulus(os.path.join(os.path.dirname(args.log), "stimulus.txt"), count)
        else:
            if not args.sim:
                raise CheckError("no simulator given")
            log, streams = run_simulation(args, chains, args.out)
        samples = read_samples(log, count)
    except (OSError, KeyError, ValueError, IndexError, NetlistError, CheckError) as error:
        print(f"SCAN FAIL: cannot run: {error}")
        return 2

    misses = 0
    compared_least = None
    start = 0
    for clock, number in domains:
        for index in range(start, start + number):
            stages, out_inverted = chains[index]
            expected = expected_stream(stages, out_inverted, streams[index][:len(samples)])
            observed = [sample[count - 1 - index] for sample in samples]
            compared = 0
            first_miss = None
            for cycle, (want, got) in enumerate(zip(expected, observed)):
                if want is None:
                    continue
                compared += 1
                if got != str(want) and first_miss is None:
                    first_miss = (cycle, want, got)
            inversions = sum(stage.inverted for stage in stages) + len(stages) + out_inverted
            clocks = sorted({str(stage.clock) for stage in stages})
            enough = compared >= len(stages) + MARGIN // 2
            state = "pass" if first_miss is None and enough and clocks == [clock] else "FAIL"
            text = (f"chain {index} on {', '.join(clocks)}: {len(stages)} flops, "
                    f"{inversions % 2 and 'inverting' or 'non-inverting'}, {compared} bits compared")
            if clocks != [clock]:
                text += f"; planned on {clock} alone"
            if first_miss:
                text += f"; cycle {first_miss[0]} gave {first_miss[2]} for {first_miss[1]}"
            elif not enough:
                text += f", fewer than {len(stages) + MARGIN // 2}"
            print(f"{state}  {text}")
            if state == "FAIL":
                misses += 1
            compared_least = compared if compared_least is None else min(compared_least, compared)
        start += number

    lengths = [len(stages) for stages, _ in chains]
    figure = f"{count} chains of {min(lengths)} to {max(lengths)} flops on the {args.label}"
    if misses:
        print(f"SCAN FAIL: {misses} of {count} chains shifted wrongly; {figure}")
        return 1
    print(f"SCAN PASS: {figure}, every scan_out bit as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
