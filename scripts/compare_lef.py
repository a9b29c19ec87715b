#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py        a LEF abstract against a reference abstract
# ==============================================================================

# Statements are compared after the text is read into macros, pins, ports and
# obstructions, so comments, spacing, number format and the order of pins,
# shapes and repeated statements do not count. The order of points in a
# polygon does, up to its starting point and direction.

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

LISTED = 20
SHAPES_LISTED = 3
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# Top-level blocks that end with END and their own keyword, and those that
# end with END and their name
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK", "BEGINEXT"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}


class InputError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(token):
    if not NUMBER.match(token):
        return token
    try:
        value = Decimal(token)
    except InvalidOperation:
        return token
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for match in re.finditer(r'"[^"]*"|#.*|[^\s"#;]+|;', line):
                token = match.group(0)
                if not token.startswith("#"):
                    self.items.append((token, line_number))
        self.index = 0

    def more(self):
        return self.index < len(self.items)

    def peek(self):
        return self.items[self.index][0] if self.more() else None

    def take(self, what="a statement"):
        if not self.more():
            raise InputError(f"file ends inside {what}")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def statement(self, first, what):
        words = [first]
        while True:
            token = self.take(what)
            if token == ";":
                return tuple(number(word) for word in words)
            words.append(token)

    def until_end(self, closer, what):
        statements = []
        words = []
        while True:
            token = self.take(what)
            if token == "END" and (closer is None or self.peek() == closer):
                if closer is not None:
                    self.take(what)
                if words:
                    statements.append(tuple(number(word) for word in words))
                return sorted(statements)
            if token == ";":
                statements.append(tuple(number(word) for word in words))
                words = []
            else:
                words.append(token)

    def where(self):
        line = self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0
        return f"{self.path} line {line}"


def mask(words):
    return (tuple(words[:2]), words[2:]) if words and words[0] == "MASK" else ((), words)


def polygon(words):
    head, values = mask(words)
    if len(values) % 2 or len(values) < 6:
        raise InputError(f"polygon with {len(values)} coordinates")
    points = [(values[i], values[i + 1]) for i in range(0, len(values), 2)]
    if points[0] == points[-1]:
        points.pop()
    turns = []
    for ordered in (points, points[::-1]):
        for start in range(len(ordered)):
            turns.append(ordered[start:] + ordered[:start])
    first = min(turns, key=lambda turn: [(Decimal(x), Decimal(y)) for x, y in turn])
    return head + tuple(value for point in first for value in point)


def rectangle(words):
    head, values = mask(words)
    if len(values) != 4:
        raise InputError(f"rectangle with {len(values)} coordinates")
    x1, y1, x2, y2 = (Decimal(value) for value in values)
    corners = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    return head + tuple(number(str(value)) for value in corners)


def shapes(tokens, what):
    # A PORT or OBS body, as a sorted list of shapes, each led by its layer
    found = []
    layer = ()
    width = ()
    while True:
        token = tokens.take(what)
        if token == "END":
            return sorted(found)
        words = tokens.statement(token, what)
        kind = words[0]
        if kind == "LAYER":
            layer = words[1:]
            width = ()
        elif kind == "WIDTH":
            width = words
        elif kind == "RECT" and "ITERATE" not in words:
            found.append(layer + ("RECT",) + rectangle(words[1:]))
        elif kind == "POLYGON" and "ITERATE" not in words:
            found.append(layer + ("POLYGON",) + polygon(words[1:]))
        elif kind == "PATH":
            found.append(layer + width + words)
        elif kind == "VIA":
            found.append(words)
        else:
            found.append(layer + words)


def read_pin(tokens, name):
    pin = {"statements": [], "ports": []}
    what = f"pin {name}"
    while True:
        token = tokens.take(what)
        if token == "END":
            closer = tokens.take(what)
            if closer != name:
                raise InputError(f"END {closer} closes pin {name}")
            pin["statements"].sort()
            pin["ports"].sort()
            return pin
        if token == "PORT":
            port = []
            if tokens.peek() == "CLASS":
                port.append(tokens.statement(tokens.take(what), what))
            pin["ports"].append(tuple(port + shapes(tokens, what)))
        else:
            pin["statements"].append(tokens.statement(token, what))


def read_macro(tokens, name):
    macro = {"statements": [], "pins": {}, "obstructions": []}
    what = f"macro {name}"
    while True:
        token = tokens.take(what)
        if token == "END":
            closer = tokens.take(what)
            if closer != name:
                raise InputError(f"END {closer} closes macro {name}")
            macro["statements"].sort()
            macro["obstructions"].sort()
            return macro
        if token == "PIN":
            pin_name = tokens.take(what)
            if pin_name in macro["pins"]:
                raise InputError(f"pin {pin_name} given twice in macro {name}")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif token == "OBS":
            macro["obstructions"] += shapes(tokens, f"the obstructions of {name}")
        elif token == "DENSITY":
            macro["statements"].append(("DENSITY",) + tuple(tokens.until_end(None, what)))
        else:
            macro["statements"].append(tokens.statement(token, what))


