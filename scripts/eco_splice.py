#!/usr/bin/env python3
"""Splice the patch nets' wiring from the scratch routing session into the
ECO's DEF, and hold the result to the base layout: every section but NETS
equal, and every net outside the patch with the base's own entry."""

import argparse
import re
import sys


def split_nets(text, path):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"eco_splice: {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in text[start.end():end.start()].splitlines(keepends=True):
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = [match.group(1), line]
        elif current is not None:
            current[1] += line
        else:
            sys.exit(f"eco_splice: {path}: a NETS line outside any entry: {line.strip()}")
        if current is not None and line.rstrip().endswith(";"):
            name, entry = current
            if name in entries:
                sys.exit(f"eco_splice: {path}: net {name} is listed twice")
            entries[name] = entry
            order.append(name)
            current = None
    if current is not None:
        sys.exit(f"eco_splice: {path}: the entry of net {current[0]} does not end")
    return text[:start.start()], start.group(0), entries, order, text[end.start():]


def connections(entry):
    head = entry.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def shapes_by_layer(entry):
    """The wiring of a NETS entry as sets of shapes, by the layers that
    each shape draws on: a wire on its metal, a via on its cut layer and
    the two metals it joins."""
    shapes = {}
    body = entry.split(" + ", 1)[1] if " + " in entry else ""
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
        segment = segment.split(" + ")[0].replace(";", " ").strip()
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        via = re.search(r"\)\s+(VIA(\d)(\d)\w*)", segment)
        if via:
            for name in (f"V{via.group(2)}", f"M{via.group(2)}", f"M{via.group(3)}"):
                shapes.setdefault(name, set()).add(("via", layer, segment))
        shapes.setdefault(layer, set()).add(("wire", segment))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base layout's routed DEF")
    parser.add_argument("--netlist", required=True, help="the patched DEF, patch nets without wires")
    parser.add_argument("--scratch", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the patch nets, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch_nets = [line.strip() for line in open(args.nets) if line.strip()]
    base = split_nets(open(args.base).read(), args.base)
    patched = split_nets(open(args.netlist).read(), args.netlist)
    scratch = split_nets(open(args.scratch).read(), args.scratch)

    # everything outside NETS is the base layout's
    if patched[0] != base[0] or patched[4] != base[4]:
        sys.exit("eco_splice: the patched DEF differs from the base outside its NETS section")

    # nets outside the patch keep the base's entries, wires included
    changed = [name for name in patched[3] if name not in patch_nets and patched[2][name] != base[2].get(name)]
    if changed:
        sys.exit(f"eco_splice: {len(changed)} nets outside the patch differ from the base, {changed[0]} first")
    removed = [name for name in base[3] if name not in patched[2]]
    if removed:
        sys.exit(f"eco_splice: {len(removed)} nets of the base are gone, {removed[0]} first")

    entries = dict(patched[2])
    lines = []
    changed_layers = set()
    for name in patch_nets:
        if name not in entries:
            sys.exit(f"eco_splice: patch net {name} is not in the patched DEF")
        routed = scratch[2].get(name)
        if routed is None:
            sys.exit(f"eco_splice: patch net {name} is not a regular net of the scratch DEF")
        if connections(routed) != connections(entries[name]):
            sys.exit(f"eco_splice: patch net {name} has other connections in the scratch DEF")
        pins = len(connections(routed))
        if pins > 1 and "ROUTED" not in routed:
            sys.exit(f"eco_splice: patch net {name} with {pins} pins has no wiring")
        before = shapes_by_layer(base[2].get(name, ""))
        after = shapes_by_layer(routed)
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                changed_layers.add(layer)
        entries[name] = routed
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", routed)))
        vias = sorted(set(re.findall(r"\)\s+(\w*VIA\w*|V\d\w*)\s", routed)))
        lines.append(f"{name} pins {pins} layers {' '.join(layers) or '-'} vias {' '.join(vias) or '-'}")

    header = patched[1]
    text = patched[0] + header + "".join(entries[name] for name in patched[3]) + patched[4]
    open(args.output, "w").write(text)
    order = sorted(changed_layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    lines.append(f"# layers whose shapes changed: {' '.join(order)}")
    open(args.report, "w").write("# patch net, pins, layers and vias of its wiring\n" + "\n".join(lines) + "\n")
    print(f"eco_splice: {len(patch_nets)} patch nets spliced; {len(patched[3]) - len(patch_nets)} nets as in the base")
    print(f"eco_splice: layers whose shapes changed: {' '.join(order)}")


if __name__ == "__main__":
    main()
