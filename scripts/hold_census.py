import re
import sys
from collections import defaultdict

folder, margin = sys.argv[1], float(sys.argv[2])
pattern = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def slacks(name):
    found = {}
    with open(f"{folder}/{name}") as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                pin = match.group(1).replace("\\", "")
                found[pin] = min(float(match.group(5)), found.get(pin, 1e9))
    if not found:
        sys.exit(f"hold census: no endpoint read from {folder}/{name}")
    return found


without = {corner: slacks(f"without_buffers.{corner}") for corner in ("ff", "ss")}

# Each buffer takes the worst state of the endpoints it serves.
order = ["fails at FF", "fails at SS only", "padded to the margin", "passes without it"]
table = defaultdict(lambda: defaultdict(int))
area = defaultdict(float)
with open(f"{folder}/buffers.tsv") as handle:
    next(handle)
    for line in handle:
        name, cell, cell_area, category, endpoints = line.rstrip("\n").split("\t")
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
        state = order[min(states)] if states else "no endpoint"
        table[category][state] += 1
        area[category] += float(cell_area)

columns = order + ["no endpoint"]
print("category".ljust(22) + "".join(column.rjust(22) for column in columns) + "total".rjust(8) + "area um2".rjust(10))
totals = defaultdict(int)
for category in sorted(table, key=lambda key: -sum(table[key].values())):
    row = table[category]
    for column in columns:
        totals[column] += row[column]
    print(category.ljust(22) + "".join(str(row[column]).rjust(22) for column in columns)
          + str(sum(row.values())).rjust(8) + f"{area[category]:10.2f}")
print("all".ljust(22) + "".join(str(totals[column]).rjust(22) for column in columns)
      + str(sum(totals.values())).rjust(8) + f"{sum(area.values()):10.2f}")
