#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Chain lengths and inversions for the scan shift bench")
parser.add_argument("chains", help="chain definition written by the flow (tab separated)")
parser.add_argument("output", help="hex file for the bench, one line a chain: {parity, length}")
parser.add_argument("--count", type=int, default=8)
arguments = parser.parse_args()


def fail(message):
    print(f"check scan: FAIL ({message})")
    sys.exit(1)


path = Path(arguments.chains)
if not path.is_file():
    fail(f"no chain definition at {path}")

with path.open(newline="") as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    wanted = {"chain", "position", "instance", "cell", "clock", "inversions"}
    if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
        fail(f"{path} lacks the columns {sorted(wanted)}")
    rows = list(reader)

# CHAINS
chains = {}
for row in rows:
    try:
        chain = int(row["chain"])
        position = int(row["position"])
        inversions = int(row["inversions"])
    except ValueError:
        fail(f"unreadable row {row}")
    chains.setdefault(chain, []).append((position, row["cell"], inversions, row["instance"]))

if sorted(chains) != list(range(arguments.count)):
    fail(f"chains {sorted(chains)} in {path}, expected 0 to {arguments.count - 1}")

lines = []
for chain in range(arguments.count):
    elements = sorted(chains[chain])
    positions = [element[0] for element in elements]
    if positions != list(range(len(elements))):
        fail(f"chain {chain} has gaps or repeats in its positions")
    last_position, last_cell, inversions, last_name = elements[-1]
    if last_cell != "port" or last_name != f"scan_out[{chain}]":
        fail(f"chain {chain} does not end on scan_out[{chain}]")
    flops = sum(1 for element in elements if element[1].startswith("SDF"))
    if flops == 0:
        fail(f"chain {chain} holds no scan flop")
    lines.append(f"{inversions % 2:x}{flops:08x}")
    print(f"chain {chain}: {flops} flops, {len(elements) - flops - 1} lockup latches, {inversions} inversions")

Path(arguments.output).write_text("\n".join(lines) + "\n")
