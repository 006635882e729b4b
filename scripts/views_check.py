#!/usr/bin/env python3
"""Hold each hand-off view to the routed DEF that it was built from: the
abstract as OpenROAD read it back, each mode's timing models, the netlists,
the SPEF and the GDS. Each subcommand prints what it compared and exits 1 on
the first view that disagrees."""

import argparse
import fnmatch
import gzip
import re
import sys

from pin_table import Failure, read_pins

TOLERANCE_UM = 1e-4


def signal_pins(pins):
    return {pin["name"]: pin for pin in pins if pin["use"] not in ("POWER", "GROUND")}


def same_box(a, b):
    return a[0] == b[0] and all(abs(p - q) <= TOLERANCE_UM for p, q in zip(a[1:], b[1:]))


def check_lef(arguments):
    die, pins = read_pins(arguments.def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    read = {"routing": [], "class": None, "size": None, "pins": {}, "obstructions": []}
    with open(arguments.dump) as dump:
        for line in dump:
            words = line.split()
            if words[0] == "routing":
                read["routing"].append((int(words[2]), words[1]))
            elif words[0] == "class":
                read["class"] = words[1]
            elif words[0] == "size":
                read["size"] = (float(words[1]), float(words[2]))
            elif words[0] == "pin":
                name, use, direction, layer = words[1:5]
                entry = read["pins"].setdefault(name, {"use": use, "direction": direction, "shapes": []})
                entry["shapes"].append((layer, *map(float, words[5:9])))
            elif words[0] == "obstruction":
                read["obstructions"].append((words[1], *map(float, words[2:6])))
            else:
                raise Failure(f"unread line in {arguments.dump}: {line.strip()}")

    if read["class"] != "BLOCK":
        raise Failure(f"the abstract is of class {read['class']}, not BLOCK")
    if read["size"] is None or abs(read["size"][0] - width) > TOLERANCE_UM or abs(read["size"][1] - height) > TOLERANCE_UM:
        raise Failure(f"the abstract's size {read['size']} differs from the die {width:.3f} x {height:.3f}")

    expected = {pin["name"]: pin for pin in pins}
    if set(read["pins"]) != set(expected):
        missing = sorted(set(expected) - set(read["pins"]))[:5]
        extra = sorted(set(read["pins"]) - set(expected))[:5]
        raise Failure(f"pins differ from the DEF: missing {missing}, extra {extra}")
    supplies = 0
    for name, pin in expected.items():
        got = read["pins"][name]
        want_use = pin["use"] if pin["use"] in ("POWER", "GROUND") else "SIGNAL"
        if got["use"] != want_use or got["direction"] != pin["direction"]:
            raise Failure(f"pin {name} is {got['use']} {got['direction']}, the DEF has {want_use} {pin['direction']}")
        shapes = sorted(pin["shapes"])
        if len(got["shapes"]) != len(shapes) or not all(
                same_box(a, b) for a, b in zip(sorted(got["shapes"]), shapes)):
            raise Failure(f"pin {name}: shapes {sorted(got['shapes'])[:2]} differ from the DEF's {shapes[:2]}")
        if want_use != "SIGNAL":
            if {shape[0] for shape in shapes} != {arguments.supply_layer}:
                raise Failure(f"supply pin {name} is not on {arguments.supply_layer} alone")
            supplies += len(shapes)
    if supplies == 0:
        raise Failure("the abstract has no supply pins")

    # every routing layer under the supply pins holds the block's wires or straps, so each is closed
    routing = [name for _, name in sorted(read["routing"])]
    if arguments.supply_layer not in routing:
        raise Failure(f"the technology read with the abstract has no routing layer {arguments.supply_layer}")
    closed = routing[:routing.index(arguments.supply_layer)]
    layers = {box[0] for box in read["obstructions"]}
    if layers != set(closed):
        raise Failure(f"obstructions on {' '.join(sorted(layers))}; every routing layer under the "
                      f"{arguments.supply_layer} supply pins must be closed and no other: "
                      f"missing {' '.join(name for name in closed if name not in layers) or 'none'}, "
                      f"extra {' '.join(sorted(layers - set(closed))) or 'none'}")
    for layer in closed:
        boxes = [box for box in read["obstructions"] if box[0] == layer]
        if not any(same_box(box, (layer, *die)) for box in boxes):
            raise Failure(f"the obstruction on {layer} does not cover the die")
    print(f"views_check: lef: PASS, {width:.3f} x {height:.3f} um, {len(signal_pins(pins))} signal pins and "
          f"{supplies} supply straps equal the DEF's, die-wide obstructions on {' '.join(closed)}, "
          f"none on {' '.join(routing[len(closed):])}")


LIBERTY_PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{', re.M)


def liberty_cell(path, cell):
    """Pins of one cell: direction, clock flag and each timing group's type, related pin and first value."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    header = {key: float(value) for key, value in re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", text, re.M)}
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text, re.M)
    if not start:
        raise Failure(f"{path} has no cell {cell}")
    body = text[start.end():]
    pins = {}
    matches = list(LIBERTY_PIN.finditer(body))
    for k, match in enumerate(matches):
        chunk = body[match.end():matches[k + 1].start() if k + 1 < len(matches) else len(body)]
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        arcs = []
        for group in re.split(r"\btiming\s*\(\s*\)\s*\{", chunk)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            early = "sdf_cond" in group
            value = re.search(r'values\s*\(\s*"\s*([-\d.eE+]+)', group)
            if not kind or not value:
                raise Failure(f"{path}: a timing group of pin {match.group(1)} has no type or no values")
            arcs.append((kind.group(1), related.group(1) if related else None, early, float(value.group(1))))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                "clock": re.search(r"clock\s*:\s*true", chunk) is not None, "arcs": arcs}
    return header, pins


def port_matches(name, pattern):
    """Match with * and ?, and brackets taken literally as in bit names."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def check_liberty(arguments):
    mode = arguments.mode
    _, pins = read_pins(arguments.def_path)
    ports = signal_pins(pins)
    counts = {}
    for line in open(arguments.readback):
        match = re.match(r"VIEWS liberty (\S+) pins (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    models = {}
    for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
        if counts.get(path) != len(ports):
            raise Failure(f"OpenROAD read {counts.get(path)} pins from {path}, the DEF has {len(ports)} signal pins")
        header, cell = liberty_cell(path, arguments.cell)
        models[corner] = (header, cell)
        if set(cell) != set(ports):
            raise Failure(f"{path}: pins differ from the DEF's signal pins")
        unchecked = []
        for name, port in ports.items():
            pin = cell[name]
            if pin["direction"] != port["direction"].lower():
                raise Failure(f"{path}: pin {name} is {pin['direction']}, the DEF has {port['direction']}")
            kinds = {arc[0] for arc in pin["arcs"]}
            if name in arguments.clocks:
                if not pin["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                    raise Failure(f"{path}: clock {name} has no clock flag or no clock tree paths")
            elif pin["direction"] == "output":
                if not any(kind in ("rising_edge", "falling_edge") for kind in kinds):
                    raise Failure(f"{path}: output {name} has no arc from a clock")
            elif not kinds & {"setup_rising", "setup_falling", "recovery_rising"}:
                unchecked.append(name)
        stray = [name for name in unchecked if not any(port_matches(name, pattern) for pattern in arguments.unchecked)]
        if stray:
            raise Failure(f"{path}: inputs with no setup check that are not expected: {stray[:8]}")
        unused = [pattern for pattern in arguments.unchecked if not any(port_matches(name, pattern) for name in unchecked)]
        if unused:
            raise Failure(f"{path}: {unused} match no input without a setup check, so the expected list is out of date")
        print(f"views_check: liberty {mode} {corner}: {len(ports)} pins, {len(unchecked)} inputs without checks "
              f"(all expected), nom_voltage {header.get('nom_voltage')} V, nom_temperature {header.get('nom_temperature')} C")

    slow, fast = models["slow"][1], models["fast"][1]
    if models["slow"][0].get("nom_voltage", 0) >= models["fast"][0].get("nom_voltage", 0):
        raise Failure("the slow model's voltage is not below the fast model's")
    compared = 0
    for name in sorted(ports):
        for kind in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
            for early in (False, True):
                slow_values = [arc[3] for arc in slow[name]["arcs"] if arc[0] == kind and arc[2] == early]
                fast_values = [arc[3] for arc in fast[name]["arcs"] if arc[0] == kind and arc[2] == early]
                if len(slow_values) != len(fast_values):
                    raise Failure(f"pin {name}: {kind} arcs differ in number between the corners")
                for slow_value, fast_value in zip(slow_values, fast_values):
                    if not fast_value < slow_value:
                        raise Failure(f"pin {name}: {kind} is {fast_value} ps fast and {slow_value} ps slow")
                    compared += 1
    for corner, cell in (("slow", slow), ("fast", fast)):
        for clock in arguments.clocks:
            values = {arc[0]: arc[3] for arc in cell[clock]["arcs"] if arc[0].endswith("clock_tree_path")}
            print(f"views_check: liberty {mode} {corner}: {clock} clock tree path {values['min_clock_tree_path']:.1f} "
                  f"to {values['max_clock_tree_path']:.1f} ps at zero input slew")
    print(f"views_check: liberty {mode}: PASS, {compared} delay arcs each faster at the fast corner than at the slow one")


VERILOG_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
VERILOG_INSTANCE = re.compile(r"^ (\w+) (\\\S+ |[\w$.\[\]]+) \(", re.M)


def verilog_ports(path):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for direction, high, low, name in VERILOG_PORT.findall(text):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, len(VERILOG_INSTANCE.findall(text))


def check_netlist(arguments):
    _, pins = read_pins(arguments.def_path)
    ports = {name: pin["direction"].lower() for name, pin in signal_pins(pins).items()}
    plain, plain_cells = verilog_ports(arguments.netlist)
    powered, powered_cells = verilog_ports(arguments.pg_netlist)
    if plain != ports:
        raise Failure(f"{arguments.netlist}: ports differ from the DEF's signal pins")
    if {name: direction for name, direction in powered.items() if name not in ("VDD", "VSS")} != ports:
        raise Failure(f"{arguments.pg_netlist}: signal ports differ from the DEF's")
    if powered.get("VDD") != "inout" or powered.get("VSS") != "inout":
        raise Failure(f"{arguments.pg_netlist}: VDD and VSS are not inout ports")
    if plain_cells == 0 or plain_cells != powered_cells:
        raise Failure(f"instances: {plain_cells} without supplies, {powered_cells} with them")
    print(f"views_check: netlist: PASS, {len(ports)} ports as in the DEF, {plain_cells} instances in both, "
          f"VDD and VSS ports in {arguments.pg_netlist}")


def check_spef(arguments):
    _, pins = read_pins(arguments.def_path)
    ports = set(signal_pins(pins))
    names = {}
    listed = set()
    nets = 0
    design = None
    section = None
    with open(arguments.spef) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif section == "names" and line.startswith("*"):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                name = line.split()[0]
                listed.add(names.get(name, name).replace("\\", ""))
    if design != arguments.cell:
        raise Failure(f"{arguments.spef} is of design {design}")
    if listed != ports:
        raise Failure(f"{arguments.spef}: {len(listed)} ports listed, the DEF has {len(ports)}; "
                      f"missing {sorted(ports - listed)[:5]}")
    if nets < len(ports):
        raise Failure(f"{arguments.spef} holds only {nets} nets")
    print(f"views_check: spef: PASS, design {design}, {len(listed)} ports as in the DEF, {nets} nets")


def check_gds(arguments):
    import klayout.db

    die, _ = read_pins(arguments.def_path)
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.cell]:
        raise Failure(f"{arguments.gds} has top cells {tops}")
    box = layout.top_cell().dbbox()
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
        raise Failure(f"{arguments.gds}: outline {box} differs from the die {die}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != arguments.cell)
    print(f"views_check: gds: PASS, one top cell {arguments.cell}, outline {box} as the die, "
          f"{layout.cells()} cells, empty: {' '.join(empty) if empty else 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF of the views")
    parser.add_argument("--cell", required=True, help="the block's name")
    views = parser.add_subparsers(dest="view", required=True)

    lef = views.add_parser("lef")
    lef.add_argument("--dump", required=True, help="the abstract as a fresh OpenROAD session read it")
    lef.add_argument("--supply-layer", required=True, help="layer of the supply pins; every routing layer under it must be closed")

    liberty = views.add_parser("liberty")
    liberty.add_argument("--mode", required=True, help="the mode whose constraints made both models")
    liberty.add_argument("--slow", required=True)
    liberty.add_argument("--fast", required=True)
    liberty.add_argument("--readback", required=True, help="log of the OpenROAD session that read the models")
    liberty.add_argument("--clocks", nargs="+", required=True)
    liberty.add_argument("--unchecked", nargs="*", default=[], help="inputs that may have no setup check, with * and ? as wildcards")

    netlist = views.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--pg-netlist", required=True)

    spef = views.add_parser("spef")
    spef.add_argument("--spef", required=True)

    gds = views.add_parser("gds")
    gds.add_argument("--gds", required=True)

    arguments = parser.parse_args()
    checks = {"lef": check_lef, "liberty": check_liberty, "netlist": check_netlist, "spef": check_spef, "gds": check_gds}
    try:
        checks[arguments.view](arguments)
    except (OSError, ValueError, KeyError, IndexError, Failure) as error:
        sys.exit(f"views_check: {arguments.view}: FAIL: {error}")


if __name__ == "__main__":
    main()
