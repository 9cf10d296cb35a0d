#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Zero-delay Verilog cell models from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(', re.M)
MODULE = re.compile(r'^\s*module\s+([A-Za-z_]\w*)', re.M)


class ModelError(Exception):
    pass


# ---- Liberty reading --------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise ModelError(f"{path}: cannot read ({error})")
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return text.replace("\\\n", " ")


def cell_blocks(text):
    """Name and body text of every cell group."""
    blocks = {}
    for match in CELL.finditer(text):
        depth = 1
        position = match.end()
        for brace in re.finditer(r'[{}]', text[position:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                blocks[match.group(1)] = text[position:position + brace.start()]
                break
    return blocks


def parse_group(tokens, index):
    """Attributes and subgroups of one group body, up to its closing brace."""
    group = {"attributes": {}, "groups": []}
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2].strip('"')
            group["attributes"][name] = value
            index += 3
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child, index = parse_group(tokens, close + 2)
                child["kind"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
                index = close + 1
        else:
            index += 1
    return group, index


def parse_cell(body):
    cell, _ = parse_group(TOKEN.findall(body) + ["}"], 0)
    return cell


# ---- Boolean functions ------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'&*|+^()])")


def verilog_expression(function, names):
    """Liberty function text as a Verilog expression over the given names."""
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def operand(index):
        token = tokens[index]
        if token == "!":
            inner, index = operand(index + 1)
            result = f"~{inner}"
        elif token == "(":
            result, index = disjunction(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise ModelError(f"unbalanced parentheses in '{function}'")
            result = f"({result})"
            index += 1
        elif token in ("0", "1"):
            result = f"1'b{token}"
            index += 1
        elif token in names:
            result = token
            index += 1
        else:
            raise ModelError(f"unknown name '{token}' in '{function}'")
        while index < len(tokens) and tokens[index] == "'":
            result = f"~{result}"
            index += 1
        return result, index

    def exclusive(index):
        result, index = operand(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = operand(index + 1)
            result = f"({result} ^ {right})"
        return result, index

    # Adjacent operands are ANDed, as in Liberty
    def conjunction(index):
        result, index = exclusive(index)
        while index < len(tokens) and tokens[index] not in ("|", "+", ")"):
            if tokens[index] in ("&", "*"):
                index += 1
            right, index = exclusive(index)
            result = f"({result} & {right})"
        return result, index

    def disjunction(index):
        result, index = conjunction(index)
        while index < len(tokens) and tokens[index] in ("|", "+"):
            right, index = conjunction(index + 1)
            result = f"({result} | {right})"
        return result, index

    result, index = disjunction(0)
    if index != len(tokens):
        raise ModelError(f"cannot read function '{function}'")
    return result


# ---- Models -----------------------------------------------------------------

def storage_lines(kind, group, names):
    """Register and always block of one ff or latch group."""
    state, inverse = group["arguments"][0], group["arguments"][1]
    attributes = group["attributes"]
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]

    if kind == "ff":
        clock = verilog_expression(attributes["clocked_on"], names)
        data = verilog_expression(attributes["next_state"], names)
        lines.append(f"  wire {state}_clock = {clock};")
        events = f"posedge {state}_clock"
        taken = f"{state} <= {data};"
    else:
        enable = verilog_expression(attributes["enable"], names)
        data = verilog_expression(attributes["data_in"], names)
        lines.append(f"  wire {state}_enable = {enable};")
        events = "*"
        taken = f"if ({state}_enable) {state} = {data};"

    clear = attributes.get("clear")
    preset = attributes.get("preset")
    if not clear and not preset:
        lines += [f"  always @({events}) begin", f"    {taken}", "  end"]
        return lines

    # An unknown clear or preset makes the state unknown, as in the kit's own models
    both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"), "1'bx")
    clear_value = verilog_expression(clear, names) if clear else "1'b0"
    preset_value = verilog_expression(preset, names) if preset else "1'b0"
    lines.append(f"  wire {state}_clear = {clear_value};")
    lines.append(f"  wire {state}_preset = {preset_value};")
    if kind == "ff":
        events += f" or posedge {state}_clear or posedge {state}_preset"
    lines += [
        f"  always @({events}) begin",
        f"    if ({state}_clear === 1'b1 && {state}_preset === 1'b1) {state} = {both};",
        f"    else if ({state}_clear === 1'b1) {state} = 1'b0;",
        f"    else if ({state}_preset === 1'b1) {state} = 1'b1;",
        f"    else if ({state}_clear !== 1'b0 || {state}_preset !== 1'b0) {state} = 1'bx;",
        f"    else {taken}",
        "  end",
    ]
    if kind == "ff":
        lines[-6:-1] = [line.replace(f"{state} = ", f"{state} <= ") for line in lines[-6:-1]]
    return lines


def clock_gate_lines(cell, pins, names):
    """Latch of an integrated clock gate, open while its clock is low."""
    style = cell["attributes"].get("clock_gating_integrated_cell", "")
    if not style.startswith("latch_posedge"):
        raise ModelError(f"clock gate style '{style}' has no model")
    clock = [name for name, pin in pins.items() if pin["attributes"].get("clock_gate_clock_pin") == "true"]
    enables = [name for name, pin in pins.items()
               if pin["attributes"].get("clock_gate_enable_pin") == "true"
               or pin["attributes"].get("clock_gate_test_pin") == "true"]
    state = cell["groups"][[group["kind"] for group in cell["groups"]].index("statetable")]["arguments"][-1]
    if len(clock) != 1 or not enables:
        raise ModelError("clock gate without its clock and enable pins")
    return [
        f"  reg {state};",
        "  always @(*) begin",
        f"    if (~{clock[0]}) {state} = {' | '.join(enables)};",
        "  end",
    ]


def cell_model(name, body):
    cell = parse_cell(body)
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for pin_name in group["arguments"]:
                pins[pin_name] = group
    ports = [pin for pin, group in pins.items() if group["attributes"].get("direction") in ("input", "output")]
    states = [group for group in cell["groups"] if group["kind"] in ("ff", "latch")]
    names = set(ports)
    for group in states:
        names.update(group["arguments"][:2])
    tables = [group for group in cell["groups"] if group["kind"] == "statetable"]
    if tables:
        names.add(tables[0]["arguments"][-1])

    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['attributes']['direction']} {pin};")
    for group in states:
        lines += storage_lines(group["kind"], group, names)
    if tables:
        lines += clock_gate_lines(cell, pins, names)
    for pin in ports:
        attributes = pins[pin]["attributes"]
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if not function:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write zero-delay models of the cells that netlists use.")
    parser.add_argument("--netlist", action="append", required=True, type=Path)
    parser.add_argument("--liberty", action="append", required=True, type=Path)
    parser.add_argument("--models", action="append", default=[], type=Path,
                        help="Verilog files whose modules are not generated")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    try:
        used = set()
        defined = set()
        for netlist in options.netlist:
            text = read_text(netlist)
            used.update(match[0] for match in INSTANCE.findall(text))
            defined.update(MODULE.findall(text))
        given = set()
        for model in options.models:
            given.update(MODULE.findall(read_text(model)))
        keywords = {"module", "input", "output", "inout", "wire", "assign"}
        wanted = sorted(used - defined - given - keywords)

        blocks = {}
        for liberty in options.liberty:
            for name, body in cell_blocks(read_text(liberty)).items():
                blocks.setdefault(name, body)
        missing = [name for name in wanted if name not in blocks]
        if missing:
            raise ModelError(f"no Liberty and no model for {len(missing)} cells: {' '.join(missing[:10])}")

        models = [f"// {options.out.name}: zero-delay cell models written from Liberty", "`timescale 1ns/1ps", ""]
        for name in wanted:
            models.append(cell_model(name, blocks[name]))
            models.append("")
    except (ModelError, KeyError, IndexError, ValueError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(models))
    print(f"cell_models: {len(wanted)} cells written to {options.out}, {len(given)} from own models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
