#!/usr/bin/env python3
"""Write the order of the signal pins along each die edge of a routed DEF,
or check a committed table of that order against the DEF."""

import argparse
import difflib
import hashlib
import os
import re
import sys
import tempfile

NUMBER = re.compile(r"-?\d+$")
ORDER_AXIS = {"west": 1, "east": 1, "south": 0, "north": 0}
EDGES = ("north", "east", "south", "west")


class Failure(Exception):
    pass


def pin_section(path):
    """Units, die box and the words of each statement in the PINS section."""
    units = None
    die = None
    declared = None
    statements = []
    statement = []
    in_pins = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [int(word) for word in words if NUMBER.match(word)]
                    if len(values) != 4 or words.count("(") != 2:
                        raise Failure(f"line {number}: DIEAREA is not a rectangle")
                    die = values
                elif words[:1] == ["PINS"]:
                    if len(words) != 3 or words[2] != ";" or not NUMBER.match(words[1]):
                        raise Failure(f"line {number}: unparsed PINS header: {line.strip()}")
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise Failure(f"line {number}: the last pin statement has no closing semicolon")
                if len(statements) != declared:
                    raise Failure(f"PINS declares {declared} pins, the section holds {len(statements)}")
                if units is None or die is None:
                    raise Failure("no UNITS or DIEAREA before the PINS section")
                return units, die, statements
            if not words:
                continue
            if not statement:
                statement = [number]
            statement.extend(words)
            if words[-1] == ";":
                statements.append(statement)
                statement = []
    raise Failure("no complete PINS section")


def parse_pin(statement):
    """Name, use and placed shapes of one PINS entry; anything else fails."""
    line, words = statement[0], statement[1:]
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise Failure(f"line {line}: unparsed pin entry: {' '.join(words[:8])}")
    pin = {"name": words[1], "line": line, "use": "SIGNAL", "shapes": [], "placed": False}
    pending = []
    i = 2
    end = len(words) - 1
    while i < end:
        if words[i] != "+":
            raise Failure(f"line {line}: pin {pin['name']}: unparsed word '{words[i]}'")
        key = words[i + 1] if i + 1 < end else ""
        if key in ("NET", "DIRECTION", "USE") and i + 2 < end:
            if key == "USE":
                pin["use"] = words[i + 2]
            i += 3
        elif key in ("SPECIAL", "PORT"):
            i += 2
        elif key == "LAYER" and i + 11 <= end:
            layer = words[i + 2]
            box = words[i + 3:i + 11]
            if box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")" \
                    or not all(NUMBER.match(word) for word in box[1:3] + box[5:7]):
                raise Failure(f"line {line}: pin {pin['name']}: unparsed LAYER shape")
            pending.append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            i += 11
        elif key in ("FIXED", "PLACED", "COVER") and i + 7 <= end:
            place = words[i + 2:i + 7]
            if place[0] != "(" or place[3] != ")" or not all(NUMBER.match(word) for word in place[1:3]):
                raise Failure(f"line {line}: pin {pin['name']}: unparsed location")
            if place[4] != "N":
                raise Failure(f"line {line}: pin {pin['name']}: orientation {place[4]} is not read")
            if not pending:
                raise Failure(f"line {line}: pin {pin['name']}: a location with no shape")
            x, y = int(place[1]), int(place[2])
            for layer, x0, y0, x1, y1 in pending:
                pin["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
            pending = []
            pin["placed"] = True
            i += 7
        else:
            raise Failure(f"line {line}: pin {pin['name']}: unparsed entry at '+ {key}'")
    if pending:
        raise Failure(f"line {line}: pin {pin['name']}: a shape with no location")
    return pin


def edge_of(pin, die):
    """The one die edge that the pin's shape touches."""
    name = pin["name"]
    if not pin["placed"]:
        raise Failure(f"pin {name} is not placed, so it has no edge")
    if len(pin["shapes"]) != 1:
        raise Failure(f"pin {name} has {len(pin['shapes'])} shapes, not one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        raise Failure(f"pin {name} reaches outside the die")
    touches = [edge for edge, hit in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                      ("south", y0 == die[1]), ("north", y1 == die[3])) if hit]
    if not touches:
        raise Failure(f"pin {name} is off every die edge")
    if len(touches) > 1:
        raise Failure(f"pin {name} touches the {' and '.join(touches)} edges")
    return touches[0]


def pin_order(path):
    units, die, statements = pin_section(path)
    rows = {edge: [] for edge in EDGES}
    seen = set()
    for statement in statements:
        pin = parse_pin(statement)
        if pin["name"] in seen:
            raise Failure(f"line {pin['line']}: pin {pin['name']} appears twice")
        seen.add(pin["name"])
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["use"] != "SIGNAL":
            raise Failure(f"line {pin['line']}: pin {pin['name']} has use {pin['use']}")
        edge = edge_of(pin, die)
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        rows[edge].append((layer, (x0 + x1) / 2, (y0 + y1) / 2, pin["name"]))
    table = []
    for edge in EDGES:
        axis = ORDER_AXIS[edge]
        ordered = sorted(rows[edge], key=lambda row: row[1 + axis])
        for previous, row in zip(ordered, ordered[1:]):
            if previous[1 + axis] == row[1 + axis]:
                raise Failure(f"pins {previous[3]} and {row[3]} share a place on the {edge} edge")
        for index, (layer, x, y, name) in enumerate(ordered):
            table.append(f"{edge} {index} {name} {layer} {x / units:.4f} {y / units:.4f}")
    if not table:
        raise Failure("no signal pins")
    return table


def table_text(def_path, release):
    with open(def_path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    rows = pin_order(def_path)
    header = [f"# generated by scripts/pin_order.py from release {release}'s routed DEF",
              f"# sha256 of that DEF: {digest}",
              "# edge index port layer x_um y_um, west and east edges by y, north and south by x"]
    return "".join(line + "\n" for line in header + rows), len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--release", required=True, help="release that the DEF belongs to, for the header")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="table to write")
    group.add_argument("--check", help="committed table to compare with a fresh one")
    args = parser.parse_args()
    try:
        text, count = table_text(args.def_path, args.release)
        if args.out:
            with open(args.out, "w") as out:
                out.write(text)
            print(f"pin_order: {count} signal pins written to {args.out}")
            return
        with tempfile.TemporaryDirectory() as folder:
            fresh_path = os.path.join(folder, "pin_order.txt")
            with open(fresh_path, "w") as out:
                out.write(text)
            with open(fresh_path) as fresh, open(args.check) as committed:
                fresh_lines = fresh.readlines()
                committed_lines = committed.readlines()
        if fresh_lines != committed_lines:
            diff = list(difflib.unified_diff(committed_lines, fresh_lines, args.check, "from " + args.def_path, n=0))
            sys.stdout.writelines(diff[:40])
            raise Failure(f"{args.check} differs from the table of {args.def_path}")
        print(f"pin_order: {args.check} matches {args.def_path}, {count} signal pins")
    except (OSError, ValueError, IndexError, Failure) as error:
        sys.exit(f"pin_order: {error}")


if __name__ == "__main__":
    main()
