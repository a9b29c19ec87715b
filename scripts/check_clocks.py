#!/usr/bin/env python3
# ==============================================================================
# check_clocks.py        register skew, root gate lead and port registers
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys


class CheckError(Exception):
    pass


def limits_of(words, what):
    limits = {}
    for word in words or []:
        match = re.fullmatch(r"(\w+)=([0-9.]+)", word)
        if not match:
            raise CheckError(f"{what} limit not understood: {word}")
        limits[match.group(1)] = float(match.group(2))
    return limits


def offsets_of(words):
    """MACRO:REGISTERS=PS, the latest a macro may be clocked after the mean of a group of registers."""
    offsets = []
    for word in words or []:
        match = re.fullmatch(r"([^:=]+):([^:=]+)=(-?[0-9.]+)", word)
        if not match:
            raise CheckError(f"macro offset limit not understood: {word}")
        offsets.append((match.group(1), match.group(2), float(match.group(3))))
    return offsets


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def run_reports(args):
    """One timing session a corner, side by side."""
    jobs = []
    for corner in args.corners:
        folder = os.path.join(args.out, corner)
        os.makedirs(folder, exist_ok=True)
        for name in ("clocks.txt", "skew.txt"):
            path = os.path.join(folder, name)
            if os.path.exists(path):
                os.remove(path)
        env = dict(os.environ, CHECK_OUT=folder, CHECK_CORNER=corner, CHECK_DEF=os.path.abspath(args.def_file),
                   CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "")
        log = os.path.join(folder, "clock_report.log")
        handle = open(log, "w")
        try:
            process = subprocess.Popen([args.openroad, "-threads", str(args.threads), "-no_init", "-exit", args.tcl],
                                       env=env, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            for _, started, _, _ in jobs:
                started.kill()
            raise CheckError(f"the timing tool did not start: {error}")
        jobs.append((corner, process, handle, log))

    failures = []
    for corner, process, handle, log in jobs:
        try:
            returncode = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            returncode = None
        handle.close()
        with open(log) as text:
            errors = [line.strip() for line in text if re.match(r"^\[ERROR|^Error", line)]
        if returncode is None:
            failures.append(f"the {corner} clock report ran past {args.timeout} s")
        elif returncode or errors:
            failures.append(f"the {corner} clock report failed: {errors[0] if errors else returncode} (log {log})")
    if failures:
        raise CheckError("; ".join(failures))


def read_clocks(path):
    report = {"parasitics": None, "corner": None, "clocks": {}}
    clocks = report["clocks"]
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "parasitics" and len(words) == 2:
            report["parasitics"] = words[1]
        elif words[0] == "corner" and len(words) == 2:
            report["corner"] = words[1]
        elif words[0] == "clock" and len(words) == 4:
            clocks.setdefault(words[1], {"period": float(words[3]), "sinks": [], "gates": {}, "enables": {}})
        elif words[0] == "gate" and len(words) == 5 and words[1] in clocks:
            clocks[words[1]]["gates"][words[2]] = {"late": float(words[3]), "early": float(words[4])}
        elif words[0] == "enable" and len(words) == 8 and words[1] in clocks:
            clocks[words[1]]["enables"][words[2]] = {"flop": words[3], "late": float(words[4]),
                                                     "early": float(words[5]), "gate_slack": float(words[6]),
                                                     "flop_slack": float(words[7])}
        elif words[0] == "sink" and len(words) == 8 and words[1] in clocks:
            clocks[words[1]]["sinks"].append({"kind": words[2], "gate": words[3], "port": words[4] == "port",
                                              "late": float(words[5]), "early": float(words[6]), "pin": words[7]})
        else:
            raise CheckError(f"{path}: line not understood: {line.strip()}")
    if not clocks or report["parasitics"] not in ("extracted", "estimated") or not report["corner"]:
        raise CheckError(f"{path}: no clocks, no corner or no parasitics line")
    return report


def read_skew(path):
    """OpenSTA's worst setup skew between registers of each clock, less its uncertainty."""
    skews = {}
    clock = None
    parts = {}
    for line in open(path):
        words = line.split()
        if not words or set(line.strip()) == {"-"}:
            continue
        if words[0] == "Clock" and len(words) == 2:
            clock = words[1]
            parts = {"uncertainty": 0.0, "CRPR": 0.0}
        elif clock and words[1:3] in (["source", "latency"], ["target", "latency"]) and len(words) == 5:
            parts[words[1]] = float(words[0])
            parts[words[1] + "_pin"] = words[3]
        elif clock and words[1:3] == ["clock", "uncertainty"]:
            parts["uncertainty"] = float(words[0])
        elif clock and words[1:] == ["CRPR"]:
            parts["CRPR"] = float(words[0])
        elif clock and words[1:3] == ["setup", "skew"]:
            if "source" not in parts or "target" not in parts:
                raise CheckError(f"{path}: no latencies for {clock}")
            total = float(words[0])
            if abs(parts["source"] + parts["target"] + parts["uncertainty"] + parts["CRPR"] - total) > 0.05:
                raise CheckError(f"{path}: the skew of {clock} does not add up")
            skews[clock] = {"skew": total - parts["uncertainty"], "source": parts["source_pin"],
                            "target": parts["target_pin"]}
            clock = None
        elif words[0] == "No" or "No launch/capture paths found" in line:
            continue
        else:
            raise CheckError(f"{path}: line not understood: {line.strip()}")
    return skews


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def short(name):
    return name.replace("\\", "")


def matches(sink, patterns):
    return any(fnmatch.fnmatchcase(short(sink["pin"]), pattern) for pattern in patterns)


def figures_of(name, clock, skews, port_skew_max, closed=(), tied_open=()):
    """Register skew, port register offsets and root gate leads of one clock."""
    sinks = [sink for sink in clock["sinks"] if not matches(sink, closed) and not matches(sink, tied_open)]
    if not sinks:
        raise CheckError(f"every sink of {name} lies behind a closed gate")
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    ports = [sink for sink in registers if sink["port"]]
    if name not in skews:
        raise CheckError(f"no register skew reported for {name}")
    if name in port_skew_max and not ports:
        raise CheckError(f"no port registers found on {name}")

    tied = sum(1 for sink in clock["sinks"] if matches(sink, tied_open) and not matches(sink, closed))
    figures = {"closed": len(clock["sinks"]) - len(sinks) - tied, "tied_open": tied, "sinks": len(sinks), "early": min(sink["early"] for sink in sinks),
               "late": max(sink["late"] for sink in sinks), "skew": skews[name], "ports": len(ports),
               "untimed": [sink["pin"] for sink in sinks if sink["late"] <= 0.0], "gates": []}

    # Port budgets count from the mean arrival at the registers, taken
    # halfway between the early and late arrival.
    mean = sum((sink["late"] + sink["early"]) / 2 for sink in registers) / len(registers)
    figures["mean"] = mean
    figures["port_offset"] = 0.0
    for sink in ports:
        offset = (sink["late"] + sink["early"]) / 2 - mean
        if abs(offset) >= abs(figures["port_offset"]):
            figures["port_offset"] = offset
            figures["port_pin"] = sink["pin"]

    # A root gate's lead is how much earlier its clock pin sees the edge than
    # the leaves behind it, late arrival against late arrival.
    for gate, arrival in clock["gates"].items():
        leaves = [sink["late"] for sink in sinks if sink["gate"] == gate]
        if gate not in clock["enables"]:
            raise CheckError(f"no enable reported for {gate}")
        enable = clock["enables"][gate]
        figures["gates"].append({"gate": gate, "arrival": arrival["late"], "leaves": len(leaves),
                                 "lead_min": min(leaves) - arrival["late"] if leaves else None,
                                 "lead_max": max(leaves) - arrival["late"] if leaves else None,
                                 "flop_lead": enable["late"] - arrival["late"], "gate_slack": enable["gate_slack"],
                                 "flop_slack": enable["flop_slack"]})
    return figures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register skew, root gate lead and port registers of a layout.")
    parser.add_argument("--def", dest="def_file", help="layout with its clock tree")
    parser.add_argument("--spef", help="extracted parasitics")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--tcl", help="clock report script")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
    parser.add_argument("--corners", nargs="+", default=["SS"])
    parser.add_argument("--skew-max", nargs="*", help="CLOCK=PS, register setup skew less uncertainty")
    parser.add_argument("--lead-max", nargs="*", help="CLOCK=PS, root gate clock pin ahead of its last leaf")
    parser.add_argument("--port-skew-max", nargs="*", help="CLOCK=PS, port register off the mean arrival")
    parser.add_argument("--macro-offset-max", nargs="*",
                        help="MACRO:REGISTERS=PS, macro clock pin after the registers' mean arrival (glob patterns)")
    parser.add_argument("--closed", nargs="*", default=[],
                        help="clock pins, as patterns, behind gates that the mode holds closed")
    parser.add_argument("--tied-open", nargs="*", default=[],
                        help="clock pins, as patterns, behind gates whose enable is tied high, which this timer "
                             "passes no edge through")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--reports", help="judge the reports in this folder, a subfolder a corner, instead of running")
    args = parser.parse_args()

    try:
        skew_max = limits_of(args.skew_max, "skew")
        lead_max = limits_of(args.lead_max, "lead")
        port_skew_max = limits_of(args.port_skew_max, "port skew")
        macro_offsets = offsets_of(args.macro_offset_max)
        os.makedirs(args.out, exist_ok=True)
        folder = args.reports or args.out
        if not args.reports:
            if not args.def_file or not args.tcl:
                raise CheckError("no layout or no report script given")
            if not os.path.exists(args.def_file):
                raise CheckError(f"no layout {args.def_file}")
            run_reports(args)
        corners = {}
        for corner in args.corners:
            report = read_clocks(os.path.join(folder, corner, "clocks.txt"))
            if report["corner"] != corner:
                raise CheckError(f"the {corner} report was made at {report['corner']}")
            skews = read_skew(os.path.join(folder, corner, "skew.txt"))
            corners[corner] = (report, {name: figures_of(name, clock, skews, port_skew_max, args.closed,
                                                                  args.tied_open)
                                        for name, clock in report["clocks"].items() if clock["sinks"]})
    except (OSError, ValueError, IndexError, ZeroDivisionError, CheckError) as error:
        print(f"CLOCKS FAIL: cannot run: {error}")
        return 2

    faults = []
    summary = []
    print(f"{'corner':6s} {'clock':8s} {'sinks':>6s} {'insertion ps':>16s} {'register skew ps':>16s} "
          f"{'port registers':>14s} {'mean ps':>8s} {'port offset ps':>14s}")
    for corner, (report, clocks) in corners.items():
        parts = []
        for name, clock in report["clocks"].items():
            if name not in clocks:
                faults.append(f"{name} reaches no sink")
                continue
            figures = clocks[name]
            print(f"{corner:6s} {name:8s} {figures['sinks']:6d} {figures['early']:7.1f} to {figures['late']:5.1f} "
                  f"{figures['skew']['skew']:16.1f} {figures['ports']:14d} {figures['mean']:8.1f} "
                  f"{figures['port_offset']:+14.1f}")
            if figures["untimed"]:
                faults.append(f"{name} has {len(figures['untimed'])} sinks with no tree delay, "
                              f"such as {short(figures['untimed'][0])}")
            skew = figures["skew"]["skew"]
            if name in skew_max and skew > skew_max[name]:
                faults.append(f"{corner} {name} register skew {skew:.0f} ps, over {skew_max[name]:.0f}, "
                              f"{short(figures['skew']['source'])} to {short(figures['skew']['target'])}")
            offset = figures["port_offset"]
            if name in port_skew_max and abs(offset) > port_skew_max[name]:
                faults.append(f"{corner} {name} port register {short(figures['port_pin'])} {offset:+.0f} ps "
                              f"from the mean, over {port_skew_max[name]:.0f}")
            part = f"{name} register skew {skew:.0f} ps"
            if figures["closed"]:
                part += f" ({figures['closed']} sinks behind closed gates left out)"
            if figures["tied_open"]:
                part += f" ({figures['tied_open']} sinks behind gates tied open left out)"
            leads = [gate for gate in figures["gates"] if gate["leaves"]]
            if name in lead_max:
                if not figures["gates"]:
                    faults.append(f"{name} has no root gate")
                for gate in figures["gates"]:
                    if not gate["leaves"]:
                        faults.append(f"{corner} {short(gate['gate'])} clocks no leaf")
                for gate in leads:
                    if gate["lead_max"] > lead_max[name]:
                        faults.append(f"{corner} {short(gate['gate'])} root gate lead {gate['lead_max']:.0f} ps, "
                                      f"over {lead_max[name]:.0f}")
            if leads:
                part += (f", root gate lead {min(gate['lead_min'] for gate in leads):.0f} to "
                         f"{max(gate['lead_max'] for gate in leads):.0f} ps")
            part += f", port registers within {abs(offset):.0f} ps of the mean"
            parts.append(part)
        summary.append(f"{corner} {'; '.join(parts)}")
        for name in list(skew_max) + list(lead_max) + list(port_skew_max):
            if name not in report["clocks"]:
                faults.append(f"no clock {name} in the layout")

    print()
    print(f"{'corner':6s} {'root gate':36s} {'clock ps':>8s} {'leaves':>6s} {'lead ps':>14s} "
          f"{'flop lead ps':>14s} {'slack to gate':>13s} {'slack to flop':>13s}")
    for corner, (report, clocks) in corners.items():
        for name, figures in clocks.items():
            for gate in figures["gates"]:
                lead = (f"{gate['lead_min']:5.1f} to {gate['lead_max']:5.1f}" if gate["leaves"] else "no leaves")
                print(f"{corner:6s} {short(gate['gate']):36s} {gate['arrival']:8.1f} {gate['leaves']:6d} "
                      f"{lead:>14s} {gate['flop_lead']:+14.1f} {gate['gate_slack']:13.1f} "
                      f"{gate['flop_slack']:13.1f}")

    # A macro's clock against the mean arrival of the registers that its
    # read data decides, late arrival against the midpoint of late and early
    for macro, group, limit in macro_offsets:
        for corner, (report, _) in corners.items():
            sinks = [sink for clock in report["clocks"].values() for sink in clock["sinks"]]
            macros = [sink for sink in sinks if sink["kind"] == "macro" and fnmatch.fnmatch(sink["pin"].split("/")[0], macro)]
            registers = [sink for sink in sinks if sink["kind"] == "register"
                         and fnmatch.fnmatch(sink["pin"].split("/")[0], group)]
            if len(macros) != 1 or not registers:
                faults.append(f"{corner} macro offset: {len(macros)} macros match {macro}, "
                              f"{len(registers)} registers match {group}")
                continue
            mean = sum((sink["late"] + sink["early"]) / 2 for sink in registers) / len(registers)
            offset = macros[0]["late"] - mean
            print(f"{corner:6s} {short(macros[0]['pin'])} clocked {offset:+.1f} ps after the mean of "
                  f"{len(registers)} registers {group} (limit {limit:+.0f})")
            summary.append(f"{corner} {short(macro)} {offset:+.0f} ps after {group}")
            if offset > limit:
                faults.append(f"{corner} {short(macros[0]['pin'])} clocked {offset:+.0f} ps after {group}, "
                              f"over {limit:+.0f}")

    parasitics = {report["parasitics"] for report, _ in corners.values()}
    where = f"{args.label}, " + ("extracted parasitics" if parasitics == {"extracted"} else
                                 "wires estimated from placement")
    if faults:
        print(f"CLOCKS FAIL: {'; '.join(dict.fromkeys(faults))} ({where})")
        return 1
    print(f"CLOCKS PASS: {'; '.join(summary)} ({where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
