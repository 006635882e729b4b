#!/usr/bin/env python3
"""SLVT cells as a share of the standard cells of a layout or netlist."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    sys.exit(f"slvt share: no COMPONENTS section in {path}")


def masters_from_verilog(path):
    masters = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout")
    source.add_argument("--netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="macro masters, left out of the count")
    parser.add_argument("--physical", default=r"(TAPCELL|FILLER|DECAP)\w*", help="cells without logic, left out")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    masters = masters_from_def(arguments.layout) if arguments.layout else masters_from_verilog(arguments.netlist)
    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if master in arguments.macros:
            counts["macro"] += 1
            continue
        match = CELL.match(master)
        if not match:
            unknown[master] += 1
        elif re.fullmatch(arguments.physical, master):
            counts["physical"] += 1
        else:
            counts[match.group(2)] += 1

    logic = sum(counts[vt] for vt in ("R", "L", "SL", "SRAM"))
    if unknown:
        sys.exit("slvt share: masters of no known kind: "
                 + ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())))
    if logic == 0:
        sys.exit("slvt share: no standard cells found")

    share = 100.0 * counts["SL"] / logic
    print(f"standard cells {logic}: LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}, SRAM {counts['SRAM']}; "
          f"left out: {counts['physical']} tap and filler cells, {counts['macro']} macros")
    print(f"SLVT share {share:.2f}% (limit {arguments.limit:g}%)")
    if share > arguments.limit:
        sys.exit(f"slvt share: FAIL, {share:.2f}% is above {arguments.limit:g}%")
    print("slvt share: PASS")


if __name__ == "__main__":
    main()
