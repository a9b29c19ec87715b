#!/usr/bin/env python3
# ==============================================================================
# check_power.py        idle and partial-load power against full load
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config  # noqa: E402
from gate_netlist import NetlistError, kit_models, read_netlist, write_simulation_copy  # noqa: E402

# Testbench run and the FIGURE prefix of its power window
WINDOWS = [("full", "workload", "full"), ("partial", "partial", "partial"), ("idle", "idle", "idle")]
STANDARD_GROUPS = ["Sequential", "Combinational", "Clock", "Pad"]
DUT_SCOPE = ["activity_dump", "bench", "dut"]
MIN_ANNOTATED = 0.95
WINDOW_TOLERANCE_NS = 0.05
BUILD_JOBS = 4
# SRAM enable pins and the clock pin that samples each
SRAM_ENABLES = {"ce_in": "clk", "wen_in": "wclk", "ren_in": "rclk"}
PERIOD_WARNING = re.compile(r"STA-1452\] clock (\S+) vcd period ([0-9.]+) differs from SDC clock period ([0-9.]+)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Testbench runs on the netlist
# ------------------------------------------------------------------------------

def build_bench(args, work):
    config = read_config(args.config)
    kit_files, modules = kit_models(config["platform_dir"])
    copy = os.path.join(work, "netlist.v")
    write_simulation_copy(args.netlist, copy, modules)
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = kit_files + [copy] + args.models + bench["files"] + [args.wrapper]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # Nets named with a leading underscore are left out of the dump unless
    # asked for, and synthesis names most nets so. The dump stops at the
    # netlist's own nets, three levels down, since the cell models' inner
    # signals would make it five times as large.
    command = shlex.split(args.sim) + ["--binary", "--timing", "--trace", "--trace-underscore",
                                       "--trace-depth", str(len(DUT_SCOPE)), "-Wno-fatal",
                                       "--top-module", "activity_dump", "-f", file_list,
                                       "-Mdir", os.path.join(work, "build"), "-o", "bench", "-j", str(BUILD_JOBS)]
    command += [f"-I{path}" for path in bench.get("inc") or []]
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode:
        raise CheckError(f"the bench did not build on the netlist, log in {log}")
    return os.path.join(work, "build", "bench"), design["clocks"][0]["period_ns"]


def run_bench(binary, period, test, log, timeout, dump=None):
    command = [binary, f"+test={test}", f"+period_ns={period}"]
    if dump:
        command += [f"+dump_file={dump[0]}", f"+dump_from_ns={dump[1]}", f"+dump_to_ns={dump[2]}"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                           timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {test} run ran past {timeout} s")
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    last = [line for line in lines if not line.startswith("- ")]
    if not last or last[-1] != "BENCH PASS":
        failure = next((line for line in lines if "BENCH FAIL" in line), last[-1] if last else "no output")
        raise CheckError(f"the {test} run fails on the netlist: {failure} (log {log})")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def window_of(figures, prefix, test):
    start, end = figures.get(f"{prefix}_start_ns"), figures.get(f"{prefix}_end_ns")
    if start is None or end is None or end <= start:
        raise CheckError(f"the {test} run prints no window {prefix}_start_ns to {prefix}_end_ns")
    return start, end


def pins_by_net(netlist):
    """Instance pins on each scalar net, bus pins by bit."""
    pins = {}
    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            for index, net in enumerate(nets):
                name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                pins.setdefault(netlist.net(net), []).append((instance.name, name))
    return pins


# Only the netlist's values are kept, since the bench's own may be of kinds,
# such as reals, that the power reader refuses.
def value_code(line):
    return line.split()[1] if line[:1] in b"bBrR" else line[1:].rstrip()


def canonical_window(raw, output, start_ns, end_ns, pins):
    """The dump of the nets, with a variable for every pin on each net, its
    first values as a $dumpvars block, which the power reader needs, and cut
    at the window's end, which becomes its last time. The cut is made here
    because a dump may go on past $dumpoff."""
    scale = None
    first = None
    scope = []
    nets = {}
    codes = set()
    definitions = []
    with open(raw, "rb") as source, open(output, "wb") as target:
        for line in source:
            text = line.decode()
            match = re.match(r"^\$timescale\s+(1|10|100)\s*(ps|ns|fs)\s+\$end", text)
            if match:
                scale = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
            words = text.split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and scope == DUT_SCOPE:
                definitions.append(text)
                codes.add(words[3].encode())
                if len(words) == 6 and words[2] == "1":
                    nets[words[4]] = words[3]
            elif words[:1] == ["$enddefinitions"]:
                break
        if scale is None or not nets:
            raise CheckError(f"{raw}: no timescale or no nets")

        target.write(f"$timescale {round(scale * 1000)}ps $end\n".encode())
        for name in DUT_SCOPE:
            target.write(f"$scope module {name} $end\n".encode())
        for text in definitions:
            target.write(text.encode())
        by_instance = {}
        for net, net_pins in pins.items():
            if net in nets:
                for instance, pin in net_pins:
                    by_instance.setdefault(instance, []).append((pin, nets[net]))
        for instance, instance_pins in by_instance.items():
            target.write(f"$scope module {instance} $end\n".encode())
            for pin, code in instance_pins:
                target.write(f"$var wire 1 {code} {pin} $end\n".encode())
            target.write(b"$upscope $end\n")
        for _ in DUT_SCOPE:
            target.write(b"$upscope $end\n")
        target.write(b"$enddefinitions $end\n")

        for line in source:
            if line.startswith(b"#"):
                first = int(line[1:])
                target.write(line + b"$dumpvars\n")
                break
        if first is None:
            raise CheckError(f"{raw}: no values")
        if abs(first * scale - start_ns) > 0.002:
            raise CheckError(f"{raw}: the dump opens at {first * scale:.3f} ns, not at {start_ns:.3f} ns")
        end = round(end_ns / scale)
        last = first
        for line in source:
            if line.startswith(b"#"):
                last = int(line[1:])
                if last >= end:
                    break
                target.write(line)
            elif line.strip() and not line.startswith(b"$") and value_code(line) in codes:
                target.write(line)
        if last < end - round(2 / scale):
            raise CheckError(f"{raw}: the dump ends at {last * scale:.3f} ns, before {end_ns:.3f} ns")
        target.write(b"#%d\n" % end)
    os.remove(raw)


def simulate(args, work):
    """The three runs go side by side, each run once for its window and once
    more to dump that window."""
    binary, period = build_bench(args, work)
    pins = pins_by_net(read_netlist(args.netlist))

    def one_window(name, test, prefix):
        figures = run_bench(binary, period, test, os.path.join(work, f"{test}.log"), args.timeout)
        start, end = window_of(figures, prefix, test)
        raw = os.path.join(work, f"{name}.raw.vcd")
        again = run_bench(binary, period, test, os.path.join(work, f"{test}.dump.log"), args.timeout,
                          (raw, start, end))
        if again != figures:
            raise CheckError(f"the {test} run changed once its dump was written")
        vcd = os.path.join(work, f"{name}.vcd")
        canonical_window(raw, vcd, start, end, pins)
        return {"test": test, "start_ns": start, "end_ns": end, "vcd": vcd}

    with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
        jobs = {name: pool.submit(one_window, name, test, prefix) for name, test, prefix in WINDOWS}
        windows = {name: job.result() for name, job in jobs.items()}
    with open(os.path.join(work, "windows.json"), "w") as handle:
        json.dump(windows, handle, indent=2)
    return windows


# ------------------------------------------------------------------------------
# SRAM accesses
# ------------------------------------------------------------------------------

def sram_instances(netlist_path, config_path):
    cells = set(read_config(config_path)["sram_cells"])
    netlist = read_netlist(netlist_path)
    macros = {name: instance.master for name, instance in netlist.instances.items() if instance.master in cells}
    if not macros:
        raise CheckError(f"{netlist_path}: no SRAM macro of {', '.join(sorted(cells))}")
    return macros


def count_accesses(vcd, macros, clock):
    """Rising edges of the clock port and, for each SRAM port, the rising
    edges of its clock pin with its enable high just before the edge. An edge
    at the window's first time is not seen, since the dump holds no value
    before it."""
    scope = []
    codes = {}
    with open(vcd, "rb") as source:
        for line in source:
            words = line.decode().split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and len(words) == 6 and words[2] == "1":
                if scope == DUT_SCOPE and words[4] == clock:
                    codes[("", clock)] = words[3]
                elif scope[:-1] == DUT_SCOPE and scope[-1] in macros:
                    codes[(scope[-1], words[4])] = words[3]
            elif words[:1] == ["$enddefinitions"]:
                break
        if ("", clock) not in codes:
            raise CheckError(f"{vcd}: no net {clock}")
        ports = []
        for instance in sorted(macros):
            found = [(enable, pin) for enable, pin in SRAM_ENABLES.items() if (instance, enable) in codes]
            if not found:
                raise CheckError(f"{vcd}: no enable pin of {instance}")
            for enable, pin in found:
                if (instance, pin) not in codes:
                    raise CheckError(f"{vcd}: no {pin} pin of {instance}")
                ports.append((instance, enable, codes[(instance, enable)].encode(), codes[(instance, pin)].encode()))

        clock_code = codes[("", clock)].encode()
        watched = {clock_code} | {port[2] for port in ports} | {port[3] for port in ports}
        value = dict.fromkeys(watched, b"x")
        edges = 0
        accesses = {(instance, enable): 0 for instance, enable, _, _ in ports}
        changes = {}

        def close_step():
            nonlocal edges
            rising = {code for code, new in changes.items() if value[code] == b"0" and new == b"1"}
            if clock_code in rising:
                edges += 1
            for instance, enable, enable_code, clock_pin in ports:
                if clock_pin in rising and value[enable_code] == b"1":
                    accesses[(instance, enable)] += 1
            value.update(changes)
            changes.clear()

        for line in source:
            head = line[:1]
            if head == b"#":
                close_step()
            elif head and head in b"01xXzZ":
                code = line[1:].rstrip()
                if code in watched:
                    changes[code] = head.lower()
        close_step()

    usage = {}
    for (instance, enable), count in accesses.items():
        usage.setdefault(instance, {"cell": macros[instance], "accesses": {}})["accesses"][enable] = count
    return edges, usage


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def start_sessions(args, windows, work):
    """One timing session for each window, side by side, each reporting every
    corner."""
    sessions = []
    for name, _, _ in WINDOWS:
        for corner in args.corners:
            path = os.path.join(work, f"{name}.{corner}.power.json")
            if os.path.exists(path):
                os.remove(path)
        path = os.path.join(work, f"{name}.annotation.txt")
        if os.path.exists(path):
            os.remove(path)
        env = dict(os.environ, CHECK_OUT=work, CHECK_CORNERS=" ".join(args.corners),
                   CHECK_NETLIST=os.path.abspath(args.netlist),
                   CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "",
                   CHECK_WINDOWS=f"{name} {windows[name]['vcd']}")
        log = os.path.join(work, f"{name}.power.log")
        handle = open(log, "w")
        try:
            process = subprocess.Popen([args.openroad, "-no_init", "-exit", args.tcl], env=env, stdout=handle,
                                       stderr=subprocess.STDOUT)
        except OSError as error:
            stop_sessions(sessions)
            raise CheckError(f"the timing tool did not start: {error}")
        sessions.append((name, process, handle, log))
    return sessions


def stop_sessions(sessions):
    for _, process, handle, _ in sessions:
        if process.poll() is None:
            process.kill()
            process.wait()
        handle.close()


def group_sum(groups, kind):
    return 1e3 * sum(groups[group][kind] for group in STANDARD_GROUPS)


def report_power(args, sessions, work):
    """A clock whose toggles in a dump disagree with the constraints is noted,
    since the power tool takes the clock rates from the constraints."""
    periods = {}
    for name, process, handle, log in sessions:
        try:
            result = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the power analysis of {name} ran past {args.timeout} s")
        handle.close()
        with open(log) as text:
            lines = text.readlines()
        errors = [line.strip() for line in lines if re.match(r"^\[ERROR|^Error", line)]
        if result or errors:
            raise CheckError(f"the power analysis of {name} failed: {errors[0] if errors else result} (log {log})")
        periods[name] = [match.groups() for match in (PERIOD_WARNING.search(line) for line in lines) if match]

    figures = {corner: {} for corner in args.corners}
    for name, _, _ in WINDOWS:
        with open(os.path.join(work, f"{name}.annotation.txt")) as handle:
            counts = {}
            for line in handle:
                match = re.match(r"^(\w+)\s+(\d+)\s*$", line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
        if "unannotated" not in counts or "vcd" not in counts:
            raise CheckError(f"{name}: no annotation counts")
        share = counts["vcd"] / max(1, counts["vcd"] + counts["unannotated"])
        for corner in args.corners:
            with open(os.path.join(work, f"{name}.{corner}.power.json")) as handle:
                groups = json.load(handle)
            standard = group_sum(groups, "total")
            total = 1e3 * groups["Total"]["total"]
            macro = 1e3 * groups["Macro"]["total"]
            if not standard > 0 or abs(standard + macro - total) > 1e-3 * total:
                raise CheckError(f"{name} at {corner}: power groups do not add up")
            figures[corner][name] = {"standard_mw": standard, "internal_mw": group_sum(groups, "internal"),
                                     "switching_mw": group_sum(groups, "switching"),
                                     "leakage_mw": group_sum(groups, "leakage"),
                                     "clock_mw": 1e3 * groups["Clock"]["total"], "macro_view_mw": macro,
                                     "annotated": share,
                                     "periods": periods[name]}
    return figures


# ------------------------------------------------------------------------------
# Reference run
# ------------------------------------------------------------------------------

def parse_shares(items):
    shares = {}
    for item in items:
        corner, _, share = item.partition("=")
        try:
            shares[corner] = float(share)
        except ValueError:
            shares[corner] = 0
        if not corner or not shares[corner] > 0:
            raise CheckError(f"--full-share {item} is not CORNER=SHARE")
    return shares


def read_reference(path, shares):
    with open(path) as handle:
        try:
            reference = json.load(handle)
        except ValueError as error:
            raise CheckError(f"{path} is not JSON ({error})")
    full = {}
    for corner in shares:
        try:
            full[corner] = float(reference["power"][corner]["full"]["standard_mw"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: no full-load cell power at {corner}")
        if not full[corner] > 0:
            raise CheckError(f"{path}: no full-load cell power at {corner}")
    return reference, full


def compare_windows(path, reference, windows):
    for name, _, _ in WINDOWS:
        try:
            theirs = [float(reference["windows"][name][edge]) for edge in ("start_ns", "end_ns")]
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: no {name} window")
        ours = [windows[name]["start_ns"], windows[name]["end_ns"]]
        if max(abs(their - our) for their, our in zip(theirs, ours)) > WINDOW_TOLERANCE_NS:
            raise CheckError(f"the {name} window differs from the reference's, {theirs[0]:.3f} to {theirs[1]:.3f} ns "
                             f"there and {ours[0]:.3f} to {ours[1]:.3f} ns here ({path})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def print_tables(windows, figures, usage, corners):
    print(f"{'corner':6s} {'window':8s} {'run':9s} {'from ns':>10s} {'to ns':>10s} {'internal':>9s} "
          f"{'switching':>9s} {'leakage':>8s} {'cells mW':>9s} {'clock mW':>9s} {'annotated':>9s}")
    for corner in corners:
        for name, _, _ in WINDOWS:
            window = windows[name]
            figure = figures[corner][name]
            print(f"{corner:6s} {name:8s} {window['test']:9s} {window['start_ns']:10.1f} {window['end_ns']:10.1f} "
                  f"{figure['internal_mw']:9.3f} {figure['switching_mw']:9.3f} {figure['leakage_mw']:8.3f} "
                  f"{figure['standard_mw']:9.3f} {figure['clock_mw']:9.3f} {100 * figure['annotated']:8.1f}%")
    print()
    names = [name for name, _, _ in WINDOWS]
    print(f"{'SRAM accesses per cycle':40s} " + " ".join(f"{name:>8s}" for name in names))
    print(f"{'cycles':40s} " + " ".join(f"{usage[name]['cycles']:8d}" for name in names))
    for instance, macro in sorted(usage["full"]["macros"].items()):
        for enable in sorted(macro["accesses"]):
            rates = [usage[name]["macros"][instance]["accesses"][enable] / max(1, usage[name]["cycles"])
                     for name in names]
            print(f"{instance + '/' + enable:40s} " + " ".join(f"{rate:8.3f}" for rate in rates))
    print()


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power ratios on a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", help="extracted parasitics of the netlist")
    parser.add_argument("--label", default="netlist")
    parser.add_argument("--layout", default="", help="the layout the netlist comes from, for the results")
    parser.add_argument("--commit", default="", help="commit of that layout, for the results")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--wrapper", required=True, help="bench wrapper that writes the dump")
    parser.add_argument("--sim", default="", help="two-state simulator command")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tcl", required=True, help="power report script")
    parser.add_argument("--corner", default="TT", help="corner whose ratios are judged")
    parser.add_argument("--corners", nargs="*", default=[], help="corners reported beside it")
    parser.add_argument("--idle-max", type=float, required=True)
    parser.add_argument("--partial-max", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--windows", help="windows.json of an earlier run, whose dumps are judged again")
    parser.add_argument("--reference", help="results.json of an earlier run, whose full-load power sets the bars")
    parser.add_argument("--full-share", nargs="*", metavar="CORNER=SHARE",
                        help="bar as a share of the reference's full-load cell power, reported at each corner named")
    args = parser.parse_args()

    # The judged corner is read first, so that its figures do not depend on
    # the others.
    args.corners = [args.corner] + [corner for corner in args.corners if corner != args.corner]
    results = os.path.join(args.out, "results.json")
    sessions = []
    reference = None
    try:
        os.makedirs(args.out, exist_ok=True)
        if os.path.exists(results):
            os.remove(results)
        if bool(args.reference) != bool(args.full_share):
            raise CheckError("--reference and --full-share go together")
        if args.reference:
            shares = parse_shares(args.full_share)
            reference, reference_full = read_reference(args.reference, shares)
            args.corners += [corner for corner in shares if corner not in args.corners]
        with open(args.design) as handle:
            clock = json.load(handle)["clocks"][0]
        if args.windows:
            with open(args.windows) as handle:
                windows = json.load(handle)
        else:
            if not args.sim:
                raise CheckError("no simulator given")
            windows = simulate(args, args.out)
        if reference:
            compare_windows(args.reference, reference, windows)
        macros = sram_instances(args.netlist, args.config)
        sessions = start_sessions(args, windows, args.out)
        # Smallest dump first, so that a damaged one stops the check early
        usage = {}
        for name, _, _ in reversed(WINDOWS):
            edges, counts = count_accesses(windows[name]["vcd"], macros, clock["port"])
            cycles = round((windows[name]["end_ns"] - windows[name]["start_ns"]) / clock["period_ns"])
            usage[name] = {"cycles": cycles, "edges": edges, "macros": counts}
        figures = report_power(args, sessions, args.out)
    except (OSError, KeyError, ValueError, NetlistError, CheckError, subprocess.SubprocessError) as error:
        stop_sessions(sessions)
        print(f"POWER FAIL: cannot run: {error}")
        return 2

    print_tables(windows, figures, usage, args.corners)

    faults = []
    judged = figures[args.corner]
    for name, figure in judged.items():
        for clock_name, dumped, constrained in figure["periods"]:
            faults.append(f"{clock_name} toggles in the {name} dump at a period of {float(dumped):.1f} ps, "
                          f"not the {float(constrained):.0f} ps of the constraints")
    low = [name for name, figure in judged.items() if figure["annotated"] < MIN_ANNOTATED]
    if low:
        faults.append(f"activity on under {100 * MIN_ANNOTATED:.0f}% of pins in {', '.join(low)}")

    limits = {"idle": args.idle_max, "partial": args.partial_max}
    ratios = {corner: {name: figures[corner][name]["standard_mw"] / figures[corner]["full"]["standard_mw"]
                       for name in limits} for corner in args.corners}
    for name, limit in limits.items():
        ratio = ratios[args.corner][name]
        state = "pass" if ratio <= limit else "FAIL"
        print(f"{state}  {name} {100 * ratio:.1f}% of full load at {args.corner} (at most {100 * limit:.0f}%)")
        if ratio > limit:
            faults.append(f"{name} {100 * ratio:.1f}% of full load, over {100 * limit:.0f}%")
    if reference:
        bars = {corner: share * reference_full[corner] for corner, share in shares.items()}
        for corner, bar in bars.items():
            load = figures[corner]["full"]["standard_mw"]
            state = "pass" if load <= bar else "FAIL"
            print(f"{state}  full load {load:.3f} mW at {corner}, at most {100 * shares[corner]:g}% of "
                  f"{reference_full[corner]:.3f} mW ({bar:.3f})")
            if load > bar:
                faults.append(f"full load at {corner} over its bar, {load:.3f} mW against {bar:.3f} mW")
    for name, _, _ in WINDOWS:
        if abs(usage[name]["edges"] - usage[name]["cycles"]) > 1:
            faults.append(f"the {name} dump holds {usage[name]['edges']} rising edges of {clock['port']} "
                          f"in {usage[name]['cycles']} cycles")
    others = [f"{corner} idle {100 * ratios[corner]['idle']:.1f}%, partial {100 * ratios[corner]['partial']:.1f}%"
              for corner in args.corners[1:]]
    for corner, line in zip(args.corners[1:], others):
        print(f"note  {line} of {figures[corner]['full']['standard_mw']:.3f} mW at {corner}, not judged")

    full = judged["full"]["standard_mw"]
    where = f"{args.label}, {args.corner}, " + ("extracted parasitics" if args.spef else "no parasitics")
    summary = (f"idle {100 * ratios[args.corner]['idle']:.1f}%, partial {100 * ratios[args.corner]['partial']:.1f}% "
               f"of {full:.3f} mW full-load cell power ({where})")
    if reference:
        source = " ".join(word for word in (reference.get("layout"), reference.get("commit")) if word)
        summary += ("; full load at most " + ", ".join(f"{100 * share:g}% at {corner} ({bars[corner]:.3f} mW)"
                                                       for corner, share in shares.items())
                    + f" of {source or 'the reference'} ({args.reference})")
    if others:
        summary += f"; not judged: {'; '.join(others)}"
    verdict = "FAIL" if faults else "PASS"

    record = {"label": args.label, "layout": args.layout, "commit": args.commit, "netlist": args.netlist,
              "spef": args.spef or "", "corner": args.corner, "corners": args.corners,
              "period_ns": clock["period_ns"], "limits": limits, "windows": windows, "power": figures,
              "ratios": ratios, "sram": usage}
    if reference:
        record["reference"] = {"results": args.reference, "layout": reference.get("layout", ""),
                               "commit": reference.get("commit", ""), "shares": shares,
                               "full_mw": reference_full, "bars_mw": bars}
    record.update(verdict=verdict, faults=faults)
    with open(results, "w") as handle:
        json.dump(record, handle, indent=2)

    if faults:
        print(f"POWER FAIL: {'; '.join(faults)}; {summary}")
        return 1
    print(f"POWER PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