def read_lef(path):
    tokens = Tokens(path)
    library = {"statements": [], "macros": {}}
    try:
        while tokens.more():
            token = tokens.take()
            if token == "END" and tokens.peek() == "LIBRARY":
                break
            if token == "MACRO":
                name = tokens.take("a macro")
                if name in library["macros"]:
                    raise InputError(f"macro {name} given twice")
                library["macros"][name] = read_macro(tokens, name)
            elif token in KEYWORD_BLOCKS:
                library["statements"].append((token,) + tuple(tokens.until_end(token, token)))
            elif token in NAMED_BLOCKS:
                name = tokens.take(token)
                library["statements"].append((token, name) + tuple(tokens.until_end(name, f"{token} {name}")))
            else:
                library["statements"].append(tokens.statement(token, "a statement"))
    except InputError as error:
        raise InputError(f"{error} ({tokens.where()})") from None
    except InvalidOperation:
        raise InputError(f"a coordinate is not a number ({tokens.where()})") from None
    if not library["macros"]:
        raise InputError(f"{path} has no MACRO")
    library["statements"].sort()
    return library


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def text(words):
    return " ".join(text(word) + " ;" if isinstance(word, tuple) else word for word in words)


def statement_faults(where, reference, candidate):
    faults = []
    reference_by_key = {}
    candidate_by_key = {}
    for words in reference:
        reference_by_key.setdefault(words[0], []).append(words)
    for words in candidate:
        candidate_by_key.setdefault(words[0], []).append(words)
    for key in sorted(set(reference_by_key) | set(candidate_by_key)):
        old = sorted(reference_by_key.get(key, []))
        new = sorted(candidate_by_key.get(key, []))
        if old != new:
            old_text = "; ".join(text(w[1:]) for w in old) or "none"
            new_text = "; ".join(text(w[1:]) for w in new) or "none"
            faults.append(f"{where} {key}: {old_text} in the reference, {new_text} in the candidate")
    return faults


def shape_faults(where, reference, candidate):
    old = Counter(reference)
    new = Counter(candidate)
    lost = sorted((old - new).elements())
    added = sorted((new - old).elements())
    if not lost and not added:
        return []

    def listed(items):
        if not items:
            return "nothing"
        shown = ", ".join(text(item) for item in items[:SHAPES_LISTED])
        return shown + (f" and {len(items) - SHAPES_LISTED} more" if len(items) > SHAPES_LISTED else "")

    return [f"{where}: reference has {listed(lost)}, candidate has {listed(added)}"]


def compare(reference, candidate):
    faults = statement_faults("library", reference["statements"], candidate["statements"])
    counts = Counter()
    for name in sorted(set(reference["macros"]) | set(candidate["macros"]), key=natural):
        if name not in candidate["macros"]:
            faults.append(f"macro {name} only in the reference")
            continue
        if name not in reference["macros"]:
            faults.append(f"macro {name} only in the candidate")
            continue
        old = reference["macros"][name]
        new = candidate["macros"][name]
        faults += statement_faults(f"macro {name}", old["statements"], new["statements"])

        for pin_name in sorted(set(old["pins"]) | set(new["pins"]), key=natural):
            if pin_name not in new["pins"]:
                faults.append(f"pin {pin_name} only in the reference")
                continue
            if pin_name not in old["pins"]:
                faults.append(f"pin {pin_name} only in the candidate")
                continue
            old_pin = old["pins"][pin_name]
            new_pin = new["pins"][pin_name]
            counts["pins"] += 1
            faults += statement_faults(f"pin {pin_name}", old_pin["statements"], new_pin["statements"])
            old_shapes = [shape for port in old_pin["ports"] for shape in port]
            new_shapes = [shape for port in new_pin["ports"] for shape in port]
            counts["rectangles"] += sum(1 for shape in old_shapes if "RECT" in shape)
            counts["polygons"] += sum(1 for shape in old_shapes if "POLYGON" in shape)
            moved = shape_faults(f"pin {pin_name} shapes", old_shapes, new_shapes)
            if moved:
                faults += moved
            elif old_pin["ports"] != new_pin["ports"]:
                faults.append(f"pin {pin_name}: the same shapes grouped into other ports "
                              f"({len(old_pin['ports'])} in the reference, {len(new_pin['ports'])} in the candidate)")

        counts["obstructions"] += len(old["obstructions"])
        faults += shape_faults(f"macro {name} obstructions", old["obstructions"], new["obstructions"])
    return counts, faults


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with a reference abstract.")
    parser.add_argument("--reference", required=True, help="abstract that the candidate must equal")
    parser.add_argument("--lef", required=True, help="candidate abstract")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.lef)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"LEF FAIL: cannot run: {error}")
        return 2

    counts, faults = compare(reference, candidate)
    names = ", ".join(sorted(set(reference["macros"]) & set(candidate["macros"]), key=natural)) or "no macro"
    print(f"{args.lef} against {args.reference}")
    print(f"compared in {names}: {counts['pins']} pins, {counts['rectangles']} pin rectangles, "
          f"{counts['polygons']} pin polygons, {counts['obstructions']} obstruction shapes")
    for fault in faults[:LISTED]:
        print(f"FAIL  {fault}")
    if len(faults) > LISTED:
        print(f"and {len(faults) - LISTED} more")
    if faults:
        print(f"LEF FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'} from the reference")
        return 1
    print(f"LEF PASS: {names} equal to the reference, {counts['pins']} pins, "
          f"{counts['rectangles'] + counts['polygons']} pin shapes, {counts['obstructions']} obstruction shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
