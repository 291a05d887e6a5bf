# This is a deliberate test bug: one pin of one timing model loses every arc, as if its mode held it constant.
import os
import re
import sys

source_dir, target_dir, library, pin = sys.argv[1:5]
for name in os.listdir(source_dir):
    if re.fullmatch(r"ransac(\.v|\.lef|_\w+_\w+\.lib)", name) and name != library:
        os.symlink(os.path.abspath(os.path.join(source_dir, name)), os.path.join(target_dir, name))

with open(os.path.join(source_dir, library)) as reader:
    lines = reader.readlines()

kept = []
inside_pin = False
skipping = 0
dropped = 0
for line in lines:
    if re.match(r'\s*pin\("([^"]+)"\)', line):
        inside_pin = re.match(r'\s*pin\("([^"]+)"\)', line).group(1) == pin
    if inside_pin and not skipping and re.match(r"\s*timing\(\)\s*\{", line):
        skipping = 1
        dropped += 1
        continue
    if skipping:
        skipping += line.count("{") - line.count("}")
        continue
    kept.append(line)

if not dropped:
    sys.exit(f"{library} has no arc on {pin}")
with open(os.path.join(target_dir, library), "w") as writer:
    writer.writelines(kept)
