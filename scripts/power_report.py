#!/usr/bin/env python3
"""Power by class of cell and static drop per rail, from the folder of a
sign-off run (its power/instances.tsv and ir/NET.voltage.csv)."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# first match wins
CLASSES = [
    ("register files", "cell", r"fakeregfile_\w+"),
    ("hold cells", "instance", r"hold\d+"),
    ("clock gates", "cell", r"ICG\w+"),
    ("clock tree", "instance", r"(clkbuf|clkload|macro_clock|fabric_delay|clock_port_buffer)\w*"),
    ("sequential", "cell", r"(DFF|SDF|DLL|DHL)\w+"),
    ("physical", "cell", r"(FILLER|TAPCELL|DECAP)\w*"),
    ("combinational", "cell", r"\w+"),
]


def classify(instance, cell):
    for name, field, pattern in CLASSES:
        if re.fullmatch(pattern, instance if field == "instance" else cell):
            return name
    raise ValueError(f"{instance} ({cell}) fits no class")


def power_table(path, added_mw):
    totals = {name: [0, 0.0, 0.0, 0.0] for name, _, _ in CLASSES}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        for column in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if column not in rows.fieldnames:
                sys.exit(f"power report: {path} has no column {column}")
        for row in rows:
            entry = totals[classify(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += float(row["internal_w"]) * 1e3
            entry[2] += float(row["switching_w"]) * 1e3
            entry[3] += float(row["leakage_w"]) * 1e3
    if totals["register files"][0] == 0:
        sys.exit(f"power report: no register file in {path}")
    lines = [f"{'class':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}"]
    sums = [0, 0.0, 0.0, 0.0]
    for name, (count, internal, switching, leakage) in totals.items():
        if name == "physical" and internal + switching + leakage == 0.0:
            continue
        lines.append(f"{name:16s} {count:7d} {internal:9.2f} {switching:9.2f} {leakage:9.3f} "
                     f"{internal + switching + leakage:9.2f}")
        sums = [a + b for a, b in zip(sums, (count, internal, switching, leakage))]
    # the specification's power of each register file comes on top of its Liberty's
    added = sum(added_mw.get(cell, 0.0) for cell in totals_cells(path))
    lines.append(f"{'register files, specification':30s} {'':>9s} {'':>9s} {added:9.2f}")
    lines.append(f"{'all':16s} {sums[0]:7d} {sums[1]:9.2f} {sums[2]:9.2f} {sums[3]:9.3f} {sum(sums[1:]) + added:9.2f}")
    return lines, sum(sums[1:]) + added


def totals_cells(path):
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if re.fullmatch(r"fakeregfile_\w+", row["cell"]):
                yield row["cell"]


def drop_table(path, net, volts, count):
    worst = {}
    with open(path) as table:
        rows = csv.DictReader(table)
        for column in ("Instance", "Voltage"):
            if column not in rows.fieldnames:
                sys.exit(f"power report: {path} has no column {column}")
        for row in rows:
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            instance = row["Instance"]
            if drop > worst.get(instance, -1.0):
                worst[instance] = drop
    if not worst:
        sys.exit(f"power report: {path} holds no pin")
    ranked = sorted(worst.items(), key=lambda item: -item[1])
    macros = [item for item in ranked if re.search(r"u_(bank|slice)\.u_macro$", item[0].replace("\\", ""))]
    cells = [item for item in ranked if not re.search(r"u_(bank|slice)\.u_macro$", item[0].replace("\\", ""))]
    lines = [f"{net}: worst {100 * ranked[0][1] / volts:.2f}% ({1e3 * ranked[0][1]:.2f} mV)"]
    for title, items in (("macros", macros), ("standard cells", cells)):
        lines.append(f"  worst {title}:")
        for instance, drop in items[:count]:
            lines.append(f"    {100 * drop / volts:5.2f}%  {instance.replace(chr(92), '')}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of a sign-off run")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the drop analysis")
    parser.add_argument("--count", type=int, default=3, help="worst points listed for each kind")
    parser.add_argument("--limits", type=Path, default=Path("signoff/crx_ingress.limits.toml"))
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as limits:
        added_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    lines, total = power_table(arguments.run / "power" / "instances.tsv", added_mw)

    # the sum must give the run's own figure
    figure = json.load(open(arguments.run / "report.json"))["figures"]["power_mw"]
    if abs(total - figure) > 0.01 * figure:
        sys.exit(f"power report: the classes add up to {total:.2f} mW, the run gives {figure:.2f} mW")
    lines.append(f"power_mw of the run: {figure:.2f}")
    for net in ("VDD", "VSS"):
        lines.append("")
        lines += drop_table(arguments.run / "ir" / f"{net}.voltage.csv", net, arguments.volts, arguments.count)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
