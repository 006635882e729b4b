#!/usr/bin/env python3
"""Trim the router's abstract of the block to the obstructions that the top
must see: the signal layers and the layer of the block's own straps under
its supply pins. Implant layers are no concern of the top, and on the
supply-pin layer the block shows only its supply pins."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract as the router wrote it")
    parser.add_argument("output")
    parser.add_argument("--keep", nargs="+", required=True, help="layers whose obstructions stay")
    parser.add_argument("--supply-layer", required=True, help="the one layer of the supply pins")
    arguments = parser.parse_args()

    with open(arguments.abstract) as lef:
        lines = lef.readlines()

    kept = []
    in_obstruction = False
    layer = None
    obstructed = set()
    dropped = set()
    pin = None
    pin_use = {}
    pin_layers = {}
    for line in lines:
        words = line.split()
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif layer is None and words:
                sys.exit(f"views_lef: obstruction shape before any layer: {line.strip()}")
            if in_obstruction and layer not in arguments.keep:
                dropped.add(layer)
                continue
            if words[:1] == ["RECT"]:
                obstructed.add(layer)
        elif words[:1] == ["OBS"]:
            in_obstruction = True
            layer = None
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["USE"]:
            pin_use[pin] = words[1]
        elif pin and words[:1] == ["LAYER"]:
            pin_layers.setdefault(pin, set()).add(words[1])
        elif pin and words == ["END", pin]:
            pin = None
        kept.append(line)

    failures = []
    missing = [name for name in arguments.keep if name not in obstructed]
    if missing:
        failures.append(f"no obstruction on {' '.join(missing)}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pin_use.get(supply) != use:
            failures.append(f"pin {supply} is missing or not USE {use}")
        elif pin_layers.get(supply) != {arguments.supply_layer}:
            failures.append(f"pin {supply} lies on {sorted(pin_layers.get(supply, []))}, not on {arguments.supply_layer} alone")
    if failures:
        sys.exit("views_lef: " + "; ".join(failures))

    with open(arguments.output, "w") as output:
        output.writelines(kept)
    print(f"views_lef: obstructions kept on {' '.join(arguments.keep)}, dropped on {' '.join(sorted(dropped))}")


if __name__ == "__main__":
    main()
