#!/usr/bin/env python3
"""Copy a layout netlist with each scan lockup latch made a buffer from D
to Q, so that with scan_en low its registers pair one to one with those of
a netlist without scan."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: bypass_lockups.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    pattern = re.compile(r"\bDLLx\d+_ASAP7_75t_(?:L|SL)\s+(scan_lockup_\d+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\s*\);")
    text, count = pattern.subn(r"BUFx2_ASAP7_75t_L \1 (.A(\2), .Y(\3));", text)
    latches = len(re.findall(r"\bscan_lockup_\d+\b", text)) and len(re.findall(r"\bDLLx", text))
    if latches:
        raise SystemExit(f"bypass_lockups: {latches} latches of another form are left")
    if count == 0:
        raise SystemExit("bypass_lockups: no scan lockup latch found")
    open(sys.argv[2], "w").write(text)
    print(f"bypass_lockups: {count} lockup latches made buffers")


if __name__ == "__main__":
    main()
