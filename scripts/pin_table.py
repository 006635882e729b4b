#!/usr/bin/env python3
"""Print the block's pins as the routed DEF places them: edges and layers by
interface, the ring's order and x positions on both edges, and the supply
straps that stand as pins. Fails where the ring's x differs between north
and south."""

import argparse
import csv
import re
import sys

RING_BIT = re.compile(r"ring_(in|out)_(data|ctrl)\[(\d+)\]$")
RING_DATA_BITS = 256


class Failure(Exception):
    pass


def pin_statements(path):
    """Units, DIEAREA and the statements of the PINS section, each as its words."""
    units = None
    die = None
    statements = []
    statement = []
    in_pins = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Failure(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise Failure("the last pin statement has no closing semicolon")
                return units, die, statements
            statement.extend(words)
            if words and words[-1] == ";":
                statements.append(statement)
                statement = []
    raise Failure(f"{path} has no complete PINS section")


def read_pins(path):
    """Die in um and each pin with its absolute shapes in um."""
    units, die, statements = pin_statements(path)
    if units is None or die is None:
        raise Failure(f"{path} gives no units or die area before its pins")
    scale = 1.0 / units
    pins = []
    for words in statements:
        if words[0] != "-":
            raise Failure(f"pin statement does not start with '-': {' '.join(words[:6])}")
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        layers = []
        i = 2
        while i < len(words):
            word = words[i]
            if word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                x0, y0, x1, y1 = (int(words[i + k]) for k in (3, 4, 7, 8))
                layers.append((words[i + 1], x0, y0, x1, y1))
                i += 9
                continue
            elif word in ("FIXED", "PLACED"):
                x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                if orient != "N":
                    raise Failure(f"pin {pin['name']} has orientation {orient}, which this script does not turn")
                for layer, x0, y0, x1, y1 in layers:
                    pin["shapes"].append((layer, (x + x0) * scale, (y + y0) * scale, (x + x1) * scale, (y + y1) * scale))
                layers = []
                i += 6
                continue
            i += 1
        if not pin["shapes"]:
            raise Failure(f"pin {pin['name']} has no placed shape")
        pins.append(pin)
    return [value * scale for value in die], pins


def edge_of(shape, die):
    """The die edge that a pin shape touches."""
    _, x0, y0, x1, y1 = shape
    touches = []
    if abs(x0 - die[0]) < 1e-6:
        touches.append("west")
    if abs(x1 - die[2]) < 1e-6:
        touches.append("east")
    if abs(y0 - die[1]) < 1e-6:
        touches.append("south")
    if abs(y1 - die[3]) < 1e-6:
        touches.append("north")
    return touches[0] if len(touches) == 1 else None


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


def interface(name):
    """Port group: the name up to its bus index, with the ring and scan buses kept whole."""
    base = name.split("[")[0]
    if base.startswith(("ring_in_", "ring_out_")):
        return base.rsplit("_", 1)[0] + "_*"
    for prefix in ("tlp_", "ce_", "ahb_", "scan_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def signal_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Failure(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise Failure(f"pin {pin['name']} does not lie on exactly one die edge")
        x, y = centre(shape)
        rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edge,
                     "layer": shape[0], "x": x, "y": y})
    return rows


