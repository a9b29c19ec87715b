#!/usr/bin/env python3
# ==============================================================================
# check_views.py        hand-off views against the final layout
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
RECOVERY_TYPES = {"recovery_rising", "recovery_falling"}
REMOVAL_TYPES = {"removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
LISTED = 3


class InputError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def first(items, count=LISTED):
    items = sorted(items, key=natural)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# Orientation of a placed pin as (x, y) -> (a x + b y, c x + d y)
ORIENT = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
}

DEF_HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
               "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
DEF_SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "PROPERTYDEFINITIONS", "GROUPS", "FILLS",
               "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
DEF_READ = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}

WIRE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\w+)")
SPECIAL_SHAPE_LAYER = re.compile(r"\+\s*(?:RECT|POLYGON)\s+(\w+)")
TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


class Layout:
    def __init__(self):
        self.design = None
        self.scale = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.layers = set()


def def_name(name):
    return name.replace("\\", "")


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    headers = []
    sections = {}
    position = 0
    pattern = re.compile(r"^[ \t]*(\S+)[^\n]*$", re.M)
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        keyword = match.group(1)
        line = match.group(0).strip()
        if keyword in DEF_READ or keyword in DEF_SKIPPED:
            end = re.compile(r"^[ \t]*END\s+%s\b" % keyword, re.M).search(text, match.end())
            if end is None:
                raise InputError(f"{path}: {keyword} has no END")
            counted = re.match(r"\S+\s+(\d+)\s*;", line)
            sections[keyword] = (int(counted.group(1)) if counted else None, text[match.end():end.start()])
            position = end.end()
        elif keyword == "END" and line.split()[1:2] == ["DESIGN"]:
            return headers, sections
        elif keyword in DEF_HEADERS or keyword.startswith("#"):
            headers.append(line)
            position = match.end()
        else:
            raise InputError(f"{path}: cannot read the line '{line[:60]}'")
    raise InputError(f"{path}: no END DESIGN")


def def_statements(path, sections, section):
    count, body = sections[section]
    found = [text.strip() for text in body.split(";") if text.strip()]
    if count is not None and len(found) != count:
        raise InputError(f"{path}: {section} declares {count} and holds {len(found)}")
    return found


def transform(orient, x, y):
    a, b, c, d = ORIENT[orient]
    return a * x + b * y, c * x + d * y


def read_pin(path, text, layout):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{path}: cannot read the pin '{text[:60]}'")
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": set(), "unplaced": False}
    ports = [[]]
    placements = [None]
    index = 2

    def points(start, count):
        values = []
        for _ in range(count):
            if words[start:start + 1] != ["("] or words[start + 3] != ")":
                raise InputError(f"{path}: pin {words[1]}: no point at '{' '.join(words[start:start + 4])}'")
            values += [int(words[start + 1]), int(words[start + 2])]
            start += 4
        return values, start

    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{path}: pin {words[1]}: cannot read '{' '.join(words[index:index + 4])}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = def_name(words[index])
            index += 1
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box, index = points(index, 2)
            ports[-1].append((layer, box))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            point, index = points(index, 1)
            placements[-1] = (point, words[index])
            index += 1
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword.startswith("ANTENNA"):
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise InputError(f"{path}: pin {words[1]}: '+ {keyword}' is not read by this check")

    for shapes, placement in zip(ports, placements):
        if not shapes:
            continue
        if placement is None:
            pin["unplaced"] = True
            continue
        (x, y), orient = placement
        if orient not in ORIENT:
            raise InputError(f"{path}: pin {words[1]}: orientation {orient}")
        for layer, (x1, y1, x2, y2) in shapes:
            a = transform(orient, x1, y1)
            b = transform(orient, x2, y2)
            pin["shapes"].add((layer, min(a[0], b[0]) + x - layout.die[0], min(a[1], b[1]) + y - layout.die[1],
                               max(a[0], b[0]) + x - layout.die[0], max(a[1], b[1]) + y - layout.die[1]))
    layout.pins[def_name(words[1])] = pin


