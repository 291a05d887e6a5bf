#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from doc_block import BlockError, paragraph, replace_block, simple_table

EDGES = ("West", "North", "East", "South")
CLOCKS = ("clk", "ring_clk")

parser = argparse.ArgumentParser(description="Write the pin map and the clock insertion delays of a named run into "
                                             "the integration notes")
parser.add_argument("layout", help="the run's final DEF")
parser.add_argument("models", nargs="+", help="timing models as LABEL=FILE, such as 'func SS=ransac_ss.lib'")
parser.add_argument("--run", required=True, help="name of the run that made the files")
parser.add_argument("--chains", required=True, help="the run's scan chain definition")
parser.add_argument("--slew", type=float, default=20.0, help="input transition at the clock ports, ps")
parser.add_argument("--document", default="doc/integration.rst")
arguments = parser.parse_args()


def fail(message):
    print(f"integration tables: FAIL ({message})")
    sys.exit(1)


# PINS
layout = Path(arguments.layout)
if not layout.is_file():
    fail(f"no layout at {layout}")
text = layout.read_text()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
if not die or not units or not section:
    fail(f"{layout.name} has no DIEAREA, UNITS or PINS")
scale = int(units.group(1))
width, height = int(die.group(3)) / scale, int(die.group(4)) / scale