def table(header, rows):
    """A simple table in reStructuredText."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def edges_table(rows):
    groups = {}
    for row in rows:
        key = (row["edge"], interface(row["name"]))
        group = groups.setdefault(key, {"count": 0, "layers": set(), "along": [], "directions": set()})
        group["count"] += 1
        group["layers"].add(row["layer"])
        group["along"].append(row["y"] if row["edge"] in ("west", "east") else row["x"])
        group["directions"].add(row["direction"].lower())
    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    body = []
    for (edge, name), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        axis = "y" if edge in ("west", "east") else "x"
        low, high = min(group["along"]), max(group["along"])
        span = f"{axis} {low:.3f}" if group["count"] == 1 else f"{axis} {low:.3f} to {high:.3f}"
        body.append([edge, f"``{name}``", "/".join(sorted(group["directions"])), group["count"],
                     " ".join(sorted(group["layers"])), span])
    return table(["Edge", "Ports", "Dir", "Pins", "Layers", "Span (um)"], body)


def ring_index(name):
    match = RING_BIT.match(name)
    if not match:
        return None
    side, bus, bit = match.groups()
    return side, int(bit) + (RING_DATA_BITS if bus == "ctrl" else 0)


def ring_label(index):
    if index < RING_DATA_BITS:
        return f"data[{index}]"
    return f"ctrl[{index - RING_DATA_BITS}]"


def ring_table(rows, pitch):
    """Runs of ring bits at a constant step, and a check that north equals south."""
    places = {"in": {}, "out": {}}
    for row in rows:
        found = ring_index(row["name"])
        if found:
            side, index = found
            places[side][index] = (row["layer"], row["x"], row["edge"])
    if not places["in"] or set(places["in"]) != set(places["out"]):
        raise Failure("ring inputs and outputs differ in their bits")
    for index, (layer, x, edge) in places["in"].items():
        out_layer, out_x, out_edge = places["out"][index]
        if edge != "north" or out_edge != "south":
            raise Failure(f"ring bit {ring_label(index)} is on {edge} and {out_edge}, not north and south")
        if layer != out_layer or abs(x - out_x) > 1e-6:
            raise Failure(f"ring bit {ring_label(index)}: north {layer} x {x:.3f}, south {out_layer} x {out_x:.3f}")
    body = []
    for layer in sorted({place[0] for place in places["in"].values()}):
        bits = sorted(index for index, place in places["in"].items() if place[0] == layer)
        if sorted(bits, key=lambda index: places["in"][index][1]) != bits:
            raise Failure(f"ring bits on {layer} are not in bit order from west to east")
        runs = [[bits[0]]]
        for index in bits[1:]:
            step = places["in"][index][1] - places["in"][runs[-1][-1]][1]
            if abs(step - pitch) < 1e-6:
                runs[-1].append(index)
            else:
                runs.append([index])
        for run in runs:
            first, last = run[0], run[-1]
            body.append([layer, ring_label(first), ring_label(last), len(run),
                         f"{places['in'][first][1]:.3f}", f"{places['in'][last][1]:.3f}"])
    body.sort(key=lambda row: float(row[4]))
    return table(["Layer", "First bit", "Last bit", "Pins", "First x (um)", "Last x (um)"], body), len(places["in"])


def supply_table(pins):
    body = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = sorted(pin["shapes"], key=lambda shape: shape[1])
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[3] - shape[1], 4) for shape in shapes})
        steps = sorted({round(b[1] - a[1], 4) for a, b in zip(shapes, shapes[1:])})
        body.append([f"``{pin['name']}``", pin["use"].lower(), " ".join(layers), len(shapes),
                     " ".join(f"{width:g}" for width in widths), " ".join(f"{step:g}" for step in steps),
                     f"{shapes[0][1]:.3f} to {shapes[0][3]:.3f}", f"{shapes[0][2]:.3f} to {shapes[0][4]:.3f}"])
    if len(body) != 2:
        raise Failure(f"expected two supply pins, found {len(body)}")
    return table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First strap, x (um)", "y (um)"], body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--ring-pitch", type=float, default=0.192, help="step between ring pins on one layer, in um")
    parser.add_argument("--csv", help="also write every signal pin to this file")
    arguments = parser.parse_args()

    try:
        die, pins = read_pins(arguments.def_path)
        rows = signal_rows(die, pins)
        edges = edges_table(rows)
        ring, ring_bits = ring_table(rows, arguments.ring_pitch)
        supplies = supply_table(pins)
    except (OSError, ValueError, IndexError, Failure) as error:
        sys.exit(f"pin_table: {error}")

    print(f"Outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(rows)} signal pins, from {arguments.def_path}")
    print()
    print(edges)
    print()
    print(f"Ring: {ring_bits} bits, the same layer and x on the north and south edges")
    print()
    print(ring)
    print()
    print(supplies)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
            for row in sorted(rows, key=lambda row: row["name"]):
                writer.writerow([row["name"], row["direction"].lower(), row["edge"], row["layer"],
                                 f"{row['x']:.4f}", f"{row['y']:.4f}"])


if __name__ == "__main__":
    main()
