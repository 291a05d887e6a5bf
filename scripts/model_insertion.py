import re
import sys

# The timing model's clock tree paths give the mean insertion over all registers, while the port budgets count
# from the registers at the ports. Each clock's min and max clock tree path tables are moved by the difference
# between the mean early and late arrival at those registers in flat timing and the insertion that the unchanged
# model gives in a top, both measured from the same clock source with the same driver.
raw_model, model_figures, flat_figures, target = sys.argv[1:5]


def fail(message):
    sys.exit(f"model insertion: {message}")


def rows(path, kind):
    found = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == kind:
                found.append(fields[1:])
    return found


arrivals = {}
for clock, pin, early, late in rows(flat_figures, "register"):
    arrivals.setdefault(clock, []).append((float(early), float(late)))
insertion = {clock: (float(early), float(late)) for clock, early, late in rows(model_figures, "insertion")}
if not arrivals:
    fail(f"{flat_figures} names no port register")

shifts = {}
for clock, pairs in arrivals.items():
    if clock not in insertion:
        fail(f"{model_figures} gives {clock} no insertion delay")
    early = sum(pair[0] for pair in pairs) / len(pairs)
    late = sum(pair[1] for pair in pairs) / len(pairs)
    shifts[clock] = (early - insertion[clock][0], late - insertion[clock][1])

with open(raw_model) as handle:
    text = handle.read()


def move(block, kind, shift):
    pattern = re.compile(r"(timing_type : %s;.*?)(?=\n      timing\(\)|\n    \})" % kind, re.S)
    match = pattern.search(block)
    if not match:
        fail(f"the clock pin has no {kind} table")
    group = re.sub(r'values\("([^"]*)"\)',
                   lambda values: 'values("%s")' % ",".join(
                       f"{float(value) + shift:.2f}" for value in values.group(1).split(",")),
                   match.group(1))
    return block[:match.start(1)] + group + block[match.end(1):]


for clock, (early, late) in shifts.items():
    start = text.find(f'pin("{clock}") {{')
    if start < 0:
        fail(f"the model has no pin {clock}")
    end = text.find('\n    pin(', start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    block = move(block, "min_clock_tree_path", early)
    block = move(block, "max_clock_tree_path", late)
    note = (f'pin("{clock}") {{\n      /* clock tree paths moved by {early:+.2f} / {late:+.2f} ps to the mean arrival at '
            f'the port registers, by scripts/model_insertion.py */')
    block = note + block[len(f'pin("{clock}") {{'):]
    text = text[:start] + block + text[end:]
    print(f"model insertion: {clock} moved by {early:+.2f} ps early, {late:+.2f} ps late "
          f"({len(arrivals[clock])} port registers)")

# The layout tool's stamp on the first line gives way to the scripts that wrote the model.
first, rest = text.split("\n", 1)
if "generated-by:" not in first:
    fail(f"{raw_model} has no generator line first")
text = "/* Timing model written by flow/views.tcl, scripts/model_arcs.tcl and scripts/model_insertion.py */\n" + rest

with open(target, "w") as handle:
    handle.write(text)
