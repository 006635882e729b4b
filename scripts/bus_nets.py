#!/usr/bin/env python3
"""Write the nets of each planned bus, with its layer range, as a Tcl list
for the routing stage."""

import argparse
import json
import sys

from check_bus_plan import Failure, bus_nets, read_def, read_lef

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.plan) as plan_file:
        plan = json.load(plan_file)
    try:
        masters = read_lef(arguments.lef)
        design = read_def(arguments.layout)
        lines = ["# bus nets and their layer ranges, written by scripts/bus_nets.py from the flow's DEF",
                 "set bus_routes {}"]
        for bus in plan["buses"]:
            indices = sorted(LAYER_ORDER.index(layer) for layer in bus["layers"])
            layers = f"{LAYER_ORDER[indices[0]]}-{LAYER_ORDER[indices[-1]]}"
            nets = sorted(bus_nets(design, masters, bus["runs"]))
            lines.append(f"lappend bus_routes [list {tcl_word(bus['name'])} {layers} {{")
            lines.extend(f"  {tcl_word(net)}" for net in nets)
            lines.append("}]")
            print(f"{bus['name']}: {len(nets)} nets on {layers}")
    except (Failure, OSError, KeyError, ValueError) as error:
        sys.exit(f"bus nets: {error}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