def read_def(path):
    layout = Layout()
    headers, sections = def_sections(path)
    for line in headers:
        words = line.rstrip(";").split()
        if words[0] == "DESIGN":
            layout.design = words[1]
        elif words[0] == "UNITS":
            layout.scale = int(words[3])
        elif words[0] == "BUSBITCHARS" and words[1] != '"[]"':
            raise InputError(f"{path}: bus bits written as {words[1]}")
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = values[0::2], values[1::2]
            if len(values) not in (4, 8) or len(set(xs)) != 2 or len(set(ys)) != 2:
                raise InputError(f"{path}: the die is not a rectangle")
            layout.die = [min(xs), min(ys), max(xs), max(ys)]
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in sections]
    if layout.design is None or layout.scale is None or layout.die is None or missing:
        raise InputError(f"{path}: no design, units, die or {' '.join(missing) or 'section'}")

    for text in def_statements(path, sections, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        if match is None:
            raise InputError(f"{path}: cannot read the component '{text[:60]}'")
        layout.components[def_name(match.group(1))] = match.group(2)

    for text in def_statements(path, sections, "PINS"):
        read_pin(path, text, layout)

    for text in def_statements(path, sections, "NETS"):
        parts = re.split(r"\s\+\s", text, maxsplit=1)
        match = re.match(r"-\s+(\S+)((?:\s*\([^()]*\))*)\s*$", parts[0])
        if match is None:
            raise InputError(f"{path}: cannot read the net '{text[:60]}'")
        terminals = TERMINAL.findall(match.group(2))
        if len(terminals) != match.group(2).count("("):
            raise InputError(f"{path}: cannot read the connections of net {match.group(1)}")
        if any(inst == "*" for inst, _ in terminals):
            raise InputError(f"{path}: net {match.group(1)} connects by wildcard")
        layout.nets[def_name(match.group(1))] = {(def_name(inst), def_name(pin)) for inst, pin in terminals}
        if len(parts) > 1:
            for layer in WIRE_LAYER.findall(" + " + parts[1]):
                layout.layers.add(layer)

    if "SPECIALNETS" in sections:
        for text in def_statements(path, sections, "SPECIALNETS"):
            for layer in WIRE_LAYER.findall(text) + SPECIAL_SHAPE_LAYER.findall(text):
                layout.layers.add(layer)
    for pin in layout.pins.values():
        for shape in pin["shapes"]:
            layout.layers.add(shape[0])
    return layout


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = defaultdict(list)


LEF_SIMPLE = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
              "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_SIMPLE = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_SIMPLE = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
              "GROUNDSENSITIVITY", "PROPERTY"}


class LefReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        self.words = re.findall(r'"[^"]*"|[^\s;]+|;', text)
        self.index = 0
        self.scale = None
        self.macros = {}

    def take(self):
        if self.index >= len(self.words):
            raise InputError(f"{self.path}: ends early")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def block_end(self, name):
        words = [self.take() for _ in range(2 if name else 1)]
        if words != (["END", name] if name else ["END"]):
            raise InputError(f"{self.path}: '{' '.join(words)}' where END {name} was expected")

    def microns(self, word):
        return round(float(word) * self.scale)

    def shapes(self, owner, target):
        layer = None
        while True:
            word = self.take()
            if word == "END":
                self.index -= 1
                return
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None or len(words) != 4:
                    raise InputError(f"{self.path}: {owner}: cannot read RECT {' '.join(words)}")
                x1, y1, x2, y2 = (self.microns(value) for value in words)
                target(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word in ("CLASS", "WIDTH"):
                continue
            else:
                raise InputError(f"{self.path}: {owner}: {word} shapes are not read by this check")

    def pin(self, macro):
        name = self.take()
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        while True:
            word = self.take()
            if word == "END":
                self.index -= 1
                self.block_end(name)
                macro.pins[name] = pin
                return
            if word == "PORT":
                self.shapes(f"pin {name}", lambda layer, box: pin["shapes"].add((layer,) + box))
                self.block_end(None)
            elif word in PIN_SIMPLE or word.startswith("ANTENNA"):
                words = self.statement()
                if word in ("DIRECTION", "USE"):
                    pin[word.lower()] = words[0]
            else:
                raise InputError(f"{self.path}: pin {name}: cannot read {word}")

    def macro(self):
        name = self.take()
        macro = self.macros.setdefault(name, Macro(name))
        while True:
            word = self.take()
            if word == "END":
                self.index -= 1
                self.block_end(name)
                return
            if word == "PIN":
                self.pin(macro)
            elif word == "OBS":
                self.shapes("OBS", lambda layer, box: macro.obstructions[layer].append(box))
                self.block_end(None)
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise InputError(f"{self.path}: SIZE {' '.join(words)}")
                macro.size = (self.microns(words[0]), self.microns(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                macro.origin = (self.microns(words[0]), self.microns(words[1]))
            elif word in MACRO_SIMPLE:
                self.statement()
            else:
                raise InputError(f"{self.path}: macro {name}: cannot read {word}")

    def read(self):
        while self.index < len(self.words):
            word = self.take()
            if word == "END":
                if self.take() != "LIBRARY":
                    raise InputError(f"{self.path}: END outside a block")
                return self
            if word == "UNITS":
                words = []
                while words[-2:] != ["END", "UNITS"]:
                    words.append(self.take())
                if "DATABASE" in words:
                    self.scale = int(float(words[words.index("DATABASE") + 2]))
            elif word == "MACRO":
                if self.scale is None:
                    raise InputError(f"{self.path}: no DATABASE MICRONS before the macro")
                self.macro()
            elif word in LEF_SIMPLE:
                self.statement()
            else:
                raise InputError(f"{self.path}: cannot read {word}")
        raise InputError(f"{self.path}: no END LIBRARY")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)|(.)',
                           re.S)


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(4):
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: cannot read '{match.group(4)}'")
        word = match.group(1) or match.group(2) or match.group(3)
        if word:
            tokens.append(word)

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";":
                if tokens[end] in "{}":
                    raise InputError(f"{path}: attribute {word} has no ';'")
                end += 1
            stack[-1].attributes[word] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            args = [unquote(value) for value in tokens[index + 2:end] if value != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex[word].append(args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise InputError(f"{path}: cannot read '{word} {following}'")
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def bits(name, library, bus_type=None):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if match:
        base, left, right = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if right >= left else -1
        return [f"{base}[{index}]" for index in range(left, right + step, step)]
    if bus_type is not None and "[" not in name:
        types = [group for group in library.children("type") if group.args == [bus_type]]
        if not types:
            raise InputError(f"bus {name}: no type {bus_type}")
        left, right = int(types[0].attributes["bit_from"]), int(types[0].attributes["bit_to"])
        step = 1 if right >= left else -1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]
    return [name]


def timing_arcs(group):
    arcs = []
    for timing in group.children("timing"):
        related = timing.attributes.get("related_pin", "").split()
        kind = timing.attributes.get("timing_type", "combinational")
        arcs += [(clock, kind) for clock in related] or [("", kind)]
    return arcs


def liberty_pins(library, cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                for bit in bits(name, library):
                    pins[bit] = {"direction": group.attributes.get("direction"),
                                 "clock": group.attributes.get("clock") == "true", "arcs": timing_arcs(group),
                                 "timings": group.children("timing")}
        elif group.kind in ("bus", "bundle"):
            shared = timing_arcs(group)
            members = []
            for pin in group.children("pin"):
                for name in pin.args:
                    for bit in bits(name, library):
                        members.append(bit)
                        pins[bit] = {"direction": pin.attributes.get("direction", group.attributes.get("direction")),
                                     "clock": pin.attributes.get("clock") == "true",
                                     "arcs": shared + timing_arcs(pin),
                                     "timings": group.children("timing") + pin.children("timing")}
            if group.kind == "bus" and not members:
                for bit in bits(group.args[0], library, group.attributes.get("bus_type")):
                    pins[bit] = {"direction": group.attributes.get("direction"), "clock": False, "arcs": shared,
                                 "timings": group.children("timing")}
    return pins


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])|(.)", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.nets = defaultdict(set)


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(5):
                line = text.count("\n", 0, match.start()) + 1
                raise InputError(f"{path}:{line}: cannot read '{match.group(5)}'")
            if match.group(1):
                self.tokens.append(("name", match.group(1)[1:]))
            elif match.group(2):
                self.tokens.append(("name", match.group(2)))
            elif match.group(3):
                self.tokens.append(("number", match.group(3)))
            elif match.group(4):
                self.tokens.append(("mark", match.group(4)))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise InputError(f"{self.path}: ends early")
        if expected is not None and token[1] != expected:
            raise InputError(f"{self.path}: '{token[1]}' where '{expected}' was expected")
        self.index += 1
        return token[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        left = right = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            right = int(self.take())
        self.take("]")
        return left, right

    def expand(self, name, span):
        if span is None:
            return [name]
        left, right = span
        step = 1 if right >= left else -1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]

    def names(self):
        found = [self.take()]
        while self.peek()[1] == ",":
            self.take(",")
            found.append(self.take())
        self.take(";")
        return found

    # Bits of a connection, most significant first, None for a constant
    def expression(self, netlist):
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            found = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                found += self.expression(netlist)
            self.take("}")
            return found
        if kind == "number":
            self.take()
            width = re.match(r"^(\d+)'", word)
            return [None] * (int(width.group(1)) if width else 1)
        if kind != "name":
            raise InputError(f"{self.path}: cannot read the connection at '{word}'")
        self.take()
        span = self.range()
        if span is not None:
            if span[0] == span[1]:
                return [f"{word}[{span[0]}]"]
            return self.expand(word, span)
        return self.expand(word, netlist.vectors.get(word))

    def instance(self, netlist, master):
        name = self.take()
        if name in netlist.instances:
            raise InputError(f"{self.path}: instance {name} twice")
        netlist.instances[name] = master
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            found = self.expression(netlist) if self.peek()[1] != ")" else []
            self.take(")")
            # A bus pin is taken to run from its width less one down to 0,
            # as the kit's macro pins do.
            if len(found) == 1:
                if found[0] is not None:
                    netlist.nets[found[0]].add((name, pin))
            else:
                for offset, net in enumerate(found):
                    if net is not None:
                        netlist.nets[net].add((name, f"{pin}[{len(found) - 1 - offset}]"))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def read(self, top):
        netlist = Netlist()
        modules = []
        while self.peek()[0] != "end":
            self.take("module")
            name = self.take()
            modules.append(name)
            if name != top:
                raise InputError(f"{self.path}: module {name} besides {top}, a netlist with hierarchy")
            netlist.module = name
            order = []
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[0] != "name":
                        raise InputError(f"{self.path}: port list of {name} is not a list of names")
                    order.append(self.take())
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                kind, word = self.peek()
                if kind != "name":
                    raise InputError(f"{self.path}: cannot read '{word}' in {name}")
                self.take()
                if word in ("input", "output", "inout"):
                    if self.peek()[1] in ("wire", "logic"):
                        self.take()
                    span = self.range()
                    for port in self.names():
                        if port not in order:
                            raise InputError(f"{self.path}: {port} is declared but not in the port list")
                        if span is not None:
                            netlist.vectors[port] = span
                        for bit in self.expand(port, span):
                            netlist.ports[bit] = word
                elif word in ("wire", "tri"):
                    span = self.range()
                    for net in self.names():
                        if span is not None:
                            netlist.vectors[net] = span
                elif word == "assign":
                    raise InputError(f"{self.path}: assign statements are not compared by this check")
                else:
                    self.instance(netlist, word)
            self.take("endmodule")
            undeclared = [port for port in order if not any(bit == port or bit.startswith(port + "[")
                                                          for bit in netlist.ports)]
            if undeclared:
                raise InputError(f"{self.path}: ports without a direction: {first(undeclared)}")
        if modules != [top]:
            raise InputError(f"{self.path}: no module {top}")
        for port in netlist.ports:
            netlist.nets[port].add(("PIN", port))
        return netlist


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []

    def check(self, group, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {group:12s} {text}")
        if not passed:
            self.faults.append(f"{group}: {text}")


def misses(items):
    return f"; misses: {first(items)}" if items else ""


def microns(value, scale):
    return f"{value / scale:g}"


def shape_text(shapes, scale):
    return " ".join(f"{s[0]} {' '.join(microns(v, scale) for v in s[1:])}" for s in sorted(shapes)) or "none"


def signal_pins(layout):
    return {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_lef(report, layout, lef, design):
    scale = layout.scale
    if lef.scale != scale:
        raise InputError(f"LEF in {lef.scale} units per micron, DEF in {scale}")
    macro = lef.macros.get(design)
    report.check("lef", macro is not None and len(lef.macros) == 1,
                 f"one macro, {design}" + ("" if macro and len(lef.macros) == 1 else f"; found {first(lef.macros)}"))
    if macro is None:
        return

    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    size = macro.size or (0, 0)
    report.check("lef", size == (width, height),
                 f"SIZE {microns(size[0], scale)} BY {microns(size[1], scale)} um, "
                 f"DEF die {microns(width, scale)} by {microns(height, scale)} um")

    # Geometry relative to the macro's lower left corner, as the DEF pins are
    shift = macro.origin
    lef_pins = {name: dict(pin, shapes={(s[0], s[1] + shift[0], s[2] + shift[1], s[3] + shift[0], s[4] + shift[1])
                                        for s in pin["shapes"]})
                for name, pin in macro.pins.items()}

    missing = [name for name in layout.pins if name not in lef_pins]
    extra = [name for name in lef_pins if name not in layout.pins]
    report.check("lef", not missing, f"{len(layout.pins)} DEF pins in the LEF" + misses(missing))
    report.check("lef", not extra, f"{len(lef_pins)} LEF pins, none beyond the DEF's"
                 + (f"; extra: {first(extra)}" if extra else ""))

    both = [name for name in layout.pins if name in lef_pins]
    turned = [f"{name} ({lef_pins[name]['direction']}, DEF {layout.pins[name]['direction']})" for name in both
              if lef_pins[name]["direction"] != layout.pins[name]["direction"]]
    report.check("lef", not turned, f"{len(both)} pins with the DEF's direction" + misses(turned))

    moved = [f"{name} (LEF {shape_text(lef_pins[name]['shapes'], scale)}, "
             f"DEF {shape_text(layout.pins[name]['shapes'], scale)})"
             for name in both if lef_pins[name]["shapes"] != layout.pins[name]["shapes"]
             or layout.pins[name]["unplaced"]]
    count = sum(len(layout.pins[name]["shapes"]) for name in both)
    report.check("lef", not moved, f"{count} pin rectangles as the DEF places them" + misses(moved))

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        found = pin["use"] if pin else "no pin"
        report.check("lef", found == use and layout.pins.get(name, {}).get("use") == use,
                     f"{name} with USE {use} (LEF {found}, DEF {layout.pins.get(name, {}).get('use', 'no pin')})")

    # The abstract is written with every occupied layer bloated to the outline
    outline = (0, 0, width, height)

    def covered(layer):
        return any(box[0] <= outline[0] and box[1] <= outline[1] and box[2] >= outline[2] and box[3] >= outline[3]
                   for box in macro.obstructions.get(layer, []))

    used = sorted(layout.layers, key=natural)
    open_layers = [layer for layer in used if not covered(layer)]
    report.check("lef", not open_layers and bool(used),
                 f"OBS covers the outline on all {len(used)} layers that the DEF's wires and pins use "
                 f"({' '.join(used)})" + misses(open_layers))
    others = sorted(set(macro.obstructions) - set(used), key=natural)
    partial = [layer for layer in others if not covered(layer)]
    report.check("lef", not partial, f"OBS on {len(others)} more layers ({' '.join(others) or 'none'}), "
                 "each over the whole outline" + misses(partial))


def check_liberty(report, layout, library, design, clocks, setup_only, unchecked):
    label = library.args[0] if library.args else "library"
    cells = library.children("cell")
    names = [cell.args[0] if cell.args else "" for cell in cells]
    report.check("liberty", names == [design], f"{label}: one cell, {design}"
                 + ("" if names == [design] else f"; found {', '.join(names) or 'none'}"))
    if design not in names:
        return
    cell = cells[names.index(design)]
    pins = liberty_pins(library, cell)

    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        report.check("liberty", supplies.get(name) == kind, f"{label}: pg_pin {name} is {supplies.get(name)}")

    ports = signal_pins(layout)
    missing = [name for name in ports if name not in pins]
    extra = [name for name in pins if name not in ports]
    turned = [f"{name} ({pins[name]['direction']}, DEF {port['direction']})" for name, port in ports.items()
              if name in pins and (pins[name]["direction"] or "").upper() != port["direction"]]
    report.check("liberty", not missing and not extra, f"{label}: {len(ports)} DEF signal pins as pins"
                 + misses(missing) + (f"; extra: {first(extra)}" if extra else ""))
    report.check("liberty", not turned, f"{label}: every pin with the DEF's direction" + misses(turned))

    marked = sorted(name for name, pin in pins.items() if pin["clock"])
    report.check("liberty", marked == sorted(clocks), f"{label}: clock pins {' '.join(marked) or 'none'}"
                 + ("" if marked == sorted(clocks) else f" (expected {' '.join(sorted(clocks))})"))

    counts = defaultdict(int)
    lacking = []
    waived = []
    stale = []
    outputs = []
    for name, port in sorted(ports.items(), key=lambda item: natural(item[0])):
        if name in clocks or name not in pins:
            continue
        arcs = [(clock, kind) for clock, kind in pins[name]["arcs"] if clock in clocks]
        kinds = {kind for _, kind in arcs}
        if port["direction"] == "OUTPUT":
            counts["clock to output"] += sum(kind in OUTPUT_TYPES for _, kind in arcs)
            if not kinds & OUTPUT_TYPES:
                outputs.append(name)
            continue
        setup = sorted({clock for clock, kind in arcs if kind in SETUP_TYPES})
        hold = sorted({clock for clock, kind in arcs if kind in HOLD_TYPES})
        counts["setup"] += sum(kind in SETUP_TYPES for _, kind in arcs)
        counts["hold"] += sum(kind in HOLD_TYPES for _, kind in arcs)
        complete = bool(setup) and bool(hold)
        if name in setup_only or name in unchecked:
            reason = setup_only.get(name) or unchecked.get(name)
            recovery = sorted({clock for clock, kind in arcs if kind in RECOVERY_TYPES | SETUP_TYPES})
            removal = sorted({clock for clock, kind in arcs if kind in REMOVAL_TYPES | HOLD_TYPES})
            found = (f"setup or recovery from {' '.join(recovery) or 'none'}, "
                     f"hold or removal from {' '.join(removal) or 'none'}")
            # A waiver on a port that has both arcs fails, so that it is removed.
            if complete:
                stale.append(f"{name} ({found})")
            elif name in setup_only and not recovery:
                lacking.append(f"{name} (no setup, waived for hold only)")
            else:
                waived.append(f"{name}: {found}; {reason}")
        elif not complete:
            lacking.append(f"{name} ({'setup' if setup else 'no setup'}, {'hold' if hold else 'no hold'})")

    inputs = [name for name, port in ports.items() if port["direction"] != "OUTPUT" and name not in clocks]
    report.check("liberty", not lacking, f"{label}: {len(inputs) - len(waived) - len(lacking)} of {len(inputs)} inputs with "
                 f"setup and hold from a clock ({counts['setup']} setup, {counts['hold']} hold arcs)"
                 + misses(lacking))
    for text in waived:
        report.check("liberty", True, f"{label}: waived {text}")
    report.check("liberty", not stale, f"{label}: every waiver still needed"
                 + (f"; not: {first(stale)}" if stale else ""))

    scan = sorted((name for name in inputs if name.startswith("scan_in[")), key=natural)
    bare = [name for name in scan if name in lacking or any(text.startswith(name + " ") for text in lacking)]
    report.check("liberty", bool(scan) and not bare, f"{label}: {len(scan)} scan inputs, each with setup and hold"
                 + misses(bare))

    count = sum(port["direction"] == "OUTPUT" for port in ports.values())
    report.check("liberty", not outputs, f"{label}: {count - len(outputs)} of {count} outputs with an arc from a "
                 f"clock edge ({counts['clock to output']} arcs)" + misses(outputs))


# ------------------------------------------------------------------------------
# Shift models
# ------------------------------------------------------------------------------

def design_pins(library, design):
    cells = [cell for cell in library.children("cell") if cell.args[:1] == [design]]
    return liberty_pins(library, cells[0]) if len(cells) == 1 else None


def arc_clocks(pins, name, clocks, kinds):
    if name not in pins:
        return []
    return sorted({clock for clock, kind in pins[name]["arcs"] if clock in clocks and kind in kinds})


def scan_ports(layout, prefix):
    return sorted((name for name in signal_pins(layout) if name.startswith(prefix + "[")), key=natural)


# Largest clock to output delay of a pin over its delay tables, None without one
def output_delay(pin, clocks):
    values = []
    for timing in pin["timings"]:
        related = set(timing.attributes.get("related_pin", "").split())
        if timing.attributes.get("timing_type") not in OUTPUT_TYPES or not related & clocks:
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                for row in table.complex.get("values", []):
                    values += [float(value) for text in row for value in text.split(",")]
    return max(values) if values else None


def check_shift(report, layout, library, design, clocks):
    label = library.args[0] if library.args else "library"
    report.check("shift", label.endswith("_shift"), f"{label}: named as a model of the shift mode")
    pins = design_pins(library, design)
    if pins is None:
        return

    # scan_en switches the scan flops and clock gates between shift and
    # capture, so the chip times it as data in this mode.
    setup = arc_clocks(pins, "scan_en", clocks, SETUP_TYPES)
    hold = arc_clocks(pins, "scan_en", clocks, HOLD_TYPES)
    report.check("shift", bool(setup) and setup == hold, f"{label}: scan_en with setup and hold from the same "
                 f"clocks (setup from {' '.join(setup) or 'none'}, hold from {' '.join(hold) or 'none'})")

    outputs = scan_ports(layout, "scan_out")
    bare = [name for name in outputs if not arc_clocks(pins, name, clocks, OUTPUT_TYPES)]
    report.check("shift", bool(outputs) and not bare, f"{label}: {len(outputs)} scan outputs, each with an arc "
                 "from a clock edge" + misses(bare))

    inputs = scan_ports(layout, "scan_in")
    chains = sorted({name[name.index("[") + 1:-1] for name in inputs + outputs}, key=natural)
    split = []
    shifting = defaultdict(int)
    for chain in chains:
        capture = arc_clocks(pins, f"scan_in[{chain}]", clocks, SETUP_TYPES)
        launch = arc_clocks(pins, f"scan_out[{chain}]", clocks, OUTPUT_TYPES)
        if len(capture) == 1 and capture == launch:
            shifting[capture[0]] += 1
        else:
            split.append(f"chain {chain} (scan_in on {' '.join(capture) or 'none'}, "
                         f"scan_out on {' '.join(launch) or 'none'})")
    report.check("shift", bool(chains) and not split, f"{label}: {len(chains)} chains, each in and out on one "
                 f"clock ({', '.join(f'{clock} {count}' for clock, count in sorted(shifting.items())) or 'none'})"
                 + misses(split))


# A model written from a session that also held the slow corner carries the
# slow delays, which hide hold misses at the fast corner.
def check_corners(report, layout, slow, fast, design, clocks):
    labels = [library.args[0] if library.args else "library" for library in (slow, fast)]
    units = [library.attributes.get("time_unit", "1ns") for library in (slow, fast)]
    pins = [design_pins(library, design) for library in (slow, fast)]
    if None in pins:
        return
    report.check("shift", units[0] == units[1], f"{labels[1]}: time unit {units[1]}, {labels[0]} {units[0]}")
    unit = units[0].lstrip("1")

    def shown(value):
        return "none" if value is None else f"{value:g} {unit}"

    outputs = scan_ports(layout, "scan_out")
    delays = [{name: output_delay(found[name], clocks) if name in found else None for name in outputs}
              for found in pins]
    slower = [f"{name} ({shown(delays[1][name])}, slow {shown(delays[0][name])})" for name in outputs
              if None in (delays[0][name], delays[1][name]) or delays[1][name] >= delays[0][name]]
    largest = [max((value for value in found.values() if value is not None), default=None) for found in delays]
    report.check("shift", bool(outputs) and not slower, f"{labels[1]}: {len(outputs)} scan outputs faster than in "
                 f"{labels[0]} (largest clock to output {shown(largest[1])} against {shown(largest[0])})"
                 + (f"; not faster: {first(slower)}" if slower else ""))


def check_netlist(report, layout, netlist, physical):
    report.check("netlist", netlist.module == layout.design, f"module {netlist.module}, DEF design {layout.design}")

    ports = {name: pin["direction"] for name, pin in signal_pins(layout).items()}
    found = {name: direction.upper() for name, direction in netlist.ports.items()}
    missing = [name for name in ports if name not in found]
    extra = [name for name in found if name not in ports]
    turned = [f"{name} ({found[name]}, DEF {ports[name]})" for name in ports if name in found
              and found[name] != ports[name]]
    report.check("netlist", not missing and not extra, f"{len(found)} ports, {len(ports)} DEF signal pins"
                 + misses(missing) + (f"; extra: {first(extra)}" if extra else ""))
    report.check("netlist", not turned, f"{len(ports)} ports with the DEF's direction" + misses(turned))

    def is_physical(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in physical)

    logical = {name: master for name, master in layout.components.items() if not is_physical(master)}
    left_out = len(layout.components) - len(logical)
    absent = [name for name in logical if name not in netlist.instances]
    extra = [name for name in netlist.instances if name not in logical]
    kept = [name for name, master in netlist.instances.items() if is_physical(master)]
    changed = [f"{name} ({netlist.instances[name]}, DEF {master})" for name, master in logical.items()
               if name in netlist.instances and netlist.instances[name] != master]
    report.check("netlist", not absent and not extra, f"{len(netlist.instances)} instances for {len(logical)} of the "
                 f"DEF's {len(layout.components)} components ({left_out} physical-only cells left out)"
                 + misses(absent) + (f"; extra: {first(extra)}" if extra else ""))
    report.check("netlist", not kept, f"no physical-only cell ({' '.join(physical)})"
                 + (f"; found {first(kept)}" if kept else ""))
    report.check("netlist", not changed, f"{len(logical) - len(absent)} instances with the DEF's master"
                 + misses(changed))

    def terminals(members):
        return {member for member in members
                if member[0] == "PIN" or not is_physical(layout.components.get(member[0], ""))}

    expected = {}
    for net, members in layout.nets.items():
        kept_members = terminals(members)
        if kept_members:
            expected[net] = kept_members
    for name, pin in signal_pins(layout).items():
        if pin["net"]:
            expected.setdefault(pin["net"], set()).add(("PIN", name))
    wired = {net: members for net, members in netlist.nets.items() if members}

    def named(member):
        return member[1] if member[0] == "PIN" else f"{member[0]}/{member[1]}"

    differ = []
    for net in sorted(set(expected) | set(wired), key=natural):
        ours, theirs = wired.get(net, set()), expected.get(net, set())
        if ours == theirs:
            continue
        adds = " ".join(sorted(named(member) for member in ours - theirs)[:2])
        lacks = " ".join(sorted(named(member) for member in theirs - ours)[:2])
        differ.append(f"{net} (" + ", ".join(part for part in (f"netlist adds {adds}" if adds else "",
                                                              f"lacks {lacks}" if lacks else "") if part) + ")")
    pairs = sum(len(members) for members in expected.values())
    report.check("netlist", not differ, f"{len(expected)} nets and {pairs} connections as in the DEF"
                 + (f"; {len(differ)} differ: {'; '.join(differ[:LISTED])}" if differ else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def waivers(pairs, ports, option):
    found = {}
    for port, reason in pairs:
        if port not in ports:
            raise InputError(f"{option} {port}: no such pin in the DEF")
        if not reason.strip():
            raise InputError(f"{option} {port}: no reason given")
        found[port] = reason
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final DEF.")
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--liberty", required=True, nargs="+", help="timing model of each corner")
    parser.add_argument("--netlist", required=True, help="logical netlist, without physical-only cells")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--clocks", required=True, nargs="+", help="clock ports")
    parser.add_argument("--physical", nargs="+", default=[], metavar="PATTERN",
                        help="masters that the logical netlist leaves out")
    parser.add_argument("--setup-only", nargs=2, action="append", default=[], metavar=("PORT", "REASON"),
                        help="input whose model may lack hold arcs")
    parser.add_argument("--unchecked", nargs=2, action="append", default=[], metavar=("PORT", "REASON"),
                        help="port whose model may lack setup and hold arcs")
    parser.add_argument("--shift-liberty", nargs=2, metavar=("SLOW", "FAST"),
                        help="timing models of the shift mode, held to the --setup-only waivers and no --unchecked")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        lef = LefReader(args.lef).read()
        libraries = [read_liberty(path) for path in args.liberty]
        shift = [read_liberty(path) for path in args.shift_liberty or []]
        netlist = VerilogReader(args.netlist).read(layout.design)
        ports = signal_pins(layout)
        setup_only = waivers(args.setup_only, ports, "--setup-only")
        unchecked = waivers(args.unchecked, ports, "--unchecked")
        unknown = [clock for clock in args.clocks if clock not in ports]
        if unknown:
            raise InputError(f"clocks without a DEF pin: {' '.join(unknown)}")
        if shift and "scan_en" not in ports:
            raise InputError("no DEF pin scan_en for the shift models")
        report = Report()
        check_lef(report, layout, lef, layout.design)
        for library in libraries:
            check_liberty(report, layout, library, layout.design, set(args.clocks), setup_only, unchecked)
        for library in shift:
            check_liberty(report, layout, library, layout.design, set(args.clocks), setup_only, {})
            check_shift(report, layout, library, layout.design, set(args.clocks))
        if shift:
            check_corners(report, layout, *shift, layout.design, set(args.clocks))
        check_netlist(report, layout, netlist, args.physical)
    except (OSError, ValueError, KeyError, IndexError, InputError) as error:
        print(f"check_views: cannot run: {error}")
        print("VIEWS FAIL")
        return 2

    if report.faults:
        print(f"{len(report.faults)} misses:")
        for fault in report.faults:
            print(f"  {fault}")
        print("VIEWS FAIL")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
