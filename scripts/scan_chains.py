#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# Scan flops shift one bit, and a lockup latch passes its bit on within the same cycle.
FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^DLLx|^DHLx")
SCAN_PINS = {"flop": ("SI", "QN"), "latch": ("D", "Q")}
INVERTING_PINS = {"QN"}


def fail(message):
    print(f"check scan: FAIL ({message})")
    sys.exit(1)


def cell_kind(cell):
    if FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    return None


# LAYOUT DEF
# Only the header, the components and the pins are read, which end long before the nets.
def read_layout(path):
    if not path.is_file():
        fail(f"no layout DEF at {path}")
    header = {}
    components = {}
    pins = set()
    section = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"}:
                    header[words[0]] = line.strip()
                elif words[0] in {"COMPONENTS", "PINS"}:
                    section = words[0]
            elif words[0] == "END":
                if section == "PINS" and components:
                    break
                section = None
            elif words[0] == "-" and len(words) > 1:
                if section == "COMPONENTS":
                    components[words[1]] = words[2]
                else:
                    pins.add(words[1])
    for keyword in ("DESIGN", "UNITS"):
        if keyword not in header:
            fail(f"{path} has no {keyword} line")
    if not components or not pins:
        fail(f"{path} lists no components or no pins")
    return header, components, pins


