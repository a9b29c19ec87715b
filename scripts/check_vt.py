#!/usr/bin/env python3
# ==============================================================================
# check_vt.py        SLVT share of the standard cells
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, number, read_config, read_def  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a layout.")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-share", type=float, help="SLVT share allowed, over slvt_max_share")
    parser.add_argument("--label", default="layout")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        limit = number(config, "slvt_max_share") if args.max_share is None else args.max_share
        if not 0 < limit <= 1:
            raise InputError(f"SLVT share limit {limit} is not a fraction")
        macros = set(config["sram_cells"])
        layout = read_def(args.def_file)
        flavors = Counter()
        for component in layout.components.values():
            master = component["master"]
            if master in macros or NO_LOGIC.match(master):
                continue
            match = FLAVOR.search(master)
            if not match:
                raise InputError(f"{master} has no threshold flavour")
            flavors[match.group(1)] += 1
        total = sum(flavors.values())
        if not total:
            raise InputError(f"{args.def_file}: no standard cells")
    except (OSError, KeyError, ValueError, IndexError, InputError) as error:
        print(f"VT FAIL: cannot run: {error}")
        return 2

    share = flavors["SL"] / total
    # The share takes one place more than the limit, so that a fail never reads as equal.
    places = 0
    while places < 4 and abs(limit * 10 ** (places + 2) - round(limit * 10 ** (places + 2))) > 1e-6:
        places += 1
    figure = (f"SLVT {flavors['SL']} of {total} cells ({100 * share:.{places + 1}f}%), LVT {flavors['L']}, "
              f"RVT {flavors['R']}, at most {100 * limit:.{places}f}% on the {args.label}")
    if share > limit:
        print(f"VT FAIL: {figure}")
        return 1
    print(f"VT PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
