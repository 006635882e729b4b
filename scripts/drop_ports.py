#!/usr/bin/env python3
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("drop_ports: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_ports: not ports of the top: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"drop_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drop_ports.py NETLIST COPY [PORT ...]")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    if ports:
        text = drop_ports(text, ports)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
