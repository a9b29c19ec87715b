#!/usr/bin/env python3
# ==============================================================================
# reference.py        equivalence reference of release 2.2
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L"}


def instances(text):
    return {name: (master, dict(PIN.findall(body))) for master, name, body in INSTANCE.findall(text)}


# A spare cell is used when any pin but its scan input is rewired.
def used_cells(settings):
    text = open(settings).read()
    used = set()
    for block in re.findall(r"(?:set eco_connections\s*\{|lappend eco_connections)(.*?)(?:\}|\n\n)", text, re.S):
        words = block.replace("\\", " ").split()
        used.update(words[index] for index in range(0, len(words) - 2, 3)
                    if words[index].startswith("spare_c") and words[index + 1] != "SI")
    return used


def main():
    parser = argparse.ArgumentParser(description="Add the unused spare cells to the synthesized netlist.")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the layout that the ECO starts from")
    parser.add_argument("--settings", required=True, help="ECO settings that name the cells used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synth_text = open(args.synth).read()
    layout = instances(open(args.layout).read())
    synth = instances(synth_text)
    used = used_cells(args.settings)
    if not used:
        print("reference: the settings name no spare cell", file=sys.stderr)
        return 1

    # Root gates of the branches, by their output net in the layout
    layout_roots = {pins["GCLK"]: name for name, (master, pins) in layout.items()
                    if master.startswith("ICG") and "GCLK" in pins and not name.startswith("spare_c")}

    def branch(net):
        root = layout_roots.get(net[net.index("__") + 1:] if "__" in net else net)
        if root is None or root not in synth:
            raise ValueError(f"clock net {net} leads to no root gate of the synthesized netlist")
        return synth[root][1]["GCLK"]

    faults = []
    lines = []
    wires = set()
    for name, (master, pins) in sorted(layout.items()):
        match = SPARE.match(name)
        if not match or name in used:
            continue
        cluster = f"spare_c{match.group(1)}"
        connections = []
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if pin == "ENA" and match.group(2) == "gate":
                mapped = f"{cluster}_high"
            elif re.fullmatch(rf"{cluster}_(low|high)", net):
                mapped = net
            elif pin == "SE":
                mapped = "scan_en"
            elif pin == "SI":
                mapped = f"{cluster}_low"
            elif pin == "GCLK" and match.group(2) == "gate":
                mapped = f"{cluster}_clock"
            elif pin in OUTPUTS:
                continue
            elif net.endswith(f"{cluster}_clock"):
                mapped = f"{cluster}_clock"
            elif pin == "CLK" and master.startswith("ICG"):
                try:
                    mapped = branch(net)
                except ValueError as error:
                    faults.append(f"{name}/{pin}: {error}")
                    continue
            else:
                faults.append(f"{name}/{pin}: no rule for net {net}")
                continue
            if mapped.startswith(cluster):
                wires.add(mapped)
            connections.append(f".{pin}({mapped})")
        lines.append(f"  {master} {name} ({', '.join(connections)});")
    if faults:
        print("reference: " + "\nreference: ".join(faults), file=sys.stderr)
        return 1

    end = synth_text.rstrip().rfind("endmodule")
    if end < 0:
        print("reference: no endmodule in the synthesized netlist", file=sys.stderr)
        return 1
    added = [f"  wire {wire};" for wire in sorted(wires)] + lines
    with open(args.out, "w") as handle:
        handle.write(synth_text[:end] + "\n".join(added) + "\n" + synth_text[end:])
    print(f"reference: {len(lines)} unused spare cells added, {len(used)} used: {' '.join(sorted(used))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
