#!/usr/bin/env python3
"""Copy the ECO's netlist with each spare flop that the patch uses named as
the register of the reference netlist that it is, so that an equivalence
check that pairs registers by name can pair it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--names", required=True, help="lines of: spare instance, RTL register")
    parser.add_argument("--reference", required=True, help="the reference netlist")
    args = parser.parse_args()

    reference = open(args.reference).read()
    text = open(args.netlist).read()
    for line in open(args.names):
        if not line.strip():
            continue
        spare, register = line.split()
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s*\(", reference)))
        if len(found) != 1:
            sys.exit(f"eco_rename: {len(found)} registers named {register} in {args.reference}")
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{found[0]} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"eco_rename: spare {spare} is not an instance of {args.netlist}")
        print(f"eco_rename: {spare} named {found[0]}")
    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
