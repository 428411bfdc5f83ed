#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS   = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")

MASTER   = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(R|L|SL))\s+(\\\S+|\w+)\s*\((\s*\)\s*;)?")
HEADER   = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\"]*?)\s*;")


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist masters
# ----------------------------------------------------------------------------

def used_masters(netlists):
    connected = set()
    empty     = set()
    for path in netlists:
        with open(path) as text:
            for line in text:
                match = MASTER.match(line)
                if match:
                    (empty if match.group(4) else connected).add(match.group(1))
    return connected, empty - connected


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

def logical_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        pending = ""
        for line in text:
            line = line.rstrip("\n")
            if line.rstrip().endswith("\\"):
                pending += line.rstrip()[:-1] + " "
                continue
            yield (pending + line).strip()
            pending = ""


def read_cells(path, wanted):
    cells = {}
    stack = []
    for line in logical_lines(path):
        rest = line
        header = HEADER.match(line)
        if header:
            kind = header.group(1)
            args = header.group(2).replace('"', "").strip()
            group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
            inside = stack and stack[-1] is not None
            keep = (kind == "cell" and args in wanted) or (inside and len(stack) == 2)
            if keep and inside:
                stack[-1]["groups"].append(group)
            stack.append(group if keep else None)
            rest = line[header.end():]
        if stack and stack[-1] is not None:
            for name, value in ATTRIBUTE.findall(rest):
                stack[-1]["attrs"][name] = value.strip().strip('"')
        for _ in range(rest.count("}")):
            if not stack:
                fail(f"{path.name}: unbalanced braces")
            group = stack.pop()
            if group is not None and group["kind"] == "cell":
                cells[group["args"]] = group
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokens(function):
    position = 0
    result = []
    while position < len(function):
        if function[position:].strip() == "":
            break
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError(f"bad text at {function[position:]!r}")
        result.append(match.group(1))
        position = match.end()
    return result


# Liberty precedence, loosest first: OR (+ |), AND (* & or juxtaposition),
# XOR (^), then the prefix ! and the postfix '.
def to_verilog(function, names):
    items = tokens(function)
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"~{operand()}"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("missing )")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in names:
            value = names[token]
        else:
            raise ValueError(f"unknown name {token}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def parse_xor():
        terms = [operand()]
        while peek() == "^":
            take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = parse_or()
    if index != len(items):
        raise ValueError(f"trailing text in {function!r}")
    return result


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def check_precontrol(cell, table):
    inputs = [name.strip() for name in table["args"].split(",")[0].split()]
    if inputs != ["CLK", "ENA", "SE"]:
        fail(f"{cell}: statetable inputs {inputs}, expected CLK ENA SE")
    for row in table["attrs"].get("table", "").split(","):
        levels, _, state = [part.split() for part in row.split(":")]
        for clk in ("LH" if levels[0] == "-" else levels[0]):
            for enable in ("LH" if levels[1] == "-" else levels[1]):
                for scan in ("LH" if levels[2] == "-" else levels[2]):
                    expected = "N" if clk == "H" else ("H" if "H" in (enable, scan) else "L")
                    if state[0] != expected:
                        fail(f"{cell}: statetable row {row.strip()!r} is not a precontrol latch")


def model(name, cell):
    pins    = {group["args"]: group["attrs"] for group in cell["groups"] if group["kind"] == "pin"}
    inputs  = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
    names   = {pin: pin for pin in inputs}
    body    = []

    for group in cell["groups"]:
        kind, attrs = group["kind"], group["attrs"]
        if kind == "ff":
            state, complement = [part.strip() for part in group["args"].split(",")]
            if "clear" in attrs or "preset" in attrs:
                fail(f"{name}: flop with clear or preset is not modelled")
            clock = attrs["clocked_on"].replace(" ", "")
            edge = "negedge" if clock.startswith("!") else "posedge"
            body.append(f"  reg {state};")
            body.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {to_verilog(attrs['next_state'], names)};")
            body.append(f"  wire {complement} = ~{state};")
            names[state] = state
            names[complement] = complement
        elif kind == "latch":
            state, complement = [part.strip() for part in group["args"].split(",")]
            body.append(f"  reg {state};")
            body.append(f"  always @* if ({to_verilog(attrs['enable'], names)}) {state} = {to_verilog(attrs['data_in'], names)};")
            body.append(f"  wire {complement} = ~{state};")
            names[state] = state
            names[complement] = complement
        elif kind == "statetable":
            if cell["attrs"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                fail(f"{name}: only the precontrol clock gate's statetable is modelled")
            check_precontrol(name, group)
            state = group["args"].split(",")[1].strip()
            body.append(f"  reg {state};")
            body.append(f"  always @* if (!CLK) {state} = ENA | SE;")
            names[state] = state

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {to_verilog(function, names)};")

    ports = ", ".join(outputs + inputs)
    lines = [f"module {name} ({ports});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    return "\n".join(lines + body + ["endmodule", ""])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the ASAP7 cells that netlists use.")
    parser.add_argument("--liberty-dir", required=True, type=Path)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    options = parser.parse_args()

    for path in options.netlists:
        if not path.is_file():
            fail(f"no netlist {path}")
    connected, physical = used_masters(options.netlists)
    if not connected:
        fail("no ASAP7 cell in the netlists")

    found = {}
    for suffix, flavour in FLAVOURS.items():
        wanted = {master for master in connected if master.endswith(f"_ASAP7_75t_{suffix}")}
        if not wanted:
            continue
        for group in GROUPS:
            files = sorted(options.liberty_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{options.corner}_nldm_*.lib*"))
            if not files:
                fail(f"no {group} {flavour} Liberty at corner {options.corner} in {options.liberty_dir}")
            found.update(read_cells(files[-1], wanted - found.keys()))

    missing = sorted(connected - found.keys())
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    text = []
    for name in sorted(found):
        try:
            text.append(model(name, found[name]))
        except (ValueError, KeyError, IndexError) as error:
            fail(f"{name}: {error}")
    for name in sorted(physical):
        text.append(f"module {name} ();\nendmodule\n")

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join(text))
    print(f"cell_models: {len(found)} cells, {len(physical)} physical-only, into {options.output}")


if __name__ == "__main__":
    main()
