#!/usr/bin/env python3
# ==============================================================================
# gate_netlist.py        flat gate netlist reader and simulation copy
# ==============================================================================

import os
import re

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=:\[\]]")


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = []
    for token in TOKEN.findall(text):
        tokens.append(token)
        if token == ";":
            yield tokens
            tokens = []
    if any(token.strip() for token in tokens) and tokens != ["endmodule"]:
        yield tokens


def expand_range(name, words):
    if len(words) >= 5 and words[0] == "[":
        high, low = int(words[1]), int(words[3])
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    for words in statements(text):
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words or words == [";"]:
            continue
        head = words[0]
        if head == "module":
            netlist.top = plain(words[1])
        elif head in ("input", "output", "inout"):
            body = words[1:-1]
            width = []
            if body and body[0] == "[":
                width, body = body[:5], body[5:]
            for name in (w for w in body if w != ","):
                for bit in expand_range(plain(name), width + [""]) if width else [plain(name)]:
                    netlist.ports[bit] = head
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            if len(words) != 5 or words[2] != "=":
                raise NetlistError(f"{path}: assignment not understood: {' '.join(words)}")
            netlist.aliases[plain(words[1])] = plain(words[3])
        elif head not in KEYWORDS and len(words) >= 3 and words[2] == "(":
            instance = Instance(head, plain(words[1]))
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                if words[index + 2] != "(":
                    raise NetlistError(f"{path}: pin {pin} of {instance.name} not understood")
                depth = 0
                start = index + 3
                index = start
                while words[index] != ")" or depth:
                    depth += {"{": 1, "}": -1}.get(words[index], 0)
                    index += 1
                value = [w for w in words[start:index] if w not in "{},"]
                instance.pins[pin] = [plain(w) for w in value]
                index += 1
                if words[index] == ",":
                    index += 1
            if words[index:] != [")", ";"]:
                raise NetlistError(f"{path}: instance {instance.name} not understood")
            netlist.instances[instance.name] = instance
        else:
            raise NetlistError(f"{path}: statement not understood: {' '.join(words[:8])}")
    if netlist.top is None or not netlist.instances:
        raise NetlistError(f"{path}: no module with instances")
    return netlist


# ------------------------------------------------------------------------------
# Simulation copy
# ------------------------------------------------------------------------------

def kit_models(platform_dir):
    folder = os.path.join(platform_dir, "verilog", "stdcell")
    files = [os.path.join(folder, name) for name in KIT_MODEL_FILES]
    modules = set()
    for path in files:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return files, modules


def write_simulation_copy(path, output, modules):
    """Copy a netlist with every cell on its RVT model, which the kit alone
    ships. Physical cells without signal pins are left out."""
    with open(path) as handle:
        text = handle.read()
    missing = set()

    def rename(match):
        master = match.group(2)
        if FLAVOR.search(master):
            master = FLAVOR.sub("_ASAP7_75t_R", master)
        if master not in modules:
            missing.add(master)
        return match.group(1) + master + match.group(3)

    text = re.sub(r"^(\s*)([A-Za-z]\w*_ASAP7_75t_(?:L|R|SL))(\s+\\?\S+\s*\(\s*\);)", "", text, flags=re.M)
    text = re.sub(r"^(\s*)([A-Za-z]\w*_ASAP7_75t_(?:L|R|SL))(\s+\\?\S+\s*\()", rename, text, flags=re.M)
    if missing:
        raise NetlistError(f"no simulation model of {', '.join(sorted(missing)[:6])}")
    with open(output, "w") as handle:
        handle.write(text)
