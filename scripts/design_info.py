#!/usr/bin/env python3
# ==============================================================================
# design_info.py        fields of design.json for make
# ==============================================================================

import argparse
import json
import sys


def fields(design, name):
    if name == "top":
        return [design["top"]]
    if name == "files":
        return design["files"]
    if name == "inc":
        return design.get("inc") or []
    if name == "resets":
        resets = [design["reset"]] + (design.get("more_resets") or [])
        return [reset["port"] for reset in resets if reset]
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser(description="Print a field of design.json as words.")
    parser.add_argument("design")
    parser.add_argument("field", choices=["top", "files", "inc", "resets"])
    args = parser.parse_args()
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        print(" ".join(fields(design, args.field)))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"design_info: {args.design}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
