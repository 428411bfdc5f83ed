#!/usr/bin/env python3
# ============================================================================
# gen_code.py : QC-LDPC base matrix generator and checker
# ============================================================================

import argparse
import random
import sys

LAYERS = 16
COLUMNS = 144
DATA_COLUMNS = 128
CIRCULANT = 32
WEIGHT = 4
DEGREE = COLUMNS * WEIGHT // LAYERS
SEED = 20261219


# ----------------------------------------------------------------------------
# Construction
# ----------------------------------------------------------------------------

def consecutive_three(layers):
    members = set(layers)
    for layer in range(LAYERS):
        if all((layer + step) % LAYERS in members for step in range(3)):
            return True
    return False


def draw_layer_sets(rng):
    while True:
        load = [0] * LAYERS
        sets = []
        failed = False
        for column in range(COLUMNS):
            candidates = [layer for layer in range(LAYERS) if load[layer] < DEGREE]
            chosen = None
            for _ in range(200):
                if len(candidates) < WEIGHT:
                    break
                weights = [DEGREE - load[layer] for layer in candidates]
                picked = set()
                while len(picked) < WEIGHT:
                    picked.add(rng.choices(candidates, weights)[0])
                if not consecutive_three(picked):
                    chosen = sorted(picked)
                    break
            if chosen is None:
                failed = True
                break
            for layer in chosen:
                load[layer] += 1
            sets.append(chosen)
        if not failed and all(count == DEGREE for count in load):
            return sets


def four_cycle_pairs(shift):
    by_pair = {}
    faults = []
    for column in range(COLUMNS):
        layers = sorted(shift[column])
        for first in range(len(layers)):
            for second in range(first + 1, len(layers)):
                a = layers[first]
                b = layers[second]
                difference = (shift[column][a] - shift[column][b]) % CIRCULANT
                key = (a, b, difference)
                if key in by_pair:
                    faults.append((by_pair[key], column, a, b))
                else:
                    by_pair[key] = column
    return faults


def draw_shifts(rng, sets):
    shift = [{layer: rng.randrange(CIRCULANT) for layer in sets[column]} for column in range(COLUMNS)]
    for _ in range(10000):
        faults = four_cycle_pairs(shift)
        if not faults:
            return shift
        for _, column, a, _ in faults:
            shift[column][a] = rng.randrange(CIRCULANT)
    raise SystemExit("gen_code: no 4-cycle-free shifts found")


def normalise(shift):
    for column in range(COLUMNS):
        last = max(shift[column])
        offset = shift[column][last]
        for layer in shift[column]:
            shift[column][layer] = (shift[column][layer] - offset) % CIRCULANT


# ----------------------------------------------------------------------------
# GF(2) algebra on rows held as integers
# ----------------------------------------------------------------------------

def bit_of(column, lane):
    return CIRCULANT * column + lane


def parity_rows(shift, first_column, last_column):
    rows = []
    for layer in range(LAYERS):
        for row in range(CIRCULANT):
            value = 0
            for column in range(first_column, last_column):
                if layer in shift[column]:
                    lane = (row + shift[column][layer]) % CIRCULANT
                    value |= 1 << (bit_of(column, lane) - CIRCULANT * first_column)
            rows.append(value)
    return rows


def rank_and_pivots(rows, width):
    rows = list(rows)
    rank = 0
    pivots = []
    for bit in range(width):
        mask = 1 << bit
        found = None
        for index in range(rank, len(rows)):
            if rows[index] & mask:
                found = index
                break
        if found is None:
            continue
        rows[rank], rows[found] = rows[found], rows[rank]
        for index in range(len(rows)):
            if index != rank and rows[index] & mask:
                rows[index] ^= rows[rank]
        pivots.append(bit)
        rank += 1
    return rank, pivots


# ----------------------------------------------------------------------------
# Processing order and schedule
# ----------------------------------------------------------------------------

def layer_columns(shift, layer):
    return [column for column in range(COLUMNS) if layer in shift[column]]


