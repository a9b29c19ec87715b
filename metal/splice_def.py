#!/usr/bin/env python3
# ==============================================================================
# splice_def.py        ECO nets' wires into the patched DEF
# ==============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
LAYER = re.compile(r"(?:ROUTED|NEW) (\w+)")


def nets_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            raise ValueError(f"line {index + 1}: no net entry: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def pins(text):
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser(description="Copy the routed ECO nets into the patched DEF.")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--layers", required=True, help="routing layers the ECO nets may use, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    allowed = set(args.layers.split(",")) | {"M1"}
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")

    patched_start, patched_end = nets_section(patched)
    routed_start, routed_end = nets_section(routed)
    patched_nets = entries(patched, patched_start, patched_end)
    routed_nets = entries(routed, routed_start, routed_end)

    faults = []
    replacement = {}
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = key if key in patched_nets else name
        if key not in patched_nets or key not in routed_nets:
            faults.append(f"{name}: missing from a DEF")
            continue
        old = "\n".join(patched[slice(*patched_nets[key])])
        new = "\n".join(routed[slice(*routed_nets[key])])
        if pins(old) != pins(new):
            faults.append(f"{name}: pins differ between the DEFs")
        layers = set(LAYER.findall(new))
        if len(pins(new)) > 1 and not layers:
            faults.append(f"{name}: not routed")
        if layers - allowed:
            faults.append(f"{name}: wires on {','.join(sorted(layers - allowed))}")
        replacement[patched_nets[key][0]] = (patched_nets[key][1], new)
    if faults:
        print("splice: " + "\nsplice: ".join(faults), file=sys.stderr)
        return 1

    # The DEF writer puts the supply pins first, while 2.1's database made
    # them last. They go last again, so that the abstract lists the pins in
    # 2.1's order.
    pins_start = next(index for index, line in enumerate(patched) if line.startswith("PINS "))
    pins_end = next(index for index, line in enumerate(patched) if line.startswith("END PINS"))
    pin_entries = []
    for index in range(pins_start + 1, pins_end):
        if ENTRY.match(patched[index]):
            pin_entries.append([])
        if not pin_entries:
            print(f"splice: line {index + 1}: no pin entry", file=sys.stderr)
            return 1
        pin_entries[-1].append(patched[index])
    supplies = [entry for entry in pin_entries if "+ SPECIAL" in entry[0]]
    ordered = [entry for entry in pin_entries if "+ SPECIAL" not in entry[0]] + supplies
    patched[pins_start + 1:pins_end] = [line for entry in ordered for line in entry]

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            end, text = replacement[index]
            out.append(text)
            index = end
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(replacement)} nets routed into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
