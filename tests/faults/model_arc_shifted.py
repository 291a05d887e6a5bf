# This is a deliberate test bug: one arc of a timing model is moved by a few picoseconds, every entry of its tables.
import re
import sys

source, target, pin, timing_type, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
with open(source) as reader:
    lines = reader.readlines()


def shifted(match):
    numbers = [float(value) + shift for value in match.group(1).split(",")]
    return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'


inside_pin = False
group = []
depth = 0
changed = 0
result = []
for line in lines:
    named = re.match(r'\s*pin\("([^"]+)"\)', line)
    if named:
        inside_pin = named.group(1) == pin
    if inside_pin and not depth and re.match(r"\s*timing\(\)\s*\{", line):
        depth = 1
        group = [line]
        continue
    if depth:
        depth += line.count("{") - line.count("}")
        group.append(line)
        if not depth:
            if any(re.search(rf"timing_type : {timing_type};", entry) for entry in group):
                group = [re.sub(r'"([-0-9.,]+)"', shifted, entry) if "values" in entry or entry.startswith(' "')
                         else entry for entry in group]
                changed += 1
            result.extend(group)
        continue
    result.append(line)

if changed != 1:
    sys.exit(f"{pin} has {changed} {timing_type} arcs, not one")
with open(target, "w") as writer:
    writer.writelines(result)
