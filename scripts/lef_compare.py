#!/usr/bin/env python3
"""Compare the LEF abstract of a block with that of the block whose place
it takes: size, pins and obstructions. Exit 0 if they agree, 1 on any
difference, 2 if a file cannot be read."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')

# blocks of a technology LEF, skipped whole
SKIPPED_BLOCKS = {"PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING"}


class ParseError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for token in TOKEN.findall(line):
                    if not token.startswith("#"):
                        self.tokens.append((token, number))
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path}, line {line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][0]
        return None

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            if token in ("END", "PIN", "PORT", "OBS", "MACRO") and words:
                self.fail(f"statement {' '.join(words)} has no closing semicolon")
            words.append(token)

    def skip_block(self, keyword):
        name = self.take()
        while True:
            token = self.take()
            if token == "END" and self.peek() in (name, keyword):
                self.take()
                return


def number(reader, text):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        reader.fail(f"{text} is not a number")


def plain(value):
    return format(value, "f")


def shape(reader, words):
    # RECT [MASK n] x0 y0 x1 y1, POLYGON and PATH [MASK n] points, VIA [MASK n] x y name
    kind = words[0]
    rest = words[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        mask = f"MASK {rest[1]} "
        rest = rest[2:]
    if kind == "RECT":
        if len(rest) != 4:
            reader.fail(f"RECT with {len(rest)} coordinates")
        x0, y0, x1, y1 = (number(reader, value) for value in rest)
        coordinates = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        return f"{mask}RECT " + " ".join(plain(value) for value in coordinates)
    if kind in ("POLYGON", "PATH"):
        if len(rest) < 4 or len(rest) % 2:
            reader.fail(f"{kind} with {len(rest)} coordinates")
        return f"{mask}{kind} " + " ".join(plain(number(reader, value)) for value in rest)
    if kind == "VIA":
        if len(rest) != 3:
            reader.fail("VIA needs x, y and a via name")
        return f"{mask}VIA {plain(number(reader, rest[0]))} {plain(number(reader, rest[1]))} {rest[2]}"
    reader.fail(f"unknown shape {kind}")


def geometry(reader, allow_class):
    # shapes of a PORT or OBS as a set of (layer, shape), up to its bare END
    shapes = set()
    layer = None
    width = ""
    while True:
        if reader.peek() == "END":
            reader.take()
            return shapes
        words = reader.statement()
        if not words:
            reader.fail("empty statement")
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            width = ""
        elif keyword == "WIDTH":
            width = f" WIDTH {plain(number(reader, words[1]))}"
        elif keyword == "CLASS" and allow_class:
            shapes.add(("CLASS", " ".join(words[1:])))
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                reader.fail(f"{keyword} before any LAYER")
            text = shape(reader, words)
            shapes.add((layer, text + (width if keyword == "PATH" else "")))
        elif keyword == "VIA":
            shapes.add(("via", shape(reader, words)))
        else:
            reader.fail(f"unknown statement {keyword} in geometry")


def read_pin(reader, name):
    pin = {"properties": {}, "shapes": set(), "ports": 0}
    while True:
        token = reader.peek()
        if token == "END":
            reader.take()
            if reader.take() != name:
                reader.fail(f"pin {name} does not end with its name")
            return pin
        if token == "PORT":
            reader.take()
            pin["shapes"] |= geometry(reader, allow_class=True)
            pin["ports"] += 1
            continue
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in pin {name}")
        pin["properties"].setdefault(words[0], []).append(" ".join(words[1:]))


def read_macro(reader, name):
    macro = {"statements": {}, "pins": {}, "obstructions": set()}
    while True:
        token = reader.peek()
        if token == "END":
            reader.take()
            if reader.take() != name:
                reader.fail(f"macro {name} does not end with its name")
            return macro
        if token == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                reader.fail(f"pin {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if token == "OBS":
            reader.take()
            macro["obstructions"] |= geometry(reader, allow_class=False)
            continue
        if token == "DENSITY":
            reader.fail("DENSITY blocks are not read")
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in macro {name}")
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                reader.fail("SIZE is not 'SIZE w BY h'")
            words = ["SIZE", plain(number(reader, words[1])), "BY", plain(number(reader, words[3]))]
        elif words[0] == "ORIGIN":
            words = ["ORIGIN"] + [plain(number(reader, value)) for value in words[1:]]
        macro["statements"].setdefault(words[0], []).append(" ".join(words[1:]))


def read_lef(path):
    reader = Reader(path)
    lef = {"units": None, "macros": {}}
    while reader.peek() is not None:
        token = reader.peek()
        if token == "MACRO":
            reader.take()
            name = reader.take()
            lef["macros"][name] = read_macro(reader, name)
        elif token == "UNITS":
            reader.take()
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = words[2]
            reader.take()
            if reader.take() != "UNITS":
                reader.fail("UNITS does not end with END UNITS")
        elif token in SKIPPED_BLOCKS:
            reader.take()
            reader.skip_block(token)
        elif token == "END":
            reader.take()
            if reader.take() != "LIBRARY":
                reader.fail("END outside a block")
            break
        else:
            reader.statement()
    if not lef["macros"]:
        reader.fail("no MACRO")
    return lef


def pick_macro(lef, path, name):
    if name:
        if name not in lef["macros"]:
            raise ParseError(f"{path}: no macro {name}")
        return name
    if len(lef["macros"]) != 1:
        raise ParseError(f"{path}: {len(lef['macros'])} macros, name one with --macro")
    return next(iter(lef["macros"]))


def by_layer(shapes):
    layers = {}
    for layer, text in shapes:
        layers.setdefault(layer, set()).add(text)
    return layers


# shapes of one layer found in one file alone, paired in order so that a
# moved shape reads as one line
def shape_differences(only_a, only_b):
    only_a = sorted(only_a)
    only_b = sorted(only_b)
    lines = [f"{a} in A, {b} in B" for a, b in zip(only_a, only_b)]
    lines += [f"{a} only in A" for a in only_a[len(only_b):]]
    lines += [f"{b} only in B" for b in only_b[len(only_a):]]
    return lines


def compare(first, second, first_macro, second_macro):
    differences = []
    counts = {"macro": 0, "pins": 0, "obstructions": 0}

    def differ(kind, text):
        differences.append(text)
        counts[kind] += 1

    if first["units"] != second["units"]:
        differ("macro", f"units: DATABASE MICRONS {first['units']} in A, {second['units']} in B")
    if first_macro != second_macro:
        differ("macro", f"macro: {first_macro} in A, {second_macro} in B")
    a = first["macros"][first_macro]
    b = second["macros"][second_macro]

    for keyword in sorted(set(a["statements"]) | set(b["statements"])):
        value_a = a["statements"].get(keyword)
        value_b = b["statements"].get(keyword)
        if value_a != value_b:
            shown_a = "; ".join(value_a) if value_a else "none"
            shown_b = "; ".join(value_b) if value_b else "none"
            differ("macro", f"{keyword.lower()}: {shown_a} in A, {shown_b} in B")

    for name in sorted(set(a["pins"]) - set(b["pins"])):
        differ("pins", f"pin {name}: only in A")
    for name in sorted(set(b["pins"]) - set(a["pins"])):
        differ("pins", f"pin {name}: only in B")
    for name in sorted(set(a["pins"]) & set(b["pins"])):
        pin_a = a["pins"][name]
        pin_b = b["pins"][name]
        for keyword in sorted(set(pin_a["properties"]) | set(pin_b["properties"])):
            value_a = pin_a["properties"].get(keyword)
            value_b = pin_b["properties"].get(keyword)
            if value_a != value_b:
                shown_a = "; ".join(value_a) if value_a else "none"
                shown_b = "; ".join(value_b) if value_b else "none"
                differ("pins", f"pin {name}: {keyword.lower()} {shown_a} in A, {shown_b} in B")
        layers_a = sorted({layer for layer, _ in pin_a["shapes"]})
        layers_b = sorted({layer for layer, _ in pin_b["shapes"]})
        if layers_a != layers_b:
            differ("pins", f"pin {name}: layer {' '.join(layers_a) or 'none'} in A, {' '.join(layers_b) or 'none'} in B")
            if sorted(text for _, text in pin_a["shapes"]) == sorted(text for _, text in pin_b["shapes"]):
                continue
        shapes_a = by_layer(pin_a["shapes"] - pin_b["shapes"])
        shapes_b = by_layer(pin_b["shapes"] - pin_a["shapes"])
        for layer in sorted(set(shapes_a) | set(shapes_b)):
            for text in shape_differences(shapes_a.get(layer, set()), shapes_b.get(layer, set())):
                differ("pins", f"pin {name}: {layer} {text}")

    # The flow writes each occupied layer closed over the whole outline, so
    # the obstructions are compared as exact sets of shapes, layer by layer.
    obstructions_a = by_layer(a["obstructions"])
    obstructions_b = by_layer(b["obstructions"])
    for layer in sorted(set(obstructions_a) | set(obstructions_b)):
        shapes_a = obstructions_a.get(layer, set())
        shapes_b = obstructions_b.get(layer, set())
        if not shapes_b:
            differ("obstructions", f"obs {layer}: only in A ({len(shapes_a)} shapes)")
            continue
        if not shapes_a:
            differ("obstructions", f"obs {layer}: only in B ({len(shapes_b)} shapes)")
            continue
        for text in shape_differences(shapes_a - shapes_b, shapes_b - shapes_a):
            differ("obstructions", f"obs {layer}: {text}")

    return differences, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="abstract A, the block as built")
    parser.add_argument("second", help="abstract B, the block whose place it takes")
    parser.add_argument("--macro", help="macro to compare where a file holds several")
    arguments = parser.parse_args()

    try:
        first = read_lef(arguments.first)
        second = read_lef(arguments.second)
        first_macro = pick_macro(first, arguments.first, arguments.macro)
        second_macro = pick_macro(second, arguments.second, arguments.macro)
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"lef_compare: cannot read: {error}")
        sys.exit(2)

    differences, counts = compare(first, second, first_macro, second_macro)
    for line in differences:
        print(line)
    a = first["macros"][first_macro]
    layers = len(by_layer(a["obstructions"]))
    if differences:
        print(f"lef_compare: {len(differences)} differences (macro {counts['macro']}, pins {counts['pins']}, "
              f"obstructions {counts['obstructions']}) between A {arguments.first} and B {arguments.second}")
        sys.exit(1)
    print(f"lef_compare: equal, {len(a['pins'])} pins and obstructions on {layers} layers "
          f"in A {arguments.first} and B {arguments.second}")


if __name__ == "__main__":
    main()
