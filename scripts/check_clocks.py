#!/usr/bin/env python3
# ==============================================================================
# check_clocks.py        clock skew and insertion delay per clock
# ==============================================================================

import argparse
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


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def run_report(args):
    env = dict(os.environ, CHECK_OUT=args.out, CHECK_CORNER=args.corner, CHECK_DEF=os.path.abspath(args.def_file),
               CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "")
    for name in ("clocks.txt", "skew.txt"):
        path = os.path.join(args.out, name)
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(args.out, "clock_report.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([args.openroad, "-no_init", "-exit", args.tcl], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the clock report ran past {args.timeout} s")
        except OSError as error:
            raise CheckError(f"the timing tool did not start: {error}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.match(r"^\[ERROR|^Error", line)]
    if result.returncode or errors:
        raise CheckError(f"the clock report failed: {errors[0] if errors else result.returncode} (log {log})")


def read_clocks(path):
    clocks = {}
    parasitics = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "parasitics" and len(words) == 2:
            parasitics = words[1]
        elif words[0] == "clock" and len(words) == 3:
            clocks.setdefault(words[1], {"sinks": [], "gates": {}})
        elif words[0] == "gate" and len(words) == 4 and words[1] in clocks:
            clocks[words[1]]["gates"][words[3]] = float(words[2])
        elif words[0] == "sink" and len(words) == 7 and words[1] in clocks:
            clocks[words[1]]["sinks"].append({"kind": words[2], "gate": words[3], "late": float(words[4]),
                                              "early": float(words[5]), "pin": words[6]})
        else:
            raise CheckError(f"{path}: line not understood: {line.strip()}")
    if not clocks or parasitics not in ("extracted", "estimated"):
        raise CheckError(f"{path}: no clocks or no parasitics line")
    return clocks, parasitics


def read_skew(path):
    """OpenSTA's worst setup skew of each clock, less its uncertainty."""
    skews = {}
    clock = None
    uncertainty = 0.0
    for line in open(path):
        words = line.split()
        if not words or set(line.strip()) == {"-"}:
            continue
        if words[0] == "Clock" and len(words) == 2:
            clock = words[1]
            uncertainty = 0.0
        elif clock and words[1:3] == ["clock", "uncertainty"]:
            uncertainty = float(words[0])
        elif clock and words[1:3] == ["setup", "skew"]:
            skews[clock] = float(words[0]) - uncertainty
            clock = None
        elif clock and re.fullmatch(r"-?[0-9.]+", words[0]) and words[1] in ("source", "target", "CRPR"):
            continue
        elif words[0] == "No" or "No launch/capture paths found" in line:
            continue
        else:
            raise CheckError(f"{path}: line not understood: {line.strip()}")
    return skews


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay of a layout.")
    parser.add_argument("--def", dest="def_file", help="layout with its clock tree")
    parser.add_argument("--spef", help="extracted parasitics")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--tcl", help="clock report script")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--skew-max", nargs="*", help="CLOCK=PS, setup skew less uncertainty")
    parser.add_argument("--gate-insertion-max", nargs="*", help="CLOCK=PS, from a root gate to its last leaf")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--reports", help="judge the reports in this folder instead of running")
    args = parser.parse_args()

    try:
        skew_max = limits_of(args.skew_max, "skew")
        gate_max = limits_of(args.gate_insertion_max, "insertion")
        os.makedirs(args.out, exist_ok=True)
        folder = args.reports or args.out
        if not args.reports:
            if not args.def_file or not args.tcl:
                raise CheckError("no layout or no report script given")
            if not os.path.exists(args.def_file):
                raise CheckError(f"no layout {args.def_file}")
            run_report(args)
        clocks, parasitics = read_clocks(os.path.join(folder, "clocks.txt"))
        skews = read_skew(os.path.join(folder, "skew.txt"))
    except (OSError, ValueError, IndexError, CheckError) as error:
        print(f"CLOCKS FAIL: cannot run: {error}")
        return 2

    faults = []
    summary = []
    print(f"{'clock':8s} {'sinks':>6s} {'insertion ps':>17s} {'spread ps':>9s} {'skew ps':>8s} "
          f"{'gate to leaf ps':>15s}")
    for name, clock in clocks.items():
        sinks = clock["sinks"]
        if not sinks:
            faults.append(f"{name} reaches no sink")
            continue
        early = min(sink["early"] for sink in sinks)
        late = max(sink["late"] for sink in sinks)
        untimed = [sink["pin"] for sink in sinks if sink["late"] <= 0.0]
        if untimed:
            faults.append(f"{name} has {len(untimed)} sinks with no tree delay, such as {untimed[0]}")
        gate_insertion = None
        for gate, arrival in clock["gates"].items():
            leaves = [sink["late"] for sink in sinks if sink["gate"] == gate]
            if leaves:
                offset = max(leaves) - arrival
                gate_insertion = offset if gate_insertion is None else max(gate_insertion, offset)
        skew = skews.get(name)
        if skew is None:
            faults.append(f"no skew reported for {name}")
        print(f"{name:8s} {len(sinks):6d} {early:8.1f} to {late:6.1f} {late - early:9.1f} "
              f"{skew if skew is not None else float('nan'):8.1f} "
              f"{gate_insertion if gate_insertion is not None else float('nan'):15.1f}")
        if name in skew_max and skew is not None and skew > skew_max[name]:
            faults.append(f"{name} skew {skew:.0f} ps, over {skew_max[name]:.0f}")
        if name in gate_max:
            if gate_insertion is None:
                faults.append(f"{name} has no root gate with leaves")
            elif gate_insertion > gate_max[name]:
                faults.append(f"{name} root gate to leaf {gate_insertion:.0f} ps, over {gate_max[name]:.0f}")
        summary.append(f"{name} insertion {early:.0f} to {late:.0f} ps, skew {skew if skew is not None else 0:.0f} ps"
                       + (f", root gate to leaf {gate_insertion:.0f} ps" if gate_insertion is not None else ""))
    for name in list(skew_max) + list(gate_max):
        if name not in clocks:
            faults.append(f"no clock {name} in the layout")

    where = f"{args.label}, {args.corner}, " + ("extracted parasitics" if parasitics == "extracted" else
                                                "wires estimated from placement")
    if faults:
        print(f"CLOCKS FAIL: {'; '.join(dict.fromkeys(faults))} ({where})")
        return 1
    print(f"CLOCKS PASS: {'; '.join(summary)} ({where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
