#!/usr/bin/env python3
# ==============================================================================
# check_utilization.py        core utilization at the floorplan and final
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (AREA_SLACK, InputError, number, read_config, read_def, read_lef,  # noqa: E402
                             read_netlist_area)

# Fill and decap cells hold no logic, so they are left out as sign-off does.
PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def utilization(path, config, cells):
    layout = read_def(path)
    margin = number(config, "core_margin")
    die = layout.die
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    unknown = sorted({c["master"] for c in layout.components.values()} - set(cells))
    if unknown:
        raise InputError(f"{path}: cells without a LEF view, such as {unknown[0]}")
    used = 0.0
    taps = 0.0
    macros = 0.0
    counted = 0
    for component in layout.components.values():
        if PHYSICAL.match(component["master"]):
            continue
        cell = cells[component["master"]]
        area = cell.width * cell.height
        used += area
        counted += 1
        if cell.is_block:
            macros += area
        elif component["master"] == config["tap_cell"]:
            taps += area
    if core_area <= 0 or counted == 0:
        raise InputError(f"{path}: no core or no cells")
    return {"share": used / core_area, "cells": counted, "core": core_area, "taps": taps, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description="Core utilization of the floorplan and the final layout.")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--final-label", default="final layout")
    parser.add_argument("--netlist", help="synthesized netlist, for the share before taps and scan flops")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        lefs = [os.path.join(config["lef_dir"], f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                for flavor in config["vt_flavors"]]
        lefs += [os.path.join(config["lef_dir"], f"{cell}.lef") for cell in config["sram_cells"]]
        cells = {}
        read_lef(lefs, cells)
        first = utilization(args.floorplan, config, cells)
        last = utilization(args.final, config, cells)
        start, core, final, final_core = first["share"], first["core"], last["share"], last["core"]
        synthesized = None
        if args.netlist:
            synthesized = (read_netlist_area(args.netlist, cells) + first["macros"]) / core
        target = number(config, "utilization")
        ceiling = number(config, "placed_util_max")
    except (OSError, KeyError, ValueError, IndexError, InputError) as error:
        print(f"UTILIZATION FAIL: cannot run: {error}")
        return 2

    faults = []
    state = "pass" if abs(start - target) <= AREA_SLACK else "FAIL"
    print(f"{state}  floorplan {100 * start:.1f}% of {core:.0f} um2 by {first['cells']} cells and macros, "
          f"taps {100 * first['taps'] / core:.1f}% (target {100 * target:g}%, within {100 * AREA_SLACK:.1f} points)")
    if synthesized is not None:
        print(f"      synthesized cells and macros {100 * synthesized:.1f}%, before taps and scan flops")
    if state == "FAIL":
        faults.append(f"floorplan {100 * start:.1f}%, target {100 * target:g}%")
    state = "pass" if final <= ceiling and abs(final_core - core) < 1.0 else "FAIL"
    print(f"{state}  {args.final_label} {100 * final:.1f}% of {final_core:.0f} um2 by {last['cells']} cells and macros "
          f"(at most {100 * ceiling:.0f}%)")
    if final > ceiling:
        faults.append(f"{args.final_label} {100 * final:.1f}%, over {100 * ceiling:.0f}%")
    if abs(final_core - core) >= 1.0:
        faults.append(f"the core changed from {core:.0f} to {final_core:.0f} um2")

    figure = f"floorplan {100 * start:.1f}%, {args.final_label} {100 * final:.1f}%"
    if faults:
        print(f"UTILIZATION FAIL: {'; '.join(faults)}")
        return 1
    print(f"UTILIZATION PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
