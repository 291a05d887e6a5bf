import json
import re
import sys
from collections import defaultdict

folder, margin = sys.argv[1], float(sys.argv[2])
endpoint_line = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
other_line = re.compile(r"^(min_delay/hold group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$")
# At 1,111 ps against ring_clk's 10 ns the timer finds no common period of the two clocks and says so once in the
# report. Sign-off times no hold across them in func, where they are asynchronous.
period_warning = re.compile(r"^\[WARNING STA-1010\] clocks \S+ and \S+ have no common period in reach\.$")


warnings = set()


def fail(message):
    sys.exit(f"hold census: FAIL ({message})")


def slacks(name):
    found = {}
    try:
        handle = open(f"{folder}/{name}")
    except OSError as error:
        fail(f"cannot read {folder}/{name}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = endpoint_line.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
                found[pin] = min(float(match.group(5)), found.get(pin, 1e9))
            elif period_warning.match(line):
                warnings.add(line)
            elif not other_line.match(line):
                fail(f"line {number} of {name} is not understood: {line[:80]}")
    if not found:
        fail(f"no endpoint read from {folder}/{name}")
    return found


def power():
    try:
        with open(f"{folder}/power.json") as handle:
            rows = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}/power.json: {error}")
    return {row["name"]: row["total"] for row in rows}


without = {corner: slacks(f"without_buffers.{corner}") for corner in ("ff", "ss")}
slacks("with_buffers.ff")
slacks("with_buffers.ss")
buffer_power = power()

# BUFFERS BY STATE
# Each buffer takes the worst state of the endpoints it serves, timed without any hold buffer.
order = ["fails at FF", "fails at SS only", "passes under margin", "passes without it", "no endpoint"]
count = defaultdict(lambda: defaultdict(int))
area = defaultdict(lambda: defaultdict(float))
watts = defaultdict(lambda: defaultdict(float))
try:
    handle = open(f"{folder}/buffers.tsv")
except OSError as error:
    fail(f"cannot read {folder}/buffers.tsv: {error.strerror}")
with handle:
    if next(handle, "").split("\t")[0] != "buffer":
        fail("buffers.tsv has no header")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"line {number} of buffers.tsv has {len(fields)} fields")
        name, cell, cell_area, category, endpoints = fields
        if name not in buffer_power:
            fail(f"no power for {name}")
        states = []
        for pin in endpoints.replace("\\", "").split():
            ff = without["ff"].get(pin, 1e9)
            ss = without["ss"].get(pin, 1e9)
            if ff < 0:
                states.append(0)
            elif ss < 0:
                states.append(1)
            elif min(ff, ss) < margin:
                states.append(2)
            else:
                states.append(3)
        state = order[min(states)] if states else order[4]
        count[category][state] += 1
        area[category][state] += float(cell_area)
        watts[category][state] += buffer_power[name]
if len(buffer_power) != sum(sum(row.values()) for row in count.values()):
    fail(f"{len(buffer_power)} buffers priced, {sum(sum(row.values()) for row in count.values())} counted")

# TABLES
categories = sorted(count, key=lambda key: -sum(count[key].values()))
print(f"Hold buffers by endpoint served and by state without them (margin {margin:g} ps)")
print("category".ljust(22) + "".join(column.rjust(20) for column in order) + "total".rjust(8) + "area um2".rjust(10)
      + "power uW".rjust(10))
for category in categories + ["all"]:
    rows = categories if category == "all" else [category]
    cells = [sum(count[row][column] for row in rows) for column in order]
    total_area = sum(sum(area[row].values()) for row in rows)
    total_power = sum(sum(watts[row].values()) for row in rows)
    print(category.ljust(22) + "".join(str(cell).rjust(20) for cell in cells) + str(sum(cells)).rjust(8)
          + f"{total_area:10.2f}" + f"{total_power * 1e6:10.2f}")

print()
print("category".ljust(22) + "state".ljust(22) + "count".rjust(8) + "area um2".rjust(10) + "power uW".rjust(10))
for category in categories:
    for state in order:
        if count[category][state]:
            print(category.ljust(22) + state.ljust(22) + str(count[category][state]).rjust(8)
                  + f"{area[category][state]:10.2f}" + f"{watts[category][state] * 1e6:10.2f}")
for state in order:
    total = sum(count[category][state] for category in categories)
    if total:
        print("all".ljust(22) + state.ljust(22) + str(total).rjust(8)
              + f"{sum(area[category][state] for category in categories):10.2f}"
              + f"{sum(watts[category][state] for category in categories) * 1e6:10.2f}")
for line in sorted(warnings):
    print(f"note: the timing reports say: {line}")
