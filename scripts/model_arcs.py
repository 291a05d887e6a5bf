"""Setup and hold arcs of a timing model, read out and written back.

index RAW OUT       lists every setup and hold table of RAW's input pins with its axes and its first entry
apply RAW ARCS OUT  writes the tables that scripts/model_arcs.tcl computed from the layout into a copy of RAW, and
                    compares its control tables with RAW's own

A table's rows follow the clock pin's transition (index_1) and its columns the data pin's (index_2), as the
model's templates declare; a template that says otherwise stops the step.
"""
import re
import sys

CONTROL_TOLERANCE = 1.0   # ps between a control table of the layout and the model's own


def fail(message):
    sys.exit(f"check model-arcs: FAIL ({message})")


def numbers(text):
    return [float(value) for value in text.split(",")]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indices = dict(re.findall(r'index_(\d)\("([^"]*)"\);', body))
        found[match.group(1)] = (dict(variables), indices)
    return found


def pin_blocks(text):
    """(name, start, end) of each pin group, bus members included."""
    starts = [(match.group(1), match.start()) for match in re.finditer(r'\n\s*pin\("([^"]+)"\) \{', text)]
    for number, (name, start) in enumerate(starts):
        end = starts[number + 1][1] if number + 1 < len(starts) else len(text)
        yield name, start, end


def check_tables(text):
    """Each setup or hold table: (port, kind, clock, edge) -> (start, end of its values, axes)."""
    shapes = templates(text)
    tables = {}
    for port, start, end in pin_blocks(text):
        block = text[start:end]
        if "direction : input;" not in block:
            continue
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", block, re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind or not re.match(r"(setup|hold)_(rising|falling)$", kind.group(1)):
                continue
            clock = re.search(r'related_pin : "([^"]+)";', body).group(1)
            check = kind.group(1).split("_")[0]
            for table in re.finditer(r'(rise|fall)_constraint\((\w+)\) \{\s*values\(', body):
                variables, indices = shapes.get(table.group(2), (None, None))
                if variables is None:
                    fail(f"{port}: no template {table.group(2)}")
                if variables != {"1": "related_pin_transition", "2": "constrained_pin_transition"}:
                    fail(f"{port}: template {table.group(2)} has the axes {variables}")
                first = start + timing.start(1) + table.end()
                last = text.index(");", first)
                key = (port, check, clock, table.group(1))
                if key in tables:
                    fail(f"two tables for {' '.join(key)}")
                tables[key] = (first, last, numbers(indices["1"]), numbers(indices["2"]))
    if not tables:
        fail("the model has no setup or hold table")
    return tables


def values_of(text, first, last):
    return [numbers(row) for row in re.findall(r'"([^"]*)"', text[first:last])]


def index(raw, out):
    with open(raw) as handle:
        text = handle.read()
    with open(out, "w") as handle:
        for (port, check, clock, edge), (first, last, rows, columns) in sorted(check_tables(text).items()):
            corner = values_of(text, first, last)[0][0]
            handle.write("\t".join(["arc", port, check, clock, edge, ",".join(f"{v:g}" for v in rows),
                                    ",".join(f"{v:g}" for v in columns), f"{corner:g}"]) + "\n")


def apply(raw, arcs, out):
    with open(raw) as handle:
        text = handle.read()
    tables = check_tables(text)
    computed, controls, flagged = {}, {}, []
    with open(arcs) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("table", "control") and len(fields) == 7:
                key = tuple(fields[1:5])
                if key not in tables:
                    fail(f"the model has no table for {' '.join(key)}")
                rows, columns = tables[key][2], tables[key][3]
                grid = numbers(fields[6])
                if int(fields[5]) != len(rows) or len(grid) != len(rows) * len(columns):
                    fail(f"{' '.join(key)}: {len(grid)} values for a {len(rows)} by {len(columns)} table")
                shaped = [grid[n * len(columns):(n + 1) * len(columns)] for n in range(len(rows))]
                (computed if fields[0] == "table" else controls)[key] = shaped
            elif fields[0] == "worst" and len(fields) == 8:
                if fields[6] == "1":
                    flagged.append(tuple(fields[1:5]))
            else:
                fail(f"unread line in {arcs}: {line.rstrip()}")
    if set(flagged) != set(computed):
        fail(f"flagged arcs {sorted(flagged)} differ from the computed tables {sorted(computed)}")
    if not controls:
        fail(f"{arcs} holds no control table")

    largest = 0.0
    for key, grid in sorted(controls.items()):
        own = values_of(text, tables[key][0], tables[key][1])
        apart = max(abs(a - b) for row_a, row_b in zip(grid, own) for a, b in zip(row_a, row_b))
        print(f"model arcs: control {' '.join(key)}: layout and model tables {apart:.2f} ps apart at most")
        if apart > CONTROL_TOLERANCE:
            fail(f"control {' '.join(key)} is {apart:.2f} ps from the model's own table")
        largest = max(largest, apart)

    # Later tables first, so that earlier offsets stay valid.
    for key in sorted(computed, key=lambda key: tables[key][0], reverse=True):
        first, last = tables[key][0], tables[key][1]
        own = values_of(text, first, last)
        grid = computed[key]
        print(f"model arcs: {' '.join(key)}: {own[0][0]:.2f} ps in the model, {grid[0][0]:.2f} ps from the layout "
              "at the first entry")
        rows = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in grid)
        text = text[:first] + rows + text[last:]
    print(f"model arcs: {len(computed)} tables written from the layout")
    print(f"check model-arcs: pass ({len(controls)} control tables within {largest:.2f} ps of the model's own)")
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "index":
        index(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "apply":
        apply(*sys.argv[2:])
    else:
        fail("usage: model_arcs.py index RAW OUT | apply RAW ARCS OUT")
