#!/usr/bin/env python3
"""Hold a layout to the bus plan: the share of each bus's routed length on
its planned layers, the place of each fenced station, and straight ring pins."""

import argparse
import collections
import json
import math
import re
import sys

REPEATER = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_\w+$")


class Failure(Exception):
    pass


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines):
    """Statements of a DEF section, each up to its closing semicolon."""
    text = []
    for line in lines:
        if line.startswith("END "):
            if text:
                raise Failure(f"statement cut off at {line.strip()}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": None, "components": {}, "pins": {}, "ports": {}, "nets": {}}
    with open(path) as layout:
        lines = iter(layout)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for statement in statements(lines):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                     statement)
                    if not match:
                        raise Failure(f"component not read: {statement.strip()[:120]}")
                    name, master, x, y, orientation = match.groups()
                    design["components"][unescape(name)] = (master, int(x), int(y), orientation)
            elif line.startswith("PINS"):
                for statement in statements(lines):
                    name = unescape(re.match(r"\s*-\s+(\S+)", statement).group(1))
                    way = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
                    design["ports"][name] = way.group(1) if way else None
                    place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    design["pins"][name] = (int(place.group(1)), int(place.group(2))) if place else None
            elif line.startswith("NETS"):
                for statement in statements(lines):
                    name, net = read_net(statement)
                    design["nets"][name] = net
    if design["units"] is None:
        raise Failure(f"no UNITS in {path}")
    if not design["components"] or not design["nets"]:
        raise Failure(f"no COMPONENTS or NETS in {path}")
    return design


def read_net(statement):
    head = re.match(r"\s*-\s+(\S+)", statement)
    name = unescape(head.group(1))
    body = statement[head.end():]
    split = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    connections = body[:split.start()] if split else body
    terminals = [(unescape(instance), unescape(pin)) for instance, pin in
                 re.findall(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)", connections)]
    wires = collections.Counter()
    routed = False
    if split:
        routed = True
        routing = body[split.start():]
        routing = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|SHIELDNET|VPIN|SUBNET|XTALK|NONDEFAULTRULE|FREQUENCY|ESTCAP)\b",
                           routing)[0]
        for path in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", routing):
            add_path(path, wires)
    return name, {"terminals": terminals, "wires": wires, "routed": routed}


