#!/usr/bin/env python3
# ==============================================================================
# eco_design.py        design.json of the patched copy
# ==============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched copy of the sources.")
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns, for a speed grade")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(args.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]

    for setting in args.period:
        port, _, value = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            print(f"eco_design: no clock {port} to set to {value}", file=sys.stderr)
            return 1
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)

    missing = [path for path in design["files"] + bench["files"] + [design["spec"], design["model"]]
               if not os.path.isfile(path)]
    if missing:
        print(f"eco_design: missing in the copy: {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
