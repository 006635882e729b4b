#!/usr/bin/env python3
"""Map a netlist patch written at named nets onto the spare cells of a
routed layout, and write the database edits that make it."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK"}

# spare roles as the spare stage names them, by master
ROLES = {"INV": "inv", "BUF": "buf", "NAND2": "nand2", "NOR2": "nor2", "AOI21": "aoi21",
         "OAI21": "oai21", "AO22": "mux", "SDFH": "flop"}


def read_patch(path):
    cells = []
    moves = []
    registers = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            cells.append({"name": words[1], "type": words[2], "pins": pins})
        elif words[0] == "register" and len(words) == 3:
            registers[words[1]] = words[2]
        elif words[0] == "move" and len(words) == 4:
            instance, pin = words[1].rsplit("/", 1)
            moves.append({"instance": instance, "pin": pin, "net": words[2], "old": words[3]})
        else:
            sys.exit(f"eco_spares: {path}:{number}: cannot read '{line.strip()}'")
    if not cells:
        sys.exit(f"eco_spares: {path} names no cell")
    for cell in cells:
        if cell["type"] == "flop" and cell["name"] not in registers:
            sys.exit(f"eco_spares: {path}: flop {cell['name']} has no register line")
    return cells, moves, registers


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    drivers = {}
    loads = defaultdict(list)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
    return instances, drivers, loads, ports


def read_positions(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    positions = {}
    for entry in section.split(";"):
        name = re.search(r"^\s*-\s+(\S+)\s+\S+", entry, re.M)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            positions[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return positions


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, x, y, cluster = line.split()
        if master.startswith("TIE"):
            continue
        role = ROLES.get(master.split("x", 1)[0])
        if role is None:
            sys.exit(f"eco_spares: spare {name} has an unknown master {master}")
        spares.append({"name": name, "master": master, "x": float(x), "y": float(y),
                       "cluster": cluster, "type": role})
    return spares


def read_slacks(path):
    slacks = {}
    if path:
        for line in open(path):
            words = line.split()
            if len(words) == 3 and not line.startswith("#"):
                slacks[words[0]] = (float(words[1]), float(words[2]))
    return slacks


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--slacks")
    parser.add_argument("--critical-ps", type=float, default=150.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--spare-list", required=True)
    args = parser.parse_args()

    cells, moves, registers = read_patch(args.patch)
    instances, drivers, loads, ports = read_netlist(args.netlist)
    positions = read_positions(args.def_file)
    spares = read_spares(args.spares)
    slacks = read_slacks(args.slacks)

    # named nets and moved pins exist as the patch says
    new_nets = set()
    outputs = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                if net in drivers or net in outputs:
                    sys.exit(f"eco_spares: net {net} has a driver already")
                outputs[net] = cell["name"]
                new_nets.add(net)
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS and net not in outputs and net not in drivers and net not in ports:
                sys.exit(f"eco_spares: net {net} of {cell['name']} is neither in the netlist nor made by the patch")
    for move in moves:
        master, pins = instances.get(move["instance"], (None, {}))
        if pins.get(move["pin"]) != move["old"]:
            sys.exit(f"eco_spares: {move['instance']}/{move['pin']} is not on {move['old']}")
        if move["net"] not in outputs:
            sys.exit(f"eco_spares: {move['net']} is not made by the patch")

    # where each net's existing pins lie
    def net_points(net):
        points = []
        if net in drivers:
            name = drivers[net][0]
            if name in positions:
                points.append(positions[name])
        for name, _ in loads.get(net, []):
            if name in positions:
                points.append(positions[name])
        return points

    # Each cell is drawn towards the pins it joins. A join pulls four times
    # as hard where its margin is short of the critical figure: for a cell
    # on the way to a moved pin, the pin's required time less the input's
    # arrival and a nominal delay for each new cell between; elsewhere the
    # net's own setup slack.
    gate_ps = 30.0
    downstream = {}
    for cell in cells:
        required = []
        frontier = [] if cell["type"] == "flop" else [(cell, 1)]
        seen = set()
        while frontier:
            current, depth = frontier.pop()
            if current["name"] in seen:
                continue
            seen.add(current["name"])
            out = [net for pin, net in current["pins"].items() if pin in OUTPUT_PINS]
            for move in moves:
                if move["net"] in out:
                    timing = slacks.get(f"{move['instance']}/{move['pin']}")
                    if timing:
                        required.append(timing[1] - gate_ps * depth)
            for other in cells:
                if other["type"] == "flop":
                    continue
                if any(net in other["pins"].values() for net in out) and other is not current:
                    if not any(other["pins"].get(pin) in out for pin in OUTPUT_PINS):
                        frontier.append((other, depth + 1))
        downstream[cell["name"]] = min(required) if required else None

    def weight(cell_name, net):
        timing = slacks.get(net)
        if timing is None:
            return 1.0
        slack, arrival = timing
        required = downstream.get(cell_name)
        margin = required - arrival if required is not None else slack
        return 4.0 if margin < args.critical_ps else 1.0

    # An existing net is joined at the nearest of its pins, or at its
    # driver where the join is critical.
    anchors = defaultdict(list)
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net in new_nets or pin in OUTPUT_PINS:
                continue
            pull = weight(cell["name"], net)
            points = net_points(net)
            if pull > 1.0 and net in drivers and drivers[net][0] in positions:
                points = [positions[drivers[net][0]]]
            if points:
                anchors[cell["name"]].append((points, pull, net))
    for move in moves:
        point = positions.get(move["instance"])
        if point:
            name = outputs[move["net"]]
            key = f"{move['instance']}/{move['pin']}"
            timing = slacks.get(key)
            pull = 4.0 if timing and timing[0] < args.critical_ps else 1.0
            anchors[name].append(([point], pull, key))
    critical = {cell["name"]: any(w > 1.0 for _, w, _ in anchors[cell["name"]]) for cell in cells}
    producer = {net: name for net, name in outputs.items()}

    def cost(spare, points):
        return sum(w * min(distance((spare["x"], spare["y"]), p) for p in group) for group, w, _ in points)

    # budget by type and cluster
    free = defaultdict(list)
    for spare in spares:
        free[spare["type"]].append(spare)
    needed = defaultdict(int)
    for cell in cells:
        needed[cell["type"]] += 1
    for role, count in needed.items():
        if len(free[role]) < count:
            sys.exit(f"eco_spares: {count} {role} needed, {len(free[role])} spare")

    # Cells with fixed anchors are placed first, then those joined only to
    # other new cells, at the nearest free spare of their type.
    chosen = {}
    order = sorted(cells, key=lambda cell: -sum(w for _, w, _ in anchors[cell["name"]]))
    for round_number in range(3):
        for cell in order:
            points = list(anchors[cell["name"]])
            # a new net pulls a cell towards its driver, or towards its loads
            for pin, net in cell["pins"].items():
                if net in new_nets:
                    if pin in OUTPUT_PINS:
                        others = [c for c in cells if c is not cell and net in c["pins"].values()]
                    else:
                        others = [c for c in cells if c["name"] == producer[net]]
                    pull = 4.0 if critical[producer[net]] and downstream.get(cell["name"]) is not None else 1.0
                    for other in others:
                        if other["name"] in chosen:
                            spare = chosen[other["name"]]
                            points.append(([(spare["x"], spare["y"])], pull, net))
            if not points:
                continue
            taken = {id(spare) for name, spare in chosen.items() if name != cell["name"]}
            candidates = [spare for spare in free[cell["type"]] if id(spare) not in taken]
            best = min(candidates, key=lambda spare: (cost(spare, points), spare["name"]))
            chosen[cell["name"]] = best
    missing = [cell["name"] for cell in cells if cell["name"] not in chosen]
    if missing:
        sys.exit(f"eco_spares: no anchor for {' '.join(missing)}")

    # database edits
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("proc eco_net {name} {")
    lines.append("  set net [[ord::get_db_block] findNet $name]")
    lines.append("  if {$net eq \"NULL\"} {")
    lines.append("    set net [odb::dbNet_create [ord::get_db_block] $name]")
    lines.append("  }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_connect {instance pin net} {")
    lines.append("  set inst [[ord::get_db_block] findInst $instance]")
    lines.append("  if {$inst eq \"NULL\"} {")
    lines.append("    error \"no instance $instance\"")
    lines.append("  }")
    lines.append("  set iterm [$inst findITerm $pin]")
    lines.append("  if {$iterm eq \"NULL\"} {")
    lines.append("    error \"no pin $instance/$pin\"")
    lines.append("  }")
    lines.append("  # spares and their tie nets are kept from change until the patch uses them")
    lines.append("  set old [$iterm getNet]")
    lines.append("  set kept [expr {$old ne \"NULL\" && [$old isDoNotTouch]}]")
    lines.append("  if {$kept} {")
    lines.append("    $old setDoNotTouch 0")
    lines.append("  }")
    lines.append("  $inst setDoNotTouch 0")
    lines.append("  if {$old ne \"NULL\"} {")
    lines.append("    lappend ::eco_touched_nets $old")
    lines.append("  }")
    lines.append("  $iterm disconnect")
    lines.append("  $iterm connect [eco_net $net]")
    lines.append("  if {$kept} {")
    lines.append("    $old setDoNotTouch 1")
    lines.append("  }")
    lines.append("  lappend ::eco_touched_nets [eco_net $net]")
    lines.append("}")
    lines.append("set ::eco_touched_nets {}")
    for cell in cells:
        spare = chosen[cell["name"]]
        lines.append(f"# {cell['name']}: {spare['name']}")
        for pin, net in cell["pins"].items():
            lines.append(f"eco_connect {{{spare['name']}}} {pin} {{{net}}}")
    for move in moves:
        lines.append(f"eco_connect {{{move['instance']}}} {move['pin']} {{{move['net']}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # the nets whose connections change: new ones, named ones gaining a
    # pin, moved pins' old nets, and the tie nets that lose the spares' pins
    patch_nets = set(new_nets)
    for cell in cells:
        spare_pins = instances[chosen[cell["name"]]["name"]][1]
        for pin, net in cell["pins"].items():
            patch_nets.add(net)
            old = spare_pins.get(pin)
            if old:
                patch_nets.add(old)
    for move in moves:
        patch_nets.add(move["old"])
    open(args.nets, "w").write("\n".join(sorted(patch_nets)) + "\n")

    # the spare flops and the RTL registers that they are
    with open(args.names, "w") as names:
        for name, register in registers.items():
            names.write(f"{chosen[name]['name']} {register}\n")

    # the spare list of the ECO's layout, with the patch cell each one is now
    used = {spare["name"]: name for name, spare in chosen.items()}
    with open(args.spare_list, "w") as listing:
        listing.write("# name master x y cluster use (the patch cell, or free)\n")
        for spare in spares:
            listing.write(f"{spare['name']} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} "
                          f"{spare['cluster']} {used.get(spare['name'], 'free')}\n")

    # budget and choice
    report = []
    report.append("# spares by type: needed, spare in the die")
    for role in sorted(free):
        report.append(f"type {role} {needed.get(role, 0)} {len(free[role])}")
    report.append("# cells: patch name, type, spare, cluster, x, y, weighted distance to its pins in um")
    for cell in cells:
        spare = chosen[cell["name"]]
        report.append(f"cell {cell['name']} {cell['type']} {spare['name']} {spare['cluster']} "
                      f"{spare['x']:.3f} {spare['y']:.3f} {cost(spare, anchors[cell['name']]):.1f}")
    used_by_cluster = defaultdict(lambda: defaultdict(int))
    for spare in chosen.values():
        used_by_cluster[spare["cluster"]][spare["type"]] += 1
    total_by_cluster = defaultdict(lambda: defaultdict(int))
    for spare in spares:
        total_by_cluster[spare["cluster"]][spare["type"]] += 1
    report.append("# clusters: cluster, type used/left ...")
    for cluster in sorted(total_by_cluster):
        fields = []
        for role in sorted(total_by_cluster[cluster]):
            used = used_by_cluster[cluster][role]
            fields.append(f"{role} {used}/{total_by_cluster[cluster][role] - used}")
        report.append(f"cluster {cluster} " + " ".join(fields))
    report.append(f"# patch nets: {len(patch_nets)}")
    open(args.report, "w").write("\n".join(report) + "\n")
    for line in report:
        if line.startswith(("cell", "type")):
            print("eco_spares:", line)


if __name__ == "__main__":
    main()