def add_path(path, wires):
    tokens = re.findall(r"\(|\)|[^\s()]+", path.replace(";", " "))
    if not tokens:
        return
    layer = tokens[0]
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            if token == "VIRTUAL":
                point = None
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise Failure(f"patch not read in {path.strip()[:120]}")
            index += 7
        elif token == "(":
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            if len(values) not in (2, 3):
                raise Failure(f"point not read in {path.strip()[:120]}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                wires[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = closing + 1
        elif re.match(r"[A-Za-z_]", token):
            index += 1
        else:
            raise Failure(f"token {token!r} not read in {path.strip()[:120]}")


def matcher(pattern):
    """A run end: port:REGEX, INSTANCE_REGEX or INSTANCE_REGEX/PIN_REGEX, or * for any cell."""
    if pattern == "*":
        return lambda instance, pin: instance != "PIN"
    if pattern.startswith("port:"):
        port = re.compile(pattern[5:])
        return lambda instance, pin: instance == "PIN" and port.match(pin) is not None
    instance_pattern, _, pin_pattern = pattern.partition("/")
    instance_regex = re.compile(instance_pattern)
    pin_regex = re.compile(pin_pattern) if pin_pattern else None
    return lambda instance, pin: (instance != "PIN" and instance_regex.match(instance) is not None
                                  and (pin_regex is None or pin_regex.match(pin) is not None))


def bus_nets(design, masters, runs):
    """Nets on repeater paths from a run's start to its end."""
    components = design["components"]
    pin_nets = collections.defaultdict(dict)
    for name, net in design["nets"].items():
        for instance, pin in net["terminals"]:
            pin_nets[instance][pin] = name

    def drives(instance, pin):
        if instance == "PIN":
            return design["ports"].get(pin) == "INPUT"
        master = masters[components[instance][0]]
        if pin not in master["pins"]:
            raise Failure(f"no LEF pin {pin} on {instance}")
        return master["pins"][pin] == "OUTPUT"

    def repeater_output(instance):
        pins = masters[components[instance][0]]["pins"]
        outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
        return pin_nets[instance].get(outputs[0]) if len(outputs) == 1 else None

    selected = set()
    for start, end in runs:
        starts = matcher(start)
        ends = matcher(end)
        found = 0
        for name, net in design["nets"].items():
            if not any(drives(*terminal) and starts(*terminal) for terminal in net["terminals"]):
                continue

            # depth first through repeaters, keeping the nets of every path that reaches an end
            stack = [(name, (name,))]
            while stack:
                current, trail = stack.pop()
                for instance, pin in design["nets"][current]["terminals"]:
                    if drives(instance, pin):
                        continue
                    repeater = instance != "PIN" and REPEATER.match(components[instance][0])
                    if ends(instance, pin) and not (end == "*" and repeater):
                        selected.update(trail)
                        found += 1
                    elif repeater:
                        following = repeater_output(instance)
                        if following is not None and following not in trail:
                            stack.append((following, trail + (following,)))
        if found == 0:
            raise Failure(f"run from {start} to {end} matches no path in the layout")
    return selected


def centre(design, masters, instance):
    master, x, y, orientation = design["components"][instance]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return x / units + width / 2, y / units + height / 2


def doc_text(path, section=None, skip=None):
    """The document, or one section of it, or all but one section."""
    with open(path) as document:
        lines = document.read().split("\n")
    headings = [i for i in range(len(lines) - 1)
                if lines[i].strip() and re.fullmatch(r"([=\-~^])\1{3,}", lines[i + 1].strip())
                and len(lines[i + 1].strip()) >= len(lines[i].strip())]
    title = section or skip
    if title is None:
        return "\n".join(lines)
    found = [i for i in headings if lines[i].strip() == title]
    if len(found) != 1:
        raise Failure(f"{path}: {len(found)} sections titled {title!r}, expected one")
    start = found[0]
    level = lines[start + 1].strip()[0]
    end = next((i for i in headings if i > start and lines[i + 1].strip()[0] == level), len(lines))
    if section is not None:
        return "\n".join(lines[start:end])
    return "\n".join(lines[:start] + lines[end:])


def doc_stations(text):
    """Planned places from the station tables of the bus plan document."""
    places = {}
    for row in re.split(r"\n\s*\* - ", text)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s*- ", row)]
        for cell in cells[1:]:
            match = re.match(r"(-?\d+\.\d+),\s*(-?\d+\.\d+)", cell)
            if match:
                places[cells[0]] = (float(match.group(1)), float(match.group(2)))
    return places


def doc_layers(text):
    """Planned layers of each bus from the as-built rules of the document."""
    text = " ".join(text.split())
    rule = re.search(r"routed length lies on its layers:(.*?)\.\s", text)
    if not rule:
        raise Failure("no layer rule found in the bus plan document")
    layers = {}
    for group, bus in re.findall(r"((?:M\d+)(?:(?:, | and )M\d+)*) for the ([a-z ]+?)(?=,|$)", rule.group(1) + ","):
        layers[bus.strip()] = sorted(re.findall(r"M\d+", group))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True, help="bus plan data")
    parser.add_argument("--doc", required=True, help="bus plan document, which the data must agree with")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--section", help="read only this section of the document")
    parser.add_argument("--skip-section", help="read the document without this section")
    arguments = parser.parse_args()

    with open(arguments.plan) as plan_file:
        plan = json.load(plan_file)
    failures = []

    def check(passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            failures.append(text)

    try:
        # plan data against the document
        text = doc_text(arguments.doc, arguments.section, arguments.skip_section)
        places = doc_stations(text)
        for station in plan["stations"]:
            written = places.get(station["name"])
            check(written is not None and math.dist(written, station["place"]) < 0.005,
                  f"{station['name']}: planned place {station['place']} agrees with the document ({written})")
        layers = doc_layers(text)
        for bus in plan["buses"]:
            written = layers.get(bus["doc_name"])
            check(written == sorted(bus["layers"]),
                  f"{bus['name']}: planned layers {bus['layers']} agree with the document ({written})")

        masters = read_lef(arguments.lef)
        design = read_def(arguments.layout)
        for instance, (master, *_) in design["components"].items():
            if master not in masters:
                raise Failure(f"master {master} of {instance} is in no LEF file")

        # stations
        limit = plan["station_distance_max_um"]
        for station in plan["stations"]:
            pattern = re.compile(station["registers"])
            places = [centre(design, masters, name) for name, (master, *_) in design["components"].items()
                      if pattern.match(name) and SEQUENTIAL.match(master)]
            if not places:
                check(False, f"{station['name']}: no registers match {station['registers']}")
                continue
            x = sum(place[0] for place in places) / len(places)
            y = sum(place[1] for place in places) / len(places)
            distance = math.dist((x, y), station["place"])
            check(distance <= limit, f"{station['name']}: {len(places)} registers centred at ({x:.2f}, {y:.2f}), "
                  f"{distance:.2f} um from the plan (limit {limit:g})")

        # ring pins
        for first, second in zip(plan["straight_pins"][0::2], plan["straight_pins"][1::2]):
            crooked = []
            pairs = 0
            for name, place in design["pins"].items():
                if name.startswith(first):
                    partner = second + name[len(first):]
                    other = design["pins"].get(partner)
                    pairs += 1
                    if place is None or other is None or place[0] != other[0]:
                        crooked.append(name)
            check(pairs > 0 and not crooked, f"{first}* and {second}* pins: {pairs} pairs, {len(crooked)} not at the same x")

        # layers
        share_min = plan["layer_share_min"]
        for bus in plan["buses"]:
            nets = bus_nets(design, masters, bus["runs"])
            lengths = collections.Counter()
            unrouted = 0
            for name in nets:
                net = design["nets"][name]
                if not net["routed"]:
                    unrouted += 1
                lengths.update(net["wires"])
            total = sum(lengths.values())
            if unrouted:
                check(False, f"{bus['name']}: {unrouted} of {len(nets)} nets have no routed wires, so the layer share "
                             f"cannot be measured")
                continue
            planned = sum(lengths[layer] for layer in bus["layers"])
            share = planned / total
            spread = ", ".join(f"{layer} {length / design['units']:.0f}" for layer, length in sorted(lengths.items()))
            check(share >= share_min, f"{bus['name']}: {len(nets)} nets, {total / design['units']:.0f} um routed, "
                  f"{100 * share:.1f}% on {'/'.join(bus['layers'])} (at least {100 * share_min:g}%); um by layer: {spread}")
    except (Failure, OSError, KeyError, ValueError) as error:
        check(False, f"not measured: {error}")

    if failures:
        sys.exit(f"bus plan: FAIL, {len(failures)} failed")
    print("bus plan: PASS")


if __name__ == "__main__":
    main()
