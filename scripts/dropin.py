#!/usr/bin/env python3
"""The drop-in record of the macro and its check.

record: writes the pin map of record (outline, signal pins, supply pins) from an abstract, and the clock insertion of
record (earliest and latest at each model, mean arrival at each corner) from the timing models and hand-off SDCs.
check: holds a grade's built abstract to the pin map exactly, and its insertion to the record within a tolerance.
table: writes a grade's insertion beside the record's into a generated block of an RST document.
"""
import argparse
import re
import sys
from pathlib import Path

from doc_block import BlockError, paragraph, replace_block, simple_table

CLOCKS = ("clk", "ring_clk")
SLEW = 20.0  # ps of transition at the clock pin, as the integration notes give the insertion


class RecordError(Exception):
    pass


# ABSTRACT
def read_abstract(path):
    """Outline, and each pin's direction, use and shapes as (layer, x1, y1, x2, y2) in um."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        raise RecordError(f"{path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise RecordError(f"{path}: pin {name} has a rectangle without a layer: {line.strip()}")
                shapes.append((layer, *(round(float(word), 3) for word in words[1:5])))
            elif words[:1] and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                raise RecordError(f"{path}: pin {name} has an unread line: {line.strip()}")
        if not direction or not use or not shapes:
            raise RecordError(f"{path}: pin {name} has no direction, use or shape")
        pins[name] = (direction.group(1), use.group(1), sorted(shapes))
    if not pins:
        raise RecordError(f"{path} has no pins")
    return (round(float(size.group(1)), 3), round(float(size.group(2)), 3)), pins


def read_pin_map(path):
    size = None
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "size" and len(fields) == 3:
            size = (round(float(fields[1]), 3), round(float(fields[2]), 3))
        elif fields[0] == "pin" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            entry = pins.setdefault(name, (direction, use, []))
            if entry[:2] != (direction, use):
                raise RecordError(f"{path} line {number}: pin {name} changes direction or use")
            entry[2].append((layer, *(round(float(field), 3) for field in fields[5:9])))
        else:
            raise RecordError(f"{path} line {number} is not understood: {line}")
    if size is None or not pins:
        raise RecordError(f"{path} gives no size or no pins")
    return size, {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}


# TIMING MODELS AND HAND-OFF SDCS
def model_insertion(path):
    """Earliest and latest rising insertion of each clock at a SLEW transition, from the clock tree path arcs."""
    library = Path(path).read_text()
    found = {}
    for clock in CLOCKS:
        pin = re.search(rf"pin\(\"{clock}\"\) \{{(.*?)\n    \}}\n", library, re.DOTALL)
        if not pin:
            raise RecordError(f"{path} has no pin {clock}")
        values = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(rf"timing_type : {kind};\s*cell_rise\((\w+)\) \{{\s*values\(\"([^\"]*)\"\)", pin.group(1))
            if not arc:
                raise RecordError(f"{path} has no {kind} rise on {clock}")
            values.append(lookup(library, arc.group(1), arc.group(2), path))
        found[clock] = values
    return found


def lookup(library, template, values, path):
    table = re.search(rf"lu_table_template\({template}\) \{{[^}}]*index_1\(\"([^\"]*)\"\)", library)
    if not table:
        raise RecordError(f"{path} has no template {template}")
    index = [float(value) for value in table.group(1).split(",")]
    values = [float(value) for value in values.split(",")]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= SLEW <= high:
            return first + (second - first) * (SLEW - low) / (high - low)
    raise RecordError(f"{path}: a {SLEW:g} ps transition is outside the table of {template}")


def sdc_means(path):
    """Mean clock arrival at the registers at each corner, from the hand-off SDC's header."""
    means = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"# (\w+): mean arrival (.*), reference pin", line)
        if match:
            for value, corner in re.findall(r"(-?[\d.]+) ps at (\w+)", match.group(2)):
                means[(match.group(1), corner)] = float(value)
    for clock in CLOCKS:
        if not any(key[0] == clock for key in means):
            raise RecordError(f"{path} gives no mean arrival of {clock}")
    return means


