#!/usr/bin/env python3
"""Turn the stitching record of the scan chains into the plusargs of the
scan shift testbench: each chain's length in shift cycles and whether
scan_out carries the complement of scan_in."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan_chains.txt written by the stitching stage")
    parser.add_argument("--count", type=int, required=True, help="number of chains")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    flops = {}
    lockups = {}
    polarity = {}
    problems = []
    with open(arguments.chains) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or fields[2] not in ("flop", "lockup", "output"):
                problems.append(f"line {number} not read: {line.strip()}")
                continue
            chain = int(fields[0])
            kind = fields[2]
            if chain in polarity:
                problems.append(f"line {number}: chain {chain} goes on after its output")
            if kind == "flop":
                flops[chain] = flops.get(chain, 0) + 1
            elif kind == "lockup":
                lockups[chain] = lockups.get(chain, 0) + 1
            else:
                polarity[chain] = int(fields[5])

    for chain in range(arguments.count):
        if chain not in polarity or flops.get(chain, 0) == 0:
            problems.append(f"chain {chain} has no flops or no output")
        elif polarity[chain] != flops[chain] % 2:
            # every scan flop has only QN, so the output is inverted after an odd count
            problems.append(f"chain {chain}: {flops[chain]} flops but output polarity {polarity[chain]}")
    extra = sorted(set(flops) | set(polarity) - set(range(arguments.count)))
    extra = [chain for chain in extra if chain >= arguments.count]
    if extra:
        problems.append(f"chains beyond {arguments.count - 1} in the record: {extra}")
    if problems:
        sys.exit("scan chains:\n  " + "\n  ".join(problems))

    with open(arguments.output, "w") as output:
        for chain in range(arguments.count):
            output.write(f"+length{chain}={flops[chain]} +inverted{chain}={polarity[chain]}\n")
    for chain in range(arguments.count):
        print(f"chain {chain}: {flops[chain]} flops, {lockups.get(chain, 0)} lockup latches, "
              f"scan_out inverted {'yes' if polarity[chain] else 'no'}")


if __name__ == "__main__":
    main()