def processing_order(shift):
    order = []
    for layer in range(LAYERS):
        columns = layer_columns(shift, layer)
        following = [c for c in columns if layer + 1 < LAYERS and (layer + 1) in shift[c]]
        preceding = [c for c in columns if layer > 0 and (layer - 1) in shift[c]]
        middle = [c for c in columns if c not in following and c not in preceding]
        order.append(following + middle + preceding)
    return order


def stall_free(order, lanes):
    slot = 2 if lanes == 32 else 4
    for layer in range(LAYERS - 1):
        pass2_start = DEGREE * slot
        written = {column: pass2_start + slot * position + 7 for position, column in enumerate(order[layer])}
        next_start = 2 * DEGREE * slot
        for position, column in enumerate(order[layer + 1]):
            read = next_start + slot * position
            if column in written and read <= written[column]:
                return False
    return True


def entries(shift, order):
    result = []
    for layer in range(LAYERS):
        for column in order[layer]:
            layers = sorted(shift[column])
            previous = layers[layers.index(layer) - 1]
            delta = (shift[column][layer] - shift[column][previous]) % CIRCULANT
            result.append((column, shift[column][layer], delta))
    return result


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(shift, order):
    faults = []
    for column in range(COLUMNS):
        if len(shift[column]) != WEIGHT:
            faults.append(f"column {column} has weight {len(shift[column])}")
        if consecutive_three(shift[column]):
            faults.append(f"column {column} is in three consecutive layers")
        last = max(shift[column])
        if shift[column][last] != 0:
            faults.append(f"column {column} ends on shift {shift[column][last]}")
    for layer in range(LAYERS):
        count = len(layer_columns(shift, layer))
        if count != DEGREE:
            faults.append(f"layer {layer} has {count} circulants")
        if sorted(order[layer]) != layer_columns(shift, layer):
            faults.append(f"layer {layer} order is not a permutation of its columns")
    for first, second, a, b in four_cycle_pairs(shift):
        faults.append(f"4-cycle between columns {first} and {second} in layers {a} and {b}")
    parity_rank, _ = rank_and_pivots(parity_rows(shift, DATA_COLUMNS, COLUMNS), CIRCULANT * (COLUMNS - DATA_COLUMNS))
    if parity_rank != LAYERS * CIRCULANT - 1:
        faults.append(f"parity part has rank {parity_rank}, not {LAYERS * CIRCULANT - 1}")
    full_rank, _ = rank_and_pivots(parity_rows(shift, 0, COLUMNS), CIRCULANT * COLUMNS)
    if full_rank != parity_rank:
        faults.append(f"H has rank {full_rank}, parity part {parity_rank}: some data words have no parity")
    for lanes in (32, 16):
        if not stall_free(order, lanes):
            faults.append(f"processing order stalls at {lanes} lanes")
    return faults


def free_parity_bit(shift):
    _, pivots = rank_and_pivots(parity_rows(shift, DATA_COLUMNS, COLUMNS), CIRCULANT * (COLUMNS - DATA_COLUMNS))
    free = [bit for bit in range(CIRCULANT * (COLUMNS - DATA_COLUMNS)) if bit not in set(pivots)]
    return CIRCULANT * DATA_COLUMNS + free[0]


# ----------------------------------------------------------------------------
# Faults planted to show that the checks fail
# ----------------------------------------------------------------------------

