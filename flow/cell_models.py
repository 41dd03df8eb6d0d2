#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


# liberty groups

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            if position < len(stream) and stream[position] == ";":
                position += 1
            continue
        name = token
        position += 1
        if stream[position] == ":":
            value = []
            position += 1
            while stream[position] != ";":
                value.append(stream[position])
                position += 1
            position += 1
            stack[-1].attributes[name] = " ".join(value).strip('"')
            continue
        if stream[position] != "(":
            fail(f"liberty: '(' or ':' expected after {name}")
        args = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        elif position < len(stream) and stream[position] == ";":
            stack[-1].attributes.setdefault(name, args)
            position += 1
        else:
            stack[-1].attributes.setdefault(name, args)
    return root


# boolean functions

def expression(text, names):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        fail(f"function not understood: {text}")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def sum_term():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def xor_term():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor():
        token = take()
        if token == "!":
            value = f"~{factor()}"
        elif token == "(":
            value = sum_term()
            if take() != ")":
                fail(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in names:
            value = token
        else:
            fail(f"unknown name {token} in function: {text}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    result = sum_term()
    if position != len(items):
        fail(f"function not understood: {text}")
    return result


def edge(text, names):
    # a clock or enable that is one pin or its inverse
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*('?)\s*", text)
    if not match or match.group(2) not in names or (match.group(1) and match.group(3)):
        fail(f"clock not a single pin: {text}")
    return ("negedge" if match.group(1) or match.group(3) else "posedge"), match.group(2)


# modules

def storage(cell, kind, pins, lines):
    group = cell.find(kind)[0]
    state, inverse = group.args[:2]
    names = set(pins) | {state, inverse}
    lines.append(f"  reg {state};")
    lines.append(f"  wire {inverse} = ~{state};")
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    if clear and preset:
        fail(f"{cell.args[0]}: clear and preset together are not modelled")
    if clear:
        lines.append(f"  wire clear = {expression(clear, names)};")
    if preset:
        lines.append(f"  wire preset = {expression(preset, names)};")
    if kind == "ff":
        direction, clock = edge(group.attributes["clocked_on"], names)
        sensitivity = [f"{direction} {clock}"] + (["posedge clear"] if clear else []) + \
            (["posedge preset"] if preset else [])
        lines.append(f"  always @({' or '.join(sensitivity)})")
        update = f"{state} <= {expression(group.attributes['next_state'], names)};"
        assign = "<="
    else:
        lines.append("  always_latch")
        enable = expression(group.attributes["enable"], names)
        update = f"if ({enable}) {state} = {expression(group.attributes['data_in'], names)};"
        assign = "="
    branches = []
    if clear:
        branches.append(f"if (clear) {state} {assign} 1'b0;")
    if preset:
        branches.append(f"if (preset) {state} {assign} 1'b1;")
    if branches:
        lines.append("    " + "\n    else ".join(branches) + f"\n    else {update}")
    else:
        lines.append(f"    {update}")
    return names


def clock_gate(cell, pins, lines):
    kind = cell.attributes["clock_gating_integrated_cell"]
    enables = [name for name, pin in pins.items() if pin.attributes.get("clock_gate_enable_pin") == "true"
               or pin.attributes.get("clock_gate_test_pin") == "true"]
    clocks = [name for name, pin in pins.items() if pin.attributes.get("clock_gate_clock_pin") == "true"]
    outputs = [name for name, pin in pins.items() if pin.attributes.get("clock_gate_out_pin") == "true"]
    if kind not in ("latch_posedge", "latch_posedge_precontrol") or len(clocks) != 1 or len(outputs) != 1:
        fail(f"{cell.args[0]}: clock gate of kind {kind} not modelled")
    if (kind == "latch_posedge") != (len(enables) == 1):
        fail(f"{cell.args[0]}: {len(enables)} enable pins for a clock gate of kind {kind}")
    # The latch is written with its sensitivity list, since Verilator 5.046 stops with an internal
    # error (V3Localize) on always_latch here once the lanes' group gates take the free clock.
    lines.append("  reg enable;")
    lines.append(f"  always @({' or '.join([clocks[0]] + enables)})")
    lines.append(f"    if (!{clocks[0]}) enable <= {' | '.join(enables)};")
    lines.append(f"  assign {outputs[0]} = {clocks[0]} & enable;")


def module(cell):
    name = cell.args[0]
    pins = {}
    for pin in cell.find("pin"):
        for pin_name in pin.args:
            pins[pin_name] = pin
    if cell.find("bus") or cell.find("bundle"):
        fail(f"{name}: buses are not modelled")
    ports = [(pin_name, pin.attributes.get("direction")) for pin_name, pin in pins.items()
             if pin.attributes.get("direction") != "internal"]
    for pin_name, direction in ports:
        if direction not in ("input", "output"):
            fail(f"{name}: pin {pin_name} is {direction}")
    lines = [f"module {name} (" + ", ".join(f"{direction} {pin_name}" for pin_name, direction in ports) + ");"]
    names = {pin_name for pin_name, _ in ports}
    if "clock_gating_integrated_cell" in cell.attributes:
        clock_gate(cell, pins, lines)
    else:
        if cell.find("statetable"):
            fail(f"{name}: state table outside a clock gate")
        if cell.find("ff") and cell.find("latch"):
            fail(f"{name}: both ff and latch")
        if cell.find("ff") or cell.find("latch"):
            names = storage(cell, "ff" if cell.find("ff") else "latch", names, lines)
        for pin_name, direction in ports:
            if direction != "output":
                continue
            function = pins[pin_name].attributes.get("function")
            if function is None:
                fail(f"{name}: output {pin_name} has no function")
            lines.append(f"  assign {pin_name} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", default="sg13g2_")
    parser.add_argument("--given", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set(re.findall(rf"^\s*({re.escape(args.prefix)}\w+)\s", Path(args.netlist).read_text(), re.M))
    for given in args.given:
        used -= set(re.findall(r"^\s*module\s+(\w+)", Path(given).read_text(), re.M))
    if not used:
        fail(f"no {args.prefix} cells in {args.netlist}")
    library = parse(Path(args.liberty).read_text())
    cells = {cell.args[0]: cell for library_group in library.find("library") for cell in library_group.find("cell")}
    missing = sorted(used - set(cells))
    if missing:
        fail(f"cells not in {args.liberty}: {' '.join(missing)}")
    modules = [module(cells[name]) for name in sorted(used)]
    Path(args.out).write_text(f"// models of {args.liberty}\n" + "\n\n".join(modules) + "\n")
    print(f"{args.out}: {len(modules)} cells")


if __name__ == "__main__":
    main()
