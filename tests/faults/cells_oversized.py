# This is a deliberate test bug: 20,000 extra inverters at 8 lanes, so one lane fewer would be nearer the plan.
import re
import sys

source, target, package = sys.argv[1], sys.argv[2], sys.argv[3]
extra = 20000
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            writer.write(f"COMPONENTS {int(match.group(1)) + extra} ;\n")
            for index in range(extra):
                writer.write(f"    - extra_{index} INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n")
            continue
        writer.write(line)
with open(package, "w") as writer:
    writer.write("package ransac_pkg;\n  localparam int LANES = 8;\nendpackage\n")
