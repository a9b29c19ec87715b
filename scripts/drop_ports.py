#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py        output ports of a flat netlist turned into wires
# ==============================================================================

import argparse
import re
import sys


def drop_ports(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError(f"no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", text, count=1, flags=re.M)
        if not count:
            raise ValueError(f"no output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = drop_ports(handle.read(), args.ports)
        with open(args.output, "w") as handle:
            handle.write(text)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {args.netlist}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
