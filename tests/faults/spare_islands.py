# Deliberate fault: writes a broken copy of a layout DEF, which the spare-island check must fail.
# ============================================================================
# spare_islands.py : broken DEF copies for the spare-island check
# ============================================================================

import argparse
import re
import sys

ISLAND = "spare_r059_c0426"


def fail(message):
    print(f"spare_islands fault: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"'{old[:60]}' found {text.count(old)} times, not once")
    return text.replace(old, new)


def connection(instance, pin):
    return f"( {instance} {pin} )"


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# One cell of the island is taken out, with its pins on the tie net.
def missing_cell(text, options):
    cell = f"{ISLAND}_xor2_0"
    line = re.search(rf"^\s*- {cell} .*?;\n", text, re.M)
    if not line:
        fail(f"no component {cell}")
    text = text[:line.start()] + text[line.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, flags=re.M)
    for pin in ("A", "B"):
        text = replace_once(text, " " + connection(cell, pin), "")
    return text, f"{cell} removed"


# A NAND2 input leaves the tie net for a net that a register's output drives.
def untied_input(text, options):
    pin = connection(f"{ISLAND}_nand2_0", "A")
    text = replace_once(text, " " + pin, "")
    net = re.search(r"^(\s*- (\S+) \( \S+ QN \))", text, re.M)
    if not net:
        fail("no net driven by a QN pin")
    text = text[:net.end()] + " " + pin + text[net.end():]
    return text, f"{ISLAND}_nand2_0/A moved to {net.group(2)}"


# A spare flop's clock leaves the clock net for a data net.
def unclocked_flop(text, options):
    pin = connection(f"{ISLAND}_sdfh_0", "CLK")
    text = replace_once(text, " " + pin, "")
    net = re.search(r"^(\s*- (\S+) \( \S+ QN \))", text, re.M)
    if not net:
        fail("no net driven by a QN pin")
    text = text[:net.end()] + " " + pin + text[net.end():]
    return text, f"{ISLAND}_sdfh_0/CLK moved to {net.group(2)}"


# The buffer's output takes over the load of another net: a register's D
# input leaves its own net for a new one that the spare buffer drives.
def loaded_output(text, options):
    load = re.search(r"\( (\S+\$_DFF\S*) D \)", text)
    if not load:
        fail("no register D pin")
    pin = load.group(0)
    text = replace_once(text, " " + pin, "")
    net = f"    - spare_fault_load {connection(f'{ISLAND}_buf_0', 'Y')} {pin} + USE SIGNAL ;\n"
    end = re.search(r"^END NETS", text, re.M)
    text = text[:end.start()] + net + text[end.start():]
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, flags=re.M)
    return text, f"{ISLAND}_buf_0/Y drives {load.group(1)}/D"


# One register moves to the nearest point at least 40 um from every island,
# off the die if no such point lies on it.
def far_register(text, options):
    boxes = []
    with open(options.islands) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                boxes.append([float(v) for v in line.split()[1:5]])
    register = options.register
    line = re.search(rf"^(\s*- {re.escape(register)} \S+ \+ PLACED \( )(\d+) (\d+)( \) \S+ ;)", text, re.M)
    if not line:
        fail(f"no placed component {register}")
    x, y = int(line.group(2)) / 1000, int(line.group(3)) / 1000

    def distance(px, py):
        return min(max(x0 - px, 0, px - x1) + max(y0 - py, 0, py - y1) for x0, y0, x1, y1 in boxes)

    spots = [(abs(px - x) + abs(py - y), px, py)
             for px in [i * 2.0 for i in range(-40, 210)] for py in [j * 2.0 for j in range(-40, 150)]
             if distance(px, py) >= 41.0]
    if not spots:
        fail("no spot 40 um from every island")
    moved, px, py = min(spots)
    new = f"{line.group(1)}{round(px * 1000)} {round(py * 1000)}{line.group(4)}"
    text = text[:line.start()] + new + text[line.end():]
    return text, f"{register} moved from ({x:.3f}, {y:.3f}) to ({px:.3f}, {py:.3f}) um, " \
                 f"{distance(px, py):.1f} um from the nearest island"


FAULTS = {
    "missing_cell":  missing_cell,
    "untied_input":  untied_input,
    "loaded_output": loaded_output,
    "unclocked_flop": unclocked_flop,
    "far_register":  far_register,
}

parser = argparse.ArgumentParser(description="Broken DEF copies for the spare-island check")
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--islands", help="floorplan listing of the islands")
parser.add_argument("--register", default=r"u_control.s0_index\[8\]$_DFFE_PP_")
options = parser.parse_args()

with open(options.source) as stream:
    text = stream.read()
text, summary = FAULTS[options.fault](text, options)
with open(options.output, "w") as stream:
    stream.write(text)
print(f"{options.fault}: {summary}")