def plant(kind, shift, order):
    if kind == "four_cycle":
        layers = sorted(shift[0])
        for column in range(1, COLUMNS):
            common = [layer for layer in layers if layer in shift[column]]
            if len(common) >= 2:
                a, b = common[0], common[1]
                shift[column][a] = (shift[0][a] - shift[0][b] + shift[column][b]) % CIRCULANT
                return
        raise SystemExit("gen_code: no column pair to plant a 4-cycle")
    if kind == "shift":
        last = max(shift[5])
        shift[5][last] = 3
        return
    if kind == "weight":
        layer = min(shift[7])
        del shift[7][layer]
        order[layer].remove(7)
        return
    if kind == "order":
        for layer in range(LAYERS - 1):
            shared = [c for c in order[layer + 1] if layer in shift[c]]
            if shared:
                order[layer].remove(shared[0])
                order[layer].append(shared[0])
                order[layer + 1].remove(shared[0])
                order[layer + 1].insert(0, shared[0])
                return
    if kind == "rank":
        for column in range(DATA_COLUMNS, COLUMNS):
            for layer in shift[column]:
                shift[column][layer] = 0
        return
    raise SystemExit(f"gen_code: unknown fault {kind}")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_package(path, shift, order):
    table = entries(shift, order)
    free = free_parity_bit(shift)
    lines = [
        "// ============================================================================",
        "// qlc_code_pkg.sv : code table, generated by scripts/gen_code.py",
        "// ============================================================================",
        "",
        f"// Generated with seed {SEED}. Do not edit: run scripts/gen_code.py.",
        "",
        "package qlc_code_pkg;",
        "",
        f"  localparam int LAYERS          = {LAYERS};",
        f"  localparam int COLUMNS         = {COLUMNS};",
        f"  localparam int CIRCULANT       = {CIRCULANT};",
        f"  localparam int DEGREE          = {DEGREE};",
        f"  localparam int ENTRIES         = {LAYERS * DEGREE};",
        f"  localparam int FREE_PARITY_BIT = {free};",
        "",
        "  // {column, shift, delta} in processing order",
        "  function automatic logic [17:0] code_entry(input logic [9:0] index);",
        "    logic [17:0] entry;",
        "    case (index)",
    ]
    for index, (column, value, delta) in enumerate(table):
        lines.append(f"      10'd{index:<3}: entry = {{8'd{column:<3}, 5'd{value:<2}, 5'd{delta:<2}}};")
    lines += [
        "      default: entry = '0;",
        "    endcase",
        "    return entry;",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table(path, shift):
    free = free_parity_bit(shift)
    lines = [
        ".. ===========================================================================",
        ".. code_table.rst : base matrix, generated by scripts/gen_code.py",
        ".. ===========================================================================",
        "",
        f".. Generated with seed {SEED}. Do not edit: run",
        ".. scripts/gen_code.py --table doc/code_table.rst.",
        "",
        "The following table gives the base matrix, whose free parity bit (section",
        f"2.2) is bit {free:,}, as block column:shift pairs in column order, one row",
        "per layer, with the shifts normalised as in section 2.3.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 92",
        "",
        "   * - Layer",
        "     - Block columns and shifts (column:shift)",
    ]
    for layer in range(LAYERS):
        pairs = [f"{column}:{shift[column][layer]}".ljust(7) for column in layer_columns(shift, layer)]
        cell = ["".join(pairs[start:start + 9]).rstrip() for start in range(0, len(pairs), 9)]
        lines.append(f"   * - {layer}")
        lines.append(f"     - {cell[0]}")
        lines += [f"       {text}" for text in cell[1:]]
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def build():
    rng = random.Random(SEED)
    for _ in range(1000):
        sets = draw_layer_sets(rng)
        shift = draw_shifts(rng, sets)
        normalise(shift)
        order = processing_order(shift)
        if not check(shift, order):
            return shift, order
    raise SystemExit("gen_code: no table met every property")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="rtl/qlc_code_pkg.sv")
    parser.add_argument("--table", help="write the base matrix as a reStructuredText table to this file instead")
    parser.add_argument("--plant", help="plant a fault (four_cycle, shift, weight, order, rank) and check")
    arguments = parser.parse_args()

    shift, order = build()

    if arguments.plant:
        plant(arguments.plant, shift, order)
        faults = check(shift, order)
        for fault in faults:
            print(f"gen_code: {fault}")
        return 1 if faults else 0

    faults = check(shift, order)
    if faults:
        for fault in faults:
            print(f"gen_code: {fault}")
        return 1

    if arguments.table:
        write_table(arguments.table, shift)
        print(f"gen_code: wrote {arguments.table}, free parity bit {free_parity_bit(shift)}")
        return 0

    write_package(arguments.output, shift, order)
    print(f"gen_code: wrote {arguments.output}, free parity bit {free_parity_bit(shift)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
