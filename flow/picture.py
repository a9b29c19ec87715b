#!/usr/bin/env python3
# ==============================================================================
# picture.py        placed cells of the final DEF, shaded by unit
# ==============================================================================

import argparse
import collections
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Top-level instances in the order of the data flow, with their colours
UNITS = [
    ("u_edge_input",    "#1f77b4"),
    ("u_src_buffer",    "#aec7e8"),
    ("u_tag_lookup",    "#ff7f0e"),
    ("u_miss_ctrl",     "#d62728"),
    ("u_fill_path",     "#ff9896"),
    ("u_replay_queue",  "#9467bd"),
    ("u_lane_issue",    "#c5b0d5"),
    ("u_bank_array",    "#8c564b"),
    ("u_lane_array",    "#2ca02c"),
    ("u_score_output",  "#bcbd22"),
    ("u_reg_bridge",    "#17becf"),
    ("u_csr",           "#e377c2"),
    ("u_clock_root",    "#000000"),
]
OTHER       = ("buffers and taps", "#b0b0b0")
MARKED      = ("ECO cells", "#ffff00")
SPARE       = ("spare cells", "#ff00ff")
BACKGROUND  = "#ffffff"
TEXT        = "#000000"
MACRO_TEXT  = "#ffffff"

# Nets wider than this carry resets, enables or scan and say nothing about
# which unit a gate belongs to.
MAX_FANOUT  = 40

# Pins that join cells of different units without a logic relation
SKIP_PINS   = {"SI", "SE", "CLK"}

# A spare cluster spans two rows, under two pixels at 640 px, so each one
# gets a ring this far outside its cells, as a share of the die width.
SPARE_CLUSTER = re.compile(r"spare_(c\d+)_")
SPARE_MARGIN  = 0.006


# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines, end):
    words = []
    for line in lines:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    units = 1000
    die = None
    components = {}
    nets = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) / units for i in (2, 3, 6, 7)]
            elif words[0] == "COMPONENTS":
                for item in statements(def_file, "END COMPONENTS"):
                    name, master = item[1], item[2]
                    source = item[item.index("SOURCE") + 1] if "SOURCE" in item else "NETLIST"
                    status = next((w for w in ("PLACED", "FIXED") if w in item), None)
                    if status is None:
                        continue
                    at = item.index(status)
                    x, y = int(item[at + 2]) / units, int(item[at + 3]) / units
                    components[name] = (master, source, x, y, item[at + 5], status)
            elif words[0] == "NETS":
                for item in statements(def_file, "END NETS"):
                    stop = item.index("+") if "+" in item else len(item)
                    pins = []
                    for i in range(2, stop - 3):
                        if item[i] == "(" and item[i + 3] == ")" and item[i + 1] != "PIN":
                            pins.append((item[i + 1], item[i + 2]))
                    clock = any(item[i:i + 2] == ["USE", "CLOCK"] for i in range(stop, len(item) - 1))
                    nets.append((item[1], clock, pins))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, components, nets


# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0] if "." in name or "/" in name else None


