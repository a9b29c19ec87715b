#!/usr/bin/env python3
# ==============================================================================
# check_xprop.py        control outputs known after reset, in four states
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config  # noqa: E402
from gate_netlist import NetlistError, kit_models, write_simulation_copy  # noqa: E402

ORDERS = ["together", "compute_first", "register_first"]
OUTPUTS = ["edge_ready", "src_ready", "axi_arvalid", "axi_rready", "score_valid", "reg_ack"]
TRAFFIC_PHASES = ["traffic", "both_resets"]
MIN_SAMPLES = 2000


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def file_lists(args, work):
    config = read_config(args.config)
    kit_files, modules = kit_models(config["platform_dir"])
    with open(args.design) as handle:
        design = json.load(handle)
    # Paths count from the project's root, where the checks run, also for a
    # patched copy's description.
    rtl = [os.path.abspath(path) for path in design["files"]]
    # The RTL instantiates the kit's clock gate, whose model is among the
    # sequential cells.
    lists = {"rtl": [path for path in kit_files if "_SEQ_" in path] + rtl}
    if args.netlist:
        copy = os.path.join(work, "netlist.v")
        write_simulation_copy(args.netlist, copy, modules)
        lists["netlist"] = kit_files + [copy]
    for name, files in lists.items():
        files += [os.path.abspath(path) for path in args.models + [args.bench]]
    return lists


def run(args, name, files, order, work):
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "xprop_tb", f"+order={order}"]
    log = os.path.join(work, f"{name}_{order}.log")
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} {order}: the simulation ran past {args.timeout} s")
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
    if result.returncode:
        raise CheckError(f"{name} {order}: the simulator exited with {result.returncode}, log in {log}")
    return log


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def judge(log):
    """Unknown samples by output, sample count, scores by phase."""
    unknown = {output: [] for output in OUTPUTS}
    samples = 0
    scores = {}
    done = None
    header = None
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("xprop", "sample", "phase", "scores"):
                continue
            if words[0] == "sample":
                if len(words) != 3 or not re.fullmatch(r"[0-9.]+", words[1]) or \
                        not re.fullmatch(rf"[01xXzZ]{{{len(OUTPUTS)}}}", words[2]):
                    raise CheckError(f"{log}: line not understood: {line.strip()}")
                samples += 1
                for output, bit in zip(OUTPUTS, words[2]):
                    if bit not in "01":
                        unknown[output].append(float(words[1]))
            elif words[0] == "scores":
                if len(words) != 3 or not words[2].isdigit():
                    raise CheckError(f"{log}: line not understood: {line.strip()}")
                scores[words[1]] = int(words[2])
            elif words[0] == "phase":
                if len(words) != 3:
                    raise CheckError(f"{log}: line not understood: {line.strip()}")
            elif line.startswith("xprop order "):
                match = re.match(r"^xprop order \w+, (\d+) edges a phase, resets of ([0-9.]+) ns, outputs (.*)$",
                                 line.strip())
                if not match or match.group(3).split() != OUTPUTS:
                    raise CheckError(f"{log}: header not understood: {line.strip()}")
                header = (int(match.group(1)), float(match.group(2)))
            elif line.startswith("xprop time limit"):
                raise CheckError(f"{log}: the run reached its time limit")
            else:
                match = re.match(r"^xprop done (\d+) samples, (\d+) scores\s*$", line)
                if not match:
                    raise CheckError(f"{log}: line not understood: {line.strip()}")
                done = int(match.group(1))
    if header is None or done is None:
        raise CheckError(f"{log}: the run did not finish")
    if done != samples:
        raise CheckError(f"{log}: {samples} samples printed, {done} counted")
    if samples < MIN_SAMPLES:
        raise CheckError(f"{log}: only {samples} samples")
    return unknown, samples, scores, header


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the control outputs.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--netlist", help="gate netlist, simulated beside the RTL")
    parser.add_argument("--label", default="netlist")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", default="", help="four-state simulator command")
    parser.add_argument("--reset-ns", type=float, help="the specification's minimum reset length")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--logs", nargs="*", help="judge these logs instead of running")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        if args.logs:
            logs = {os.path.basename(log)[:-4]: log for log in args.logs}
        else:
            if not args.sim:
                raise CheckError("no simulator given")
            if not args.netlist:
                raise CheckError("no netlist given")
            logs = {}
            for name, files in file_lists(args, args.out).items():
                for order in ORDERS:
                    logs[f"{name}_{order}"] = run(args, name, files, order, args.out)
        results = {name: judge(log) for name, log in logs.items()}
    except (OSError, KeyError, ValueError, NetlistError, CheckError) as error:
        print(f"XPROP FAIL: cannot run: {error}")
        return 2

    misses = []
    total = 0
    resets = set()
    for name, (unknown, samples, scores, (edges, reset_ns)) in results.items():
        total += samples
        resets.add(reset_ns)
        bad = {output: times for output, times in unknown.items() if times}
        short = [phase for phase in TRAFFIC_PHASES if scores.get(phase, 0) < edges]
        text = f"{name}: {samples} samples"
        if bad:
            text += "; unknown " + ", ".join(f"{output} {len(times)} times from {times[0]:.3f} ns"
                                             for output, times in bad.items())
        if short:
            text += "; " + ", ".join(f"{phase} phase scored {scores.get(phase, 0)} of {edges} edges"
                                     for phase in short)
        if args.reset_ns is not None and abs(reset_ns - args.reset_ns) > 1e-6:
            text += f"; resets of {reset_ns:g} ns, not the minimum {args.reset_ns:g} ns"
            short.append("reset")
        print(f"{'FAIL' if bad or short else 'pass'}  {text}")
        if bad or short:
            misses.append(name)

    where = "the RTL and the " + args.label if not args.logs else f"{len(results)} logs"
    if misses:
        print(f"XPROP FAIL: {len(misses)} of {len(results)} runs on {where}: {', '.join(misses)}")
        return 1
    print(f"XPROP PASS: {len(results)} runs on {where}, {total} samples of {len(OUTPUTS)} control outputs, "
          f"none unknown after resets of {', '.join(f'{value:g}' for value in sorted(resets))} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
