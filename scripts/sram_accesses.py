#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from doc_block import BlockError, paragraph, replace_block, simple_table

BANKS = [f"u_banks.u_bank[{bank}]" for bank in range(8)]
OTHERS = ["u_queue.u_queue_ram", "u_store"]

parser = argparse.ArgumentParser(description="Compare each SRAM's accesses in a bench run with those the scorer needs")
parser.add_argument("counts", help="file written by sim/sram_access_monitor.sv")
parser.add_argument("log", help="the bench's log")
parser.add_argument("--run", help="what ran, for the line above the table")
parser.add_argument("--document", help="RST document whose 'sram accesses' block takes the tables")
arguments = parser.parse_args()


def fail(message):
    print(f"check sram-access: FAIL ({message})")
    sys.exit(1)


# COUNTS
log = Path(arguments.log)
if not log.is_file():
    fail(f"no bench log at {log}")
if not re.search(r"^BENCH PASS$", log.read_text(errors="replace"), re.MULTILINE):
    fail(f"{log.name} has no BENCH PASS")
path = Path(arguments.counts)
if not path.is_file():
    fail(f"no access counts at {path}")

cycles = {}
read_requests = {}
write_requests = {}
reads = {}
writes = {}
idle_edges = {}
enabled = {}
accesses = {}
reset_edges = {}
scoring_reads = {}
scoring_writes = {}
shared_bank_cycles = None
scoring_cycles = None
for number, line in enumerate(path.read_text().splitlines(), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    try:
        if fields[0] == "cycles" and len(fields) == 5:
            phase = int(fields[1])
            cycles[phase], read_requests[phase], write_requests[phase] = map(int, fields[2:])
        elif fields[0] == "macro" and len(fields) == 6:
            key = fields[1], int(fields[2])
            reads[key], writes[key], idle_edges[key] = map(int, fields[3:])
        elif fields[0] == "enabled_cycles" and len(fields) == 4:
            enabled[fields[1]], accesses[fields[1]] = int(fields[2]), int(fields[3])
        elif fields[0] == "reset_edges" and len(fields) == 3:
            reset_edges[fields[1]] = int(fields[2])
        elif fields[0] == "scoring" and len(fields) == 4:
            scoring_reads[fields[1]], scoring_writes[fields[1]] = int(fields[2]), int(fields[3])
        elif fields[0] == "scoring_cycles" and len(fields) == 2:
            scoring_cycles = int(fields[1])
        elif fields[0] == "shared_bank_cycles" and len(fields) == 2:
            shared_bank_cycles = int(fields[1])
        elif fields[0] == "reset_cycles" and len(fields) == 2:
            pass
        else:
            raise ValueError
    except ValueError:
        fail(f"{path.name} line {number} is not understood: {line}")

phases = sorted(cycles)
if shared_bank_cycles is None or scoring_cycles is None or phases != list(range(8)):
    fail(f"{path.name} lacks the cycle counts of every phase")
for name in BANKS + OTHERS:
    if name not in enabled or name not in scoring_reads or any((name, phase) not in reads for phase in phases):
        fail(f"{path.name} has no counts for {name}")


def total(counts, name):
    return sum(counts[name, phase] for phase in phases)


run_cycles = sum(cycles.values())
if run_cycles == 0 or scoring_cycles == 0:
    fail("the run has no scoring cycles")

# TABLES
def rate(count, span):
    return f"{count / span:.4f}"


def access_row(label, names):
    return [label,
            rate(sum(total(reads, name) for name in names), run_cycles),
            rate(sum(total(writes, name) for name in names), run_cycles),
            rate(sum(scoring_reads[name] for name in names), scoring_cycles),
            rate(sum(scoring_writes[name] for name in names), scoring_cycles),
            f"{sum(total(idle_edges, name) for name in names):,}"]


rows = [access_row(f"``{name}``", [name]) for name in BANKS]
rows.append(access_row("Eight banks together", BANKS))
rows += [access_row(f"``{name}``", [name]) for name in OTHERS]
access_table = simple_table(["SRAM", "Reads a cycle,\nwhole run", "Writes a cycle,\nwhole run",
                             "Reads a cycle,\nscoring", "Writes a cycle,\nscoring", "Clock edges\nwith CE low"],
                            rows)

bank_reads = sum(total(reads, name) for name in BANKS)
bank_writes = sum(total(writes, name) for name in BANKS)
requested_reads = sum(read_requests.values())
requested_writes = sum(write_requests.values())
bank_scoring_reads = sum(scoring_reads[name] for name in BANKS)
lost = {name: enabled[name] - accesses[name] for name in BANKS + OTHERS}
idle = {name: total(idle_edges, name) for name in BANKS + OTHERS}

need_rows = [
    ["Bank reads", f"{requested_reads:,} requested by the scorer", f"{bank_reads:,}"],
    ["Bank writes", f"{requested_writes:,} requested by the loader", f"{bank_writes:,}"],
    ["Bank reads a scoring cycle", "at most 1, 0.375 in full rounds", rate(bank_scoring_reads, scoring_cycles)],
    ["Cycles with two banks enabled", "0", f"{shared_bank_cycles:,}"],
    ["Enables that met no clock edge", "0", f"{sum(lost.values()):,}"],
    ["SRAM clock edges with CE low", "0", f"{sum(idle.values()):,}"],
]
need_table = simple_table(["Item", "Needed", "Seen"], need_rows)

for line in access_table + [""] + need_table:
    print(line)
print(f"cycles out of reset {run_cycles:,}, in scorer rounds {scoring_cycles:,}, "
      f"reset edges per macro {max(reset_edges.values()):,}")

if arguments.document:
    if not arguments.run:
        fail("--document needs --run")
    source = (f"Generated by ``scripts/sram_accesses.py`` from {arguments.run}: {run_cycles:,} cycles out of "
              f"reset, {scoring_cycles:,} of them in the scorer's rounds.")
    try:
        block = paragraph(source) + [""] + access_table + [""] + need_table
        replace_block(arguments.document, "sram accesses", block)
    except BlockError as error:
        fail(str(error))
    print(f"sram accesses: written into {arguments.document}")

# VERDICT
# An SRAM must never be clocked or enabled without an access, because its view charges every clock edge.
problems = []
if bank_reads != requested_reads:
    problems.append(f"{bank_reads:,} bank reads for {requested_reads:,} requested")
if bank_writes != requested_writes:
    problems.append(f"{bank_writes:,} bank writes for {requested_writes:,} requested")
if shared_bank_cycles:
    problems.append(f"{shared_bank_cycles:,} cycles with two banks enabled")
problems += [f"{name} enabled in {count:,} cycles without a clock edge" for name, count in lost.items() if count]
problems += [f"{name} clocked {count:,} times with CE low" for name, count in idle.items() if count]
if problems:
    fail("; ".join(problems))
print(f"check sram-access: pass ({bank_reads:,} bank reads as requested, "
      f"{rate(bank_scoring_reads, scoring_cycles)} a scoring cycle, no SRAM clocked or enabled without an access)")
