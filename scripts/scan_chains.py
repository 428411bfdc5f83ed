#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
MODULE     = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.M | re.S)
KEYWORDS   = {"module", "input", "output", "wire", "assign", "endmodule", "reg", "inout"}


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def evaluate(expression, values):
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# A single-input cell is a pass-through when its output equals its input or
# its complement. A flop is a scan flop when its next state follows SI with
# SE at 1, whatever D is.
def read_models(path):
    models = {}
    for match in MODULE.finditer(path.read_text()):
        name, text = match.group(1), match.group(0)
        inputs  = re.findall(r"^\s*input\s+(.*?);", text, re.M)
        outputs = re.findall(r"^\s*output\s+(.*?);", text, re.M)
        inputs  = [pin.strip() for line in inputs for pin in line.split(",")]
        outputs = [pin.strip() for line in outputs for pin in line.split(",")]
        assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", text, re.M))
        flops   = re.findall(r"always @\(posedge (\w+)\)\s+(\w+)\s*<=\s*(.*?);", text)
        entry   = {"inputs": inputs, "outputs": outputs, "kind": "logic"}

        if len(inputs) == 1 and len(outputs) == 1:
            out = [evaluate(assigns[outputs[0]], {inputs[0]: bit}) for bit in (0, 1)]
            if out in ([0, 1], [1, 0]):
                entry.update(kind="through", invert=out == [1, 0])
        elif len(flops) == 1 and {"SI", "SE", "D"} <= set(inputs) and len(outputs) == 1:
            clock, state, next_state = flops[0]
            complements = dict(re.findall(r"wire\s+(\w+)\s*=\s*~(\w+);", text))
            out = []
            for bit in (0, 1):
                values = {"SI": bit, "SE": 1}
                for data in (0, 1):
                    value = evaluate(next_state, {**values, "D": data})
                    names = {state: value, **{twin: 1 - value for twin in complements}}
                    out.append(evaluate(assigns[outputs[0]], names))
            if out in ([0, 0, 1, 1], [1, 1, 0, 0]):
                entry.update(kind="scan", invert=out[0] == 1, clock=clock)
        if "if (!CLK)" in text and "CLK" in inputs:
            entry.update(kind="gate")
        models[name] = entry
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, models):
    text = path.read_text()
    instances = {}
    drivers   = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[net_name(name)] = (master, pins)
        model = models.get(master)
        if model is None:
            continue
        for pin in model["outputs"]:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (net_name(name), pin)
    for target, source in ASSIGN.findall(text):
        drivers[net_name(target)] = ("assign", net_name(source))
    return instances, drivers


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Walk back from a net to the scan flop or port that drives it, through
# buffers, inverters and assigns, counting the inverters.
def source_of(net, instances, drivers, models):
    inverters = 0
    cells     = 0
    while True:
        if net not in drivers:
            return ("port", net), inverters, cells
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = instances[name]
        model = models[master]
        if model["kind"] == "scan":
            return ("flop", name), inverters, cells
        if model["kind"] != "through":
            raise ValueError(f"net {net} is driven by {master} {name}, not by a buffer or inverter")
        inverters += model["invert"]
        cells += 1
        net = pins[model["inputs"][0]]


def clock_root(net, instances, drivers, models, cache):
    path = []
    while net not in cache:
        path.append(net)
        if net not in drivers:
            root = net
            break
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = instances[name]
        model = models[master]
        if model["kind"] == "gate":
            net = pins["CLK"]
        elif model["kind"] == "through":
            net = pins[model["inputs"][0]]
        else:
            root = f"logic {master}"
            break
    else:
        root = cache[net]
    for step in path:
        cache[step] = root
    return root


def trace(chain, instances, drivers, models, cache):
    flops     = []
    clocks    = set()
    inverters = 0
    buffers   = 0
    node, count, cells = source_of(f"scan_out[{chain}]", instances, drivers, models)
    inverters += count
    buffers += cells
    while node[0] == "flop":
        name = node[1]
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        master, pins = instances[name]
        model = models[master]
        flops.append(name)
        inverters += model["invert"]
        clocks.add(clock_root(pins[model["clock"]], instances, drivers, models, cache))
        node, count, cells = source_of(pins["SI"], instances, drivers, models)
        inverters += count
        buffers += cells
    if node[1] != f"scan_in[{chain}]":
        raise ValueError(f"chain {chain} starts at {node[1]}, not at scan_in[{chain}]")
    flops.reverse()
    return flops, inverters, buffers, clocks


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare them with the stitch report.")
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--spare-prefix", default="spare_",
                        help="spare flops of this prefix whose outputs are all open stay out of the chains")
    options = parser.parse_args()

    for path in (options.models, options.netlist, options.report):
        if not path.is_file():
            fail(f"no file {path}")

    listed = {chain: [] for chain in range(options.chains)}
    for number, line in enumerate(options.report.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) not in listed:
            fail(f"{options.report}:{number}: cannot read {line!r}")
        listed[int(fields[0])].append(fields[1].replace("\\", ""))

    models = read_models(options.models)
    instances, drivers = read_netlist(options.netlist, models)
    scan_flops = {name for name, (master, _) in instances.items() if models.get(master, {}).get("kind") == "scan"}

    cache = {}
    rows  = []
    seen  = set()
    for chain in range(options.chains):
        try:
            flops, inverters, buffers, clocks = trace(chain, instances, drivers, models, cache)
        except (ValueError, KeyError) as error:
            fail(str(error))
        if flops != listed[chain]:
            where = next((i for i, (a, b) in enumerate(zip(flops, listed[chain])) if a != b), min(len(flops), len(listed[chain])))
            fail(f"chain {chain} differs from the report at flop {where} ({len(flops)} flops in the netlist, {len(listed[chain])} listed)")
        if len(clocks) != 1:
            fail(f"chain {chain} has flops on {', '.join(sorted(clocks))}")
        seen.update(flops)
        rows.append((chain, clocks.pop(), len(flops), buffers, inverters))

    # A spare flop stays out of the chains until a change uses it, and a
    # used one has a connected output, so it must then be in a chain.
    def idle_spare(name):
        master, pins = instances[name]
        outputs = models.get(master, {}).get("outputs", [])
        return name.startswith(options.spare_prefix) and not any(pins.get(pin) for pin in outputs)

    unchained = scan_flops - seen
    spares = {name for name in unchained if idle_spare(name)}
    unchained -= spares
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    if spares:
        print(f"scan_chains: {len(spares)} spare flops with open outputs are on no chain")

    lengths = ", ".join(str(row[2]) for row in rows)
    inverts = ", ".join(str(row[4] % 2) for row in rows)
    clocks  = ", ".join("1" if row[1] == "clk_apb" else "0" for row in rows)
    options.include.write_text(
        f"localparam int SCAN_CHAINS = {options.chains};\n"
        f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n"
        f"localparam bit CHAIN_ON_APB [SCAN_CHAINS] = '{{{clocks}}};\n")

    lines = [f"{'chain':>5}  {'clock':<10}  {'flops':>6}  {'repeaters':>9}  {'inversions':>10}  {'parity':>6}"]
    for chain, clock, length, buffers, inverters in rows:
        lines.append(f"{chain:>5}  {clock:<10}  {length:>6}  {buffers:>9}  {inverters:>10}  {inverters % 2:>6}")
    options.table.write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {len(seen)} flops on {options.chains} chains, as the report lists them")


if __name__ == "__main__":
    main()
