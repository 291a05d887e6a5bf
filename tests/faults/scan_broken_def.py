# This is a deliberate test bug: the scan DEF swaps two elements of chain 2 (swap), leaves out one element of
# chain 5 (missing) or swaps the stop pins of chains 3 and 4 (stop).
import re
import sys

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as reader:
    lines = reader.readlines()

# CHAIN OF EACH LINE
chain = None
elements = {}
stops = {}
for number, line in enumerate(lines):
    start = re.match(r"^\s*- chain_(\d+)\s*$", line)
    if start:
        chain = int(start.group(1))
    elif re.match(r"^\s*\S+ \( IN \S+ \) \( OUT \S+ \)\s*$", line) and chain is not None:
        elements.setdefault(chain, []).append(number)
    elif re.match(r"^\s*\+ STOP PIN \S+ ;\s*$", line):
        stops[chain] = number

if fault == "swap":
    first, second = elements[2][len(elements[2]) // 2:len(elements[2]) // 2 + 2]
    lines[first], lines[second] = lines[second], lines[first]
elif fault == "missing":
    del lines[elements[5][len(elements[5]) // 3]]
elif fault == "stop":
    lines[stops[3]], lines[stops[4]] = lines[stops[4]], lines[stops[3]]
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as writer:
    writer.writelines(lines)
