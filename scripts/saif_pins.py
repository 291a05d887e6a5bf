#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Spread the net activity of a flat netlist onto the pins of each cell")
parser.add_argument("saif", help="activity of the top-level nets")
parser.add_argument("layout", help="DEF whose NETS section gives each net's pins")
parser.add_argument("output", help="activity by cell pin")
parser.add_argument("--scope", default="ransac_tb/dut", help="instance path of the design in the activity file")
parser.add_argument("--minimum-share", type=float, default=0.95)
arguments = parser.parse_args()


def fail(message):
    print(f"check idle: FAIL ({message})")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# NET ACTIVITY
# The simulator writes the nets of each module instance, and a flat netlist keeps all of them in the top.
path = Path(arguments.saif)
if not path.is_file():
    fail(f"no activity at {path}")
text = path.read_text()
duration = re.search(r"^\(DURATION (\d+)\)", text, re.MULTILINE)
timescale = re.search(r"^\(TIMESCALE ([^)]*)\)", text, re.MULTILINE)
if not duration or not timescale:
    fail(f"{path.name} has no DURATION or TIMESCALE")

scope = arguments.scope.split("/")
position = 0
for name in scope:
    match = re.compile(r"^\(INSTANCE " + re.escape(escape(name)) + r"\s*$", re.MULTILINE).search(text, position)
    if not match:
        fail(f"{path.name} has no instance {arguments.scope}")
    position = match.end()
section = re.compile(r"^\(NET\s*$(.*?)^\)\s*$", re.MULTILINE | re.DOTALL).search(text, position)
if not section:
    fail(f"{path.name} has no nets under {arguments.scope}")
activity = {}
for match in re.finditer(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)[^\n]*)\)$", section.group(1),
                         re.MULTILINE):
    activity[unescape(match.group(1))] = match.group(2)
if not activity:
    fail(f"{path.name} gives no net activity under {arguments.scope}")

# PINS OF EACH NET
layout = Path(arguments.layout)
if not layout.is_file():
    fail(f"no layout at {layout}")
pins_by_instance = {}
pins = 0
annotated = 0
with layout.open() as handle:
    inside = False
    net = None
    for line in handle:
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        fields = line.split()
        if fields and fields[0] == "-":
            net = unescape(fields[1])
        if net is None or "+ ROUTED" in line or line.lstrip().startswith("NEW"):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
            if instance == "PIN":
                continue
            pins += 1
            if net in activity:
                annotated += 1
                pins_by_instance.setdefault(instance, []).append((pin, activity[net]))
if pins == 0:
    fail(f"{layout} has no NETS section with cell pins")
share = annotated / pins
print(f"activity: {annotated:,} of {pins:,} cell pins from {len(activity):,} nets ({100 * share:.1f}%)")
if share < arguments.minimum_share:
    fail(f"activity for only {100 * share:.1f}% of the cell pins in {path.name}")

# PIN ACTIVITY
with open(arguments.output, "w") as writer:
    writer.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
    writer.write(f"(TIMESCALE {timescale.group(1)})\n(DURATION {duration.group(1)})\n")
    for name in scope:
        writer.write(f"(INSTANCE {escape(name)}\n")
    for instance, entries in pins_by_instance.items():
        writer.write(f"(INSTANCE {escape(unescape(instance))}\n(PORT\n")
        for pin, values in entries:
            writer.write(f"({escape(pin)} {values})\n")
        writer.write(")\n)\n")
    writer.write(")\n" * len(scope) + ")\n")