pins = []
for entry in re.split(r"^\s*- ", section.group(1), flags=re.MULTILINE)[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not direction or not layer or not place:
        fail(f"pin {name} has no direction, layer or location")
    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
    if x <= 0.5:
        edge, along = "West", y
    elif x >= width - 0.5:
        edge, along = "East", y
    elif y <= 0.5:
        edge, along = "South", x
    elif y >= height - 0.5:
        edge, along = "North", x
    else:
        fail(f"pin {name} at ({x}, {y}) is on no edge")
    bit = re.search(r"\[(\d+)\]$", name)
    port = name[:bit.start()] if bit else name
    pins.append((edge, port, int(bit.group(1)) if bit else None, direction.group(1).lower(), layer.group(1), along))
if not pins:
    fail(f"{layout.name} has no signal pins")


def spans(positions):
    """Runs of pins closer than 2 um, as 'from to to' each."""
    runs = [[positions[0], positions[0]]]
    for place in positions[1:]:
        if place - runs[-1][1] > 2.0:
            runs.append([place, place])
        runs[-1][1] = place
    return ", ".join(f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}" for low, high in runs)


def pitch(positions):
    steps = [b - a for a, b in zip(positions, positions[1:])]
    return f"{min(steps):.3f}" if steps else "-"


pin_lines = []
for edge in EDGES:
    on_edge = [pin for pin in pins if pin[0] == edge]
    if not on_edge:
        continue
    positions = sorted(pin[5] for pin in on_edge)
    layers = sorted({pin[4] for pin in on_edge})
    axis = "y" if edge in ("West", "East") else "x"
    pin_lines.append(f"{edge} edge: {len(on_edge)} pins on {', '.join(layers)} from {axis} = {positions[0]:.3f} "
                     f"to {positions[-1]:.3f} um, at least {pitch(positions)} um apart.")
    pin_lines.append("")
    rows = []
    groups = {}
    bits = {}
    for _, port, bit, direction, layer, along in on_edge:
        groups.setdefault((port, direction, layer), []).append(along)
        bits.setdefault(port, []).append(bit)
    for (port, direction, layer), places in sorted(groups.items(), key=lambda item: min(item[1])):
        places.sort()
        span = spans(places)
        label = f"``{port}``" if None in bits[port] else f"``{port}[{max(bits[port])}:{min(bits[port])}]``"
        rows.append([label, direction, layer, str(len(places)), pitch(places), span])
    pin_lines += simple_table(["Ports", "Direction", "Layer", "Pins", "Pitch (um)", f"Span, {axis} (um)"], rows)
    pin_lines.append("")

# CLOCK INSERTION
# The models carry the tree as min and max clock tree path arcs on each clock pin, indexed by input transition.
def lookup(library, template, values, slew):
    table = re.search(rf"lu_table_template\({template}\) \{{[^}}]*index_1\(\"([^\"]*)\"\)", library)
    if not table:
        fail(f"no template {template}")
    index = [float(value) for value in table.group(1).split(",")]
    values = [float(value) for value in values.split(",")]
    if not index[0] <= slew <= index[-1]:
        fail(f"slew {slew} ps is outside the table of {template}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= slew <= high:
            return first + (second - first) * (slew - low) / (high - low)


clock_rows = []
shift_model = False
for model in arguments.models:
    label, _, path = model.partition("=")
    path = Path(path)
    if not path.is_file():
        fail(f"no timing model at {path}")
    shift_model |= "shift" in label.lower()
    library = path.read_text()
    for clock in CLOCKS:
        pin = re.search(rf"pin\(\"{clock}\"\) \{{(.*?)\n    \}}\n", library, re.DOTALL)
        if not pin:
            fail(f"{path.name} has no pin {clock}")
        arrivals = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(rf"timing_type : {kind};\s*cell_rise\((\w+)\) \{{\s*values\(\"([^\"]*)\"\)", pin.group(1))
            if not arc:
                fail(f"{path.name} has no {kind} rise on {clock}")
            arrivals.append(lookup(library, arc.group(1), arc.group(2), arguments.slew))
        clock_rows.append([label, f"``{clock}``", f"{arrivals[0]:.1f}", f"{arrivals[1]:.1f}"])
if not shift_model:
    clock_rows.append(["shift", "both", "no model yet", "no model yet"])
clock_lines = paragraph(f"Rising edge at the block's clock sinks, in ps, for a {arguments.slew:g} ps transition "
                        f"at the clock pin. Generated by ``scripts/integration_tables.py`` from the timing models "
                        f"of {arguments.run}.") + [""]
clock_lines += simple_table(["Model", "Clock", "Earliest", "Latest"], clock_rows)

# SCAN CHAINS
chains_path = Path(arguments.chains)
if not chains_path.is_file():
    fail(f"no scan chain definition at {chains_path}")
chains = {}
for number, line in enumerate(chains_path.read_text().splitlines()[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6 or not fields[0].isdigit() or not fields[5].isdigit():
        fail(f"{chains_path.name} line {number} is not understood")
    chain = chains.setdefault(int(fields[0]), {"flops": 0, "latches": 0, "inversions": None})
    if fields[3] == "port":
        chain["inversions"] = int(fields[5])
    elif fields[3].startswith("DLL"):
        chain["latches"] += 1
    else:
        chain["flops"] += 1
if not chains or any(chain["inversions"] is None for chain in chains.values()):
    fail(f"{chains_path.name} has a chain without its scan_out row")
chain_rows = [[str(index), f"{chain['flops']:,}", str(chain["latches"]), "yes" if chain["inversions"] % 2 else "no"]
              for index, chain in sorted(chains.items())]
chain_lines = paragraph(f"Generated by ``scripts/integration_tables.py`` from the scan chain definition of "
                        f"{arguments.run}.") + [""]
chain_lines += simple_table(["Chain", "Flops", "Lockup latches", "Inverting"], chain_rows)

pin_lines.insert(0, "")
pin_lines.insert(0, f"Generated by ``scripts/integration_tables.py`` from the DEF of {arguments.run}.")
try:
    replace_block(arguments.document, "pin map", pin_lines[:-1])
    replace_block(arguments.document, "clock insertion", clock_lines)
    replace_block(arguments.document, "scan chains", chain_lines)
except BlockError as error:
    fail(str(error))
print(f"integration tables: {len(pins)} pins, {len(clock_rows)} clock rows and {len(chains)} chains written into "
      f"{arguments.document}")