# WRITE THE SCAN DEF
def write_def(arguments):
    tsv = Path(arguments.chains)
    if not tsv.is_file():
        fail(f"no chain table at {tsv}")
    header, components, pins = read_layout(Path(arguments.layout))

    chains = {}
    with tsv.open(newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                key = (int(row["position"]), row["instance"], row["cell"], row["clock"], int(row["inversions"]))
                chains.setdefault(int(row["chain"]), []).append(key)
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable row {row} in {tsv}")
    if sorted(chains) != list(range(arguments.count)):
        fail(f"chains {sorted(chains)} in {tsv}, expected 0 to {arguments.count - 1}")

    # Chains stay ORDERED, because FLOATING lists cannot keep the clock domains in order or the first synchronizer
    # stages off the chain ends. The partition names the clocks of the chain, and OpenROAD's DEF reader fails on a
    # chain without one. The table counts inversions up to each element, which must agree with the pins below.
    lines = []
    for chain in range(arguments.count):
        rows = sorted(chains[chain])
        if [row[0] for row in rows] != list(range(len(rows))):
            fail(f"chain {chain} has gaps or repeats in its positions in {tsv}")
        scan_in = f"scan_in[{chain}]"
        position, scan_out, cell, _, inversions_out = rows[-1]
        if cell != "port" or scan_out not in pins or scan_in not in pins:
            fail(f"chain {chain} does not run between two pins of the layout")
        if len(rows) < 2:
            fail(f"chain {chain} has no elements in {tsv}")
        clocks = list(dict.fromkeys(row[3] for row in rows[:-1]))
        lines += [f"    - chain_{chain}", f"      + PARTITION {'_to_'.join(clocks)}", f"      + START PIN {scan_in}",
                  "      + ORDERED"]
        inversions = 0
        for position, instance, _, _, recorded in rows[:-1]:
            master = components.get(instance)
            if master is None:
                fail(f"chain {chain} element {instance} is not in {arguments.layout}")
            kind = cell_kind(master)
            if kind is None:
                fail(f"chain {chain} element {instance} is a {master}, neither a scan flop nor a latch")
            pin_in, pin_out = SCAN_PINS[kind]
            inversions += pin_out in INVERTING_PINS
            if inversions != recorded:
                fail(f"chain {chain} element {instance} has {recorded} inversions in {tsv}, its pins give {inversions}")
            lines.append(f"        {instance} ( IN {pin_in} ) ( OUT {pin_out} )")
        if inversions != inversions_out:
            fail(f"chain {chain} reaches {scan_out} with {inversions_out} inversions in {tsv}, its pins give {inversions}")
        lines[-1] += f"\n      + STOP PIN {scan_out} ;"

    output = Path(arguments.output)
    with output.open("w") as handle:
        handle.write(f"# Written by scripts/scan_chains.py from {tsv.name} and {Path(arguments.layout).name}.\n")
        handle.write("# Every chain lists its elements in shift order.\n")
        handle.write("VERSION 5.8 ;\n")
        for keyword in ("DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
            if keyword in header:
                handle.write(header[keyword] + "\n")
        handle.write(f"\nSCANCHAINS {arguments.count} ;\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("END SCANCHAINS\n\nEND DESIGN\n")
    print(f"scan DEF: {arguments.count} chains, {sum(len(rows) - 1 for rows in chains.values())} elements in {output}")


# READ THE SCAN DEF
def tokens_of(path):
    words = []
    with path.open() as handle:
        for line in handle:
            words += re.sub(r"(^|\s)#.*", "", line).split()
    return words


def statement(words, start):
    end = words.index(";", start)
    return words[start:end], end + 1


def pin_groups(words, index):
    pins = {}
    while index + 3 < len(words) and words[index] == "(":
        if words[index + 3] != ")" or words[index + 1] not in {"IN", "OUT", "BITS"}:
            fail(f"unreadable pin group {' '.join(words[index:index + 4])}")
        pins[words[index + 1]] = words[index + 2]
        index += 4
    return pins, index


def parse_chain(words):
    chain = {"name": words[1], "elements": []}
    common = {}
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            fail(f"{chain['name']}: unexpected {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword in {"START", "STOP"}:
            if words[index] != "PIN":
                fail(f"{chain['name']} has its {keyword} on a component, not on a pin")
            chain[keyword] = words[index + 1]
            index += 2
        elif keyword == "PARTITION":
            chain["partition"] = words[index]
            index += 1
            if index < len(words) and words[index] == "MAXBITS":
                chain["maxbits"] = int(words[index + 1])
                index += 2
        elif keyword == "COMMONSCANPINS":
            common, index = pin_groups(words, index)
        elif keyword in {"FLOATING", "ORDERED"}:
            while index < len(words) and words[index] != "+":
                name = words[index]
                pins, index = pin_groups(words, index + 1)
                if "BITS" in pins:
                    fail(f"{chain['name']} element {name} is a segment of several bits")
                chain["elements"].append((name, pins.get("IN", common.get("IN")), pins.get("OUT", common.get("OUT"))))
        else:
            fail(f"{chain['name']}: unknown keyword {keyword}")
    for keyword in ("START", "STOP"):
        if keyword not in chain:
            fail(f"{chain['name']} has no {keyword}")
    return chain


def read_scan_def(path):
    if not path.is_file():
        fail(f"no scan DEF at {path}")
    words = tokens_of(path)
    if "SCANCHAINS" not in words:
        fail(f"{path} has no SCANCHAINS section")
    index = words.index("SCANCHAINS")
    try:
        count = int(words[index + 1])
        index += 3
        chains = []
        while words[index] == "-":
            body, index = statement(words, index)
            chains.append(parse_chain(body))
        if words[index:index + 2] != ["END", "SCANCHAINS"]:
            raise ValueError
    except (IndexError, ValueError):
        fail(f"unreadable SCANCHAINS section in {path}")
    if len(chains) != count:
        fail(f"{path} announces {count} chains and defines {len(chains)}")
    return chains


# Verilog name of a flat instance of the layout, for a probe into the netlist.
def verilog_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return f"\\{plain} "


def pin_index(pin, port, pins):
    match = re.fullmatch(rf"{port}\[(\d+)\]", pin)
    if match is None or pin not in pins:
        return None
    return int(match.group(1))


# BENCH TABLES
def write_bench(arguments):
    definition = Path(arguments.definition)
    chains = read_scan_def(definition)
    _, components, pins = read_layout(Path(arguments.layout))
    if len(chains) != arguments.count:
        fail(f"{len(chains)} chains in {definition}, expected {arguments.count}")

    chain_lines, element_lines, probes = [], [], []
    starts, stops, seen = set(), set(), set()
    for number, chain in enumerate(chains):
        name = chain["name"]
        start = pin_index(chain["START"], "scan_in", pins)
        stop = pin_index(chain["STOP"], "scan_out", pins)
        if start is None or start in starts or start >= arguments.count:
            fail(f"{name} starts on {chain['START']}, not on a scan_in pin of its own")
        if stop is None or stop in stops or stop >= arguments.count:
            fail(f"{name} stops on {chain['STOP']}, not on a scan_out pin of its own")
        starts.add(start)
        stops.add(stop)

        # Each element's output holds the bit that the last flop up to it took, inverted once for every QN on the way.
        flops = latches = parity = 0
        for position, (element, pin_in, pin_out) in enumerate(chain["elements"]):
            master = components.get(element)
            if master is None:
                fail(f"{name} element {element} is not in the layout")
            if element in seen:
                fail(f"element {element} appears twice")
            seen.add(element)
            kind = cell_kind(master)
            if kind is None:
                fail(f"{name} element {element} is a {master}, neither a scan flop nor a latch")
            if pin_in != SCAN_PINS[kind][0] or pin_out is None:
                fail(f"{name} element {element} ({master}) enters on {pin_in} and leaves on {pin_out}")
            if kind == "flop":
                flops += 1
            elif flops == 0:
                fail(f"{name} begins with the latch {element}")
            else:
                latches += 1
            parity ^= pin_out in INVERTING_PINS
            element_lines.append(f"{number:02x}{parity:x}{position:08x}{flops - 1:08x}")
            probes.append(f"  assign value[{len(probes)}] = scan_tb.dut.{verilog_name(element)}.{pin_out};")
        if flops == 0:
            fail(f"{name} holds no scan flop")
        if "maxbits" in chain and flops > chain["maxbits"]:
            fail(f"{name} holds {flops} flops, above its MAXBITS {chain['maxbits']}")
        chain_lines.append(f"{start:02x}{stop:02x}{parity:x}{flops:08x}")
        print(f"{name}: {chain['START']} to {chain['STOP']}, {flops} flops, {latches} lockup latches, "
              f"{'inverting' if parity else 'not inverting'}")

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "chains.hex").write_text("\n".join(chain_lines) + "\n")
    (folder / "elements.hex").write_text("\n".join(element_lines) + "\n")
    (folder / "scan_probes.sv").write_text(
        f"// Written by scripts/scan_chains.py from {definition.name}.\n"
        "module scan_probes;\n"
        f"  wire value [{len(probes)}];\n\n" + "\n".join(probes) + "\n\nendmodule\n")


parser = argparse.ArgumentParser(description="Scan chain definition in DEF, and its tables for the scan shift bench")
parser.add_argument("--count", type=int, default=8, help="number of chains")
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("def", help="write the SCANCHAINS DEF from the flow's chain table")
writer.add_argument("chains", help="chain table written by the flow (tab separated)")
writer.add_argument("layout", help="DEF of the same layout")
writer.add_argument("output", help="scan DEF to write")
writer.set_defaults(run=write_def)
bench = commands.add_parser("bench", help="tables and netlist probes for the bench from a scan DEF")
bench.add_argument("definition", help="scan DEF")
bench.add_argument("layout", help="DEF of the same layout, for the cell of each element")
bench.add_argument("folder", help="folder for chains.hex, elements.hex and scan_probes.sv")
bench.set_defaults(run=write_bench)

arguments = parser.parse_args()
arguments.run(arguments)
