#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_groups(text):
    # Build a tree of (kind, name, attributes, children) from the group syntax
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*)\s*;?|(\w+)\s*\(([^)]*)\)\s*;|(\S))')
    root = ("root", "", {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6):
            stack[-1][2].setdefault(match.group(6), match.group(7))
    return root


def verilog_expression(function):
    # Convert a Liberty function to a Verilog expression
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']|\S", function)
    output = []
    previous_operand = False
    for item in tokens:
        if item == "'":
            raise ValueError(f"postfix negation in '{function}' is not handled")
        operand_start = re.match(r"[A-Za-z_01(!]", item) is not None
        if previous_operand and operand_start:
            output.append("&")
        if item == "!":
            output.append("~")
        elif item == "*":
            output.append("&")
        elif item == "+":
            output.append("|")
        elif item in ("0", "1"):
            output.append("1'b" + item)
        else:
            output.append(item)
        previous_operand = re.match(r"[A-Za-z_01)]", item) is not None
    return " ".join(output)


def edge_of(expression):
    # Turn an active level into the event that starts it
    expression = expression.strip()
    if expression.startswith("!"):
        return "negedge " + expression[1:].strip("() ")
    return "posedge " + expression.strip("() ")


def cell_model(name, attributes, children):
    pins = []
    functions = {}
    for kind, pin_name, pin_attributes, _ in children:
        if kind != "pin":
            continue
        direction = pin_attributes.get("direction")
        if direction in ("input", "output", "inout"):
            pins.append((pin_name, direction))
        if "function" in pin_attributes:
            functions[pin_name] = pin_attributes["function"]
        if "state_function" in pin_attributes:
            functions[pin_name] = pin_attributes["state_function"]
    if any(kind in ("ff_bank", "latch_bank") for kind, _, _, _ in children):
        return None

    lines = [f"module {name} (" + ", ".join(pin for pin, _ in pins) + ");"]
    for pin, direction in pins:
        lines.append(f"    {direction} {pin};")

    # Storage of flops, latches and clock gates
    for kind, variables, group, _ in children:
        names = [item.strip() for item in variables.split(",")]
        if kind == "ff":
            lines += [f"    reg {item};" for item in names]
            events = [edge_of(group["clocked_on"])]
            body = []
            if "clear" in group:
                events.append(edge_of(group["clear"]))
                body.append(f"if ({verilog_expression(group['clear'])}) {names[0]} <= 1'b0;")
            if "preset" in group:
                events.append(edge_of(group["preset"]))
                body.append(f"if ({verilog_expression(group['preset'])}) {names[0]} <= 1'b1;")
            body.append(f"{names[0]} <= {verilog_expression(group['next_state'])};")
            chain = "\n        else ".join(body)
            lines.append(f"    always @({' or '.join(events)})\n        {chain}")
            if len(names) > 1:
                lines.append(f"    always @(*) {names[1]} = ~{names[0]};")
        elif kind == "latch":
            lines += [f"    reg {item};" for item in names]
            lines.append(f"    always @(*) if ({verilog_expression(group['enable'])}) "
                         f"{names[0]} = {verilog_expression(group['data_in'])};")
            if len(names) > 1:
                lines.append(f"    always @(*) {names[1]} = ~{names[0]};")
    if "clock_gating_integrated_cell" in attributes:
        kind = attributes["clock_gating_integrated_cell"]
        if not kind.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate {kind} is not handled")
        enables = [pin for pin, _ in pins if pin in ("ENA", "SE")]
        lines.append("    reg IQ;")
        lines.append(f"    always @(*) if (!CLK) IQ = {' | '.join(enables)};")

    for pin, direction in pins:
        if direction == "output" and pin in functions:
            lines.append(f"    assign {pin} = {verilog_expression(functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--exclude", action="append", default=[], help="modules that another file models")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    written = set(arguments.exclude)
    models = []
    for path in arguments.liberty:
        print(f"liberty_cell_models: reading {path}", file=sys.stderr)
        library = parse_groups(read_text(path))[3][0]
        for kind, name, attributes, children in library[3]:
            if kind != "cell" or name in written or not name.endswith(("_R", "_L", "_SL")):
                continue
            model = cell_model(name, attributes, children)
            if model is not None:
                models.append(model)
                written.add(name)

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/liberty_cell_models.py from the kit's Liberty files\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"liberty_cell_models: {len(models)} cells in {arguments.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
