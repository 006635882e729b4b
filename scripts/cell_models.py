#!/usr/bin/env python3
"""Write Verilog models of the standard cells that a netlist uses, from the
functions in their Liberty files."""

import argparse
import gzip
import re
import sys

# delay of a register's output after its clock edge, so that data changes
# never race the clock through the zero-delay clock buffers and gates
CLOCK_TO_OUTPUT = "0.05"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, wanted, cells):
    """Collect pins, functions and state groups of the wanted cells."""
    depth = 0
    cell = None
    group = None
    group_depth = 0
    with open_text(path) as liberty:
        for line in liberty:
            text = line.strip()
            opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opening and depth == 1 and opening.group(1) == "cell":
                name = opening.group(2).strip().strip('"')
                cell = None
                if name in wanted:
                    cell = {"pins": {}, "ff": None, "latch": None, "gating": None, "order": []}
                    cells[name] = cell
            elif opening and cell is not None and depth == 2:
                kind = opening.group(1)
                if kind in ("pin", "ff", "latch"):
                    group = {"kind": kind, "name": opening.group(2).strip().strip('"')}
                    group_depth = depth
                    if kind == "pin":
                        cell["pins"][group["name"]] = group
                        cell["order"].append(group["name"])
                    else:
                        cell[kind] = group
            elif cell is not None and depth == 2:
                attribute = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
                if attribute:
                    cell["gating"] = attribute.group(1)
            if group is not None and depth == group_depth + 1:
                attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", text)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip('"')
            depth += text.count("{") - text.count("}")
            if group is not None and depth <= group_depth:
                group = None
            if depth <= 1:
                cell = None


class Expression:
    """Liberty boolean function to a Verilog expression."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        leftover = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\s", "", text)
        if leftover:
            raise ValueError(f"unread text {leftover!r} in function {text!r}")
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()!r}")
        return result

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction(self):
        terms = [self.factor()]
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor(self):
        token = self.take()
        if token == "!":
            result = "~" + self.factor()
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r}")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).parse()


def model(name, cell):
    signal_pins = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") in ("input", "output")]
    inputs = [pin for pin in signal_pins if cell["pins"][pin]["direction"] == "input"]
    outputs = [pin for pin in signal_pins if cell["pins"][pin]["direction"] == "output"]
    lines = [f"module {name} ({', '.join(signal_pins)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["gating"] is not None:
        if cell["gating"] != "latch_posedge_precontrol":
            raise ValueError(f"clock gate style {cell['gating']}")
        role = {}
        for pin in signal_pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if cell["pins"][pin].get(key) == "true":
                    role[key] = pin
        clock = role["clock_gate_clock_pin"]
        enable = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        lines.append("  reg enabled;")
        lines.append(f"  always @* if (!{clock}) enabled = {enable};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;")
    else:
        for kind in ("ff", "latch"):
            group = cell[kind]
            if group is None:
                continue
            state, complement = [part.strip() for part in group["name"].split(",")]
            for unsupported in ("clear", "preset"):
                if unsupported in group:
                    raise ValueError(f"{kind} with {unsupported}")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            if kind == "ff":
                clocked_on = group["clocked_on"].strip()
                edge = "negedge" if clocked_on.startswith("!") else "posedge"
                lines.append(f"  always @({edge} {clocked_on.lstrip('!')}) {state} <= #{CLOCK_TO_OUTPUT} {verilog(group['next_state'])};")
            else:
                lines.append(f"  always @* if ({verilog(group['enable'])}) {state} <= #{CLOCK_TO_OUTPUT} {verilog(group['data_in'])};")
        for pin in outputs:
            function = cell["pins"][pin].get("function")
            if function is None:
                raise ValueError(f"output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_masters(netlists, module_pattern):
    masters = set()
    for netlist in netlists:
        with open(netlist) as text:
            for line in text:
                match = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
                if match and re.fullmatch(module_pattern, match.group(1)):
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", default=r".*_ASAP7_75t_\w+", help="pattern of standard cell masters")
    parser.add_argument("--physical", default=r"(TAPCELL|FILLER|DECAP)\w*", help="cells without logic")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = used_masters(arguments.netlist, arguments.cells)
    if not wanted:
        sys.exit(f"cell models: no standard cell found in {' '.join(arguments.netlist)}")
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, wanted, cells)

    text = ["`timescale 1ns/1ps", ""]
    problems = []
    for name in sorted(wanted):
        if re.fullmatch(arguments.physical, name):
            text.append(f"module {name};\nendmodule\n")
            continue
        if name not in cells:
            problems.append(f"{name}: not in the Liberty files")
            continue
        try:
            text.append(model(name, cells[name]))
        except (ValueError, KeyError) as error:
            problems.append(f"{name}: {error}")
    if problems:
        sys.exit("cell models:\n  " + "\n  ".join(problems))
    with open(arguments.output, "w") as output:
        output.write("\n".join(text))
    print(f"cell models: {len(wanted)} masters written to {arguments.output}")


if __name__ == "__main__":
    main()
