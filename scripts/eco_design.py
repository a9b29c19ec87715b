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