def insertion_figures(models, sdcs):
    """(kind, label, clock) -> ps, for kind earliest and latest at each model, mean at each mode and corner."""
    figures = {}
    for label, path in models:
        for clock, (earliest, latest) in model_insertion(path).items():
            figures[("earliest", label, clock)] = earliest
            figures[("latest", label, clock)] = latest
    for mode, path in sdcs:
        for (clock, corner), value in sdc_means(path).items():
            figures[("mean", f"{mode} {corner}", clock)] = value
    return figures


def read_insertion(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("earliest", "latest", "mean"):
            raise RecordError(f"{path} line {number} is not understood: {line}")
        figures[tuple(fields[:3])] = float(fields[3])
    if not figures:
        raise RecordError(f"{path} holds no figures")
    return figures


def labelled(items, what):
    pairs = []
    for item in items:
        label, _, path = item.partition("=")
        if not path:
            raise RecordError(f"{what} {item} is not LABEL=FILE")
        pairs.append((label, path))
    return pairs


# RECORD
def record(arguments):
    size, pins = read_abstract(arguments.lef)
    source = arguments.source
    lines = [
        "# Pin map of record of ransac, which the chip's floorplan holds: the outline, and every pin's shapes in um from",
        "# the macro's origin. Both speed grades place their ports from it, and the drop-in check holds each built",
        f"# abstract to it. Generated once by scripts/dropin.py record from {source}.",
        "# A change here moves the chip's floorplan.",
        f"size\t{size[0]:g}\t{size[1]:g}",
    ]
    for name in sorted(pins, key=lambda name: (pins[name][1] != "SIGNAL", name)):
        direction, use, shapes = pins[name]
        for layer, *box in shapes:
            lines.append("\t".join(["pin", name, direction, use, layer] + [f"{value:g}" for value in box]))
    Path(arguments.pins).write_text("\n".join(lines) + "\n")

    figures = insertion_figures(labelled(arguments.model, "model"), labelled(arguments.sdc, "SDC"))
    lines = [
        "# Clock insertion of record of ransac, to which the chip balances its clock tree: the earliest and latest",
        f"# rising insertion at a {SLEW:g} ps transition in each timing model, and the mean arrival at the registers at",
        "# each corner that each hand-off SDC gives, in ps. Generated once by scripts/dropin.py record from",
        f"# {source}.",
    ]
    for key in sorted(figures):
        lines.append("\t".join(key) + f"\t{figures[key]:.2f}")
    Path(arguments.insertion).write_text("\n".join(lines) + "\n")
    print(f"drop-in record: {len(pins)} pins, {len(figures)} insertion figures")


# CHECK
def check(arguments):
    failures = []
    size, pins = read_pin_map(arguments.pins)
    built_size, built = read_abstract(arguments.lef)
    if built_size != size:
        failures.append(f"size {built_size[0]:g} x {built_size[1]:g} um, not {size[0]:g} x {size[1]:g}")
    for name in sorted(set(pins) | set(built)):
        if name not in built:
            failures.append(f"pin {name} of the map is missing")
        elif name not in pins:
            failures.append(f"pin {name} is not in the map")
        elif built[name] != pins[name]:
            failures.append(f"pin {name} is {describe(built[name])}, the map has {describe(pins[name])}")
    signal = sum(1 for entry in pins.values() if entry[1] == "SIGNAL")
    supply = sum(1 for entry in pins.values() if entry[1] in ("POWER", "GROUND"))

    reference = read_insertion(arguments.insertion)
    figures = insertion_figures(labelled(arguments.model, "model"), labelled(arguments.sdc, "SDC"))
    worst = 0.0
    for key, value in sorted(reference.items()):
        if key not in figures:
            failures.append(f"no {key[0]} insertion of {key[2]} at {key[1]}")
            continue
        shift = figures[key] - value
        worst = max(worst, abs(shift))
        if abs(shift) > arguments.tolerance:
            failures.append(f"{key[0]} insertion of {key[2]} at {key[1]} is {figures[key]:.1f} ps, "
                            f"{shift:+.1f} ps from the record's {value:.1f} ps")
    for line in failures:
        print(f"drop-in: {line}")
    if failures:
        print(f"check dropin: FAIL ({len(failures)} differences from the record)")
        return 1
    print(f"check dropin: pass ({arguments.lef}: size, {signal} signal pins and {supply} supply pins as the map; "
          f"{len(reference)} insertion figures within {worst:.1f} ps of the record, allowed {arguments.tolerance:g})")
    return 0


# TABLE
def table(arguments):
    """The grade's insertion beside the record's, as a generated block of an RST document."""
    reference = read_insertion(arguments.insertion)
    figures = insertion_figures(labelled(arguments.model, "model"), labelled(arguments.sdc, "SDC"))
    rows = []
    for key in sorted(reference, key=lambda key: (key[2], key[1], ("earliest", "mean", "latest").index(key[0]))):
        kind, label, clock = key
        if key not in figures:
            raise RecordError(f"no {kind} insertion of {clock} at {label}")
        mode, corner = label.split()
        rows.append([f"``{clock}``", mode, corner.upper(), kind, f"{reference[key]:.1f}", f"{figures[key]:.1f}",
                     f"{figures[key] - reference[key]:+.1f}"])
    lines = paragraph(f"Rising edge at the block's clock sinks, in ps: the earliest and latest from each timing model "
                      f"at a {SLEW:g} ps transition at the clock pin, and the mean at the registers from each hand-off "
                      f"SDC. Generated by ``scripts/dropin.py table`` from the record and the views of "
                      f"{arguments.run}.") + [""]
    lines += simple_table(["Clock", "Mode", "Corner", "Insertion", "Record", arguments.label, "Difference"], rows)
    replace_block(arguments.document, arguments.block, lines)
    print(f"drop-in table: {len(rows)} rows into {arguments.document}")
    return 0


def describe(entry):
    direction, use, shapes = entry
    return f"{direction} {use} " + " ".join(f"{layer}({x1:g},{y1:g},{x2:g},{y2:g})" for layer, x1, y1, x2, y2 in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("record", "check", "table"):
        command = commands.add_parser(name)
        command.add_argument("--lef", required=True, help="abstract: the record's source, or the grade's built one")
        command.add_argument("--model", action="append", default=[], help="timing model as LABEL=FILE, "
                             "such as 'func ss=ransac_func_ss.lib'")
        command.add_argument("--sdc", action="append", default=[], help="hand-off SDC as MODE=FILE")
        command.add_argument("--pins", required=True, help="pin map of record")
        command.add_argument("--insertion", required=True, help="clock insertion of record")
    commands.choices["record"].add_argument("--source", required=True, help="what the record is taken from")
    commands.choices["check"].add_argument("--tolerance", type=float, default=5.0, help="ps of insertion allowed")
    commands.choices["table"].add_argument("--run", required=True, help="name of the run that made the views")
    commands.choices["table"].add_argument("--label", required=True, help="heading of the views' column")
    commands.choices["table"].add_argument("--document", default="doc/integration.rst")
    commands.choices["table"].add_argument("--block", default="grade insertion", help="name of the generated block")
    arguments = parser.parse_args()
    try:
        if arguments.command == "record":
            record(arguments)
            return 0
        if arguments.command == "table":
            return table(arguments)
        return check(arguments)
    except (RecordError, BlockError, OSError, ValueError) as error:
        if arguments.command == "check":
            print(f"drop-in: {error}")
            print("check dropin: FAIL (a record or a view could not be read)")
        else:
            print(f"drop-in {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