def label_cells(components, nets):
    names = {unit for unit, _ in UNITS}
    label = {}
    free = set()
    repair = set()
    for name, (master, source, *_) in components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        unit = unit_of(name)
        if SPARE_CLUSTER.match(name):
            label[name] = SPARE[0]
        elif unit in names:
            label[name] = unit
        elif source == "DIST" or master.startswith("TAPCELL"):
            label[name] = None
        elif source == "TIMING" and master.startswith(("BUF", "INV")):
            label[name] = None
            repair.add(name)
        else:
            free.add(name)

    # Buffers that repair added are seen through, so that a gate before
    # a hold buffer still meets the flop behind it.
    parent = list(range(len(nets)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    pins_of = collections.defaultdict(list)
    for index, (_, clock, pins) in enumerate(nets):
        if clock:
            continue
        for cell, pin in pins:
            if pin not in SKIP_PINS:
                pins_of[cell].append(index)
    for cell in repair:
        first, *rest = pins_of.get(cell, [None])
        for other in rest:
            parent[root(other)] = root(first)

    members = collections.defaultdict(set)
    for cell, indices in pins_of.items():
        if cell in repair:
            continue
        for index in indices:
            members[root(index)].add(cell)
    neighbours = collections.defaultdict(set)
    for cells in members.values():
        if len(cells) > MAX_FANOUT:
            continue
        for cell in cells & free:
            neighbours[cell] |= cells - {cell}

    # Each round labels the free gates next to a labelled one by majority,
    # so that labels spread outward from the named flops. A tie goes to the
    # unit listed first, to keep the picture the same from run to run.
    order = {unit: index for index, (unit, _) in enumerate(UNITS)}
    while free:
        found = {}
        for cell in free:
            votes = collections.Counter(label[n] for n in neighbours[cell] if label.get(n) in order)
            if votes:
                found[cell] = max(votes, key=lambda unit: (votes[unit], -order[unit]))
        if not found:
            break
        label.update(found)
        free -= found.keys()
    for cell in free:
        label[cell] = None
    return label, len(free)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

# The cells that a sign-off configuration's [frozen] table excepts, in the
# configuration's names, where * is the only wildcard and the DEF escapes
# brackets.
def marked_cells(config_path, names):
    with open(config_path, "rb") as handle:
        patterns = tomllib.load(handle).get("frozen", {}).get("except", [])
    if not patterns:
        sys.exit(f"{config_path}: no [frozen] except names")
    expression = re.compile("|".join(".*".join(re.escape(part) for part in pattern.split("*"))
                                     for pattern in patterns))
    return {name for name in names if expression.fullmatch(name.replace("\\", ""))}


def cell_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def macro_name(name):
    parts = name.split(".")
    short = parts[-2] if len(parts) > 1 else parts[0]
    return re.sub(r"(\D)(\d+)$", r"\1 \2", short.removeprefix("u_"))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF, shaded by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark", help="sign-off configuration whose [frozen] except cells are drawn apart")
    parser.add_argument("--highlight", nargs="+", action="extend", default=[], help="cells drawn apart and ringed")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, nets = read_def(args.def_file)
    label, unknown = label_cells(components, nets)
    classes = UNITS + [OTHER]
    spares = SPARE[0] in label.values()
    if spares:
        classes.append(SPARE)
    if args.mark:
        for name in marked_cells(args.mark, label):
            label[name] = MARKED[0]
    missing = [name for name in args.highlight if name not in label]
    if missing:
        sys.exit(f"cells to highlight not in the DEF: {' '.join(missing)}")
    for name in args.highlight:
        label[name] = MARKED[0]
    if args.mark or args.highlight:
        classes.append(MARKED)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, (name, _) in enumerate(classes, 1)}
    outline = layout.layer(100, 0)
    texts = layout.layer(101, 0)
    macro_texts = layout.layer(102, 0)

    # ------------------------------------------------------------------------------
    # Cells and macros
    # ------------------------------------------------------------------------------

    counts = collections.Counter()
    macros = []
    clusters = collections.defaultdict(db.DBox)
    highlighted = []
    for name, (master, source, x, y, orient, status) in components.items():
        if name not in label:
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        box = cell_box(x, y, orient, *sizes[master])
        unit = label[name] or OTHER[0]
        spare = SPARE_CLUSTER.match(name)
        if name in args.highlight:
            highlighted.append(box)
        if spare:
            clusters[spare.group(1)] = clusters[spare.group(1)] + box
        elif status == "FIXED" and source != "DIST":
            macros.append((name, box, unit))
            continue
        top.shapes(layers[unit]).insert(box)
        counts[unit] += 1

    die_box = db.DBox(*die)
    top.shapes(outline).insert(die_box)
    size = die_box.height() / 30
    for name, box, unit in macros:
        top.shapes(layers[unit]).insert(box)
        top.shapes(outline).insert(box)
        text = db.DText(macro_name(name), box.center().x, box.center().y)
        text.size = size

        # A name wider than its macro runs up the macro instead.
        if len(text.string) * size * 0.9 > box.width() * 0.9 and box.height() > box.width():
            text.trans = db.DTrans(db.DTrans.R90, box.center().x, box.center().y)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(macro_texts).insert(text)

    rings = layout.layer(103, 0)
    for cluster in clusters.values():
        top.shapes(rings).insert(cluster.enlarged(die_box.width() * SPARE_MARGIN))

    # Highlighted cells are a pixel or less wide, so a wide ring shows them.
    marked_rings = layout.layer(104, 0)
    for box in highlighted:
        top.shapes(marked_rings).insert(box.enlarged(die_box.width() * SPARE_MARGIN * 3))

    # ------------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------------

    left = die_box.right + die_box.width() * 0.04
    step = die_box.height() / len(classes)
    for row, (name, _) in enumerate(classes):
        bottom = die_box.top - (row + 1) * step
        swatch = db.DBox(left, bottom + step * 0.2, left + step * 0.6, bottom + step * 0.8)
        top.shapes(layers[name]).insert(swatch)
        top.shapes(outline).insert(swatch)
        text = db.DText(name, swatch.right + step * 0.3, swatch.center().y)
        text.size = size
        text.valign = db.VAlign.VAlignCenter
        top.shapes(texts).insert(text)
    right = swatch.right + step * 0.3 + max(len(name) for name, _ in classes) * size * 0.9

    # ------------------------------------------------------------------------------
    # Picture
    # ------------------------------------------------------------------------------

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (_, colour) in enumerate(classes, 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for number, colour in ((100, TEXT), (101, TEXT), (102, MACRO_TEXT)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    if spares:
        node = lay.LayerPropertiesNode()
        node.source = "103/0"
        node.frame_color = int(SPARE[1][1:], 16)
        node.dither_pattern = 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    if highlighted:
        node = lay.LayerPropertiesNode()
        node.source = "104/0"
        node.frame_color = int(MARKED[1][1:], 16)
        node.dither_pattern = 1
        node.width = 3
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = die_box.height() * 0.02
    frame = db.DBox(die_box.left - margin, die_box.bottom - margin, right, die_box.top + margin)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, frame, False)

    total = sum(counts.values())
    print(f"picture: {args.out}, {args.width} x {height} px, {total} cells, {len(macros)} macros, "
          f"{unknown} gates of no unit")
    for name, _ in classes:
        print(f"  {name:<28} {counts[name]:>7}")
    if spares:
        print(f"  {'spare clusters':<28} {len(clusters):>7}")


if __name__ == "__main__":
    main()
