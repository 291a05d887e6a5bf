# This is a deliberate test bug: four logic cells in ten are turned into their SLVT twins, above the 32% limit.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
count = 0
inside = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and re.match(r"^\s*- \S+ (?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t_L ", line):
            if count % 10 < 4:
                line = line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1)
            count += 1
        writer.write(line)
