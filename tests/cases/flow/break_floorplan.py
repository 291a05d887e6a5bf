import re
import sys

source_def, source_chains, broken_def, broken_chains, variant = sys.argv[1:6]

with open(source_def) as handle:
    lines = handle.readlines()

section = None
for number, line in enumerate(lines):
    if re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", line):
        section = line.split()[0]
    if variant == "count":
        lines[number] = re.sub(r"u_bank(\w*)(\\?\[7\\?\])", r"u_spare\1\2", line)
        continue
    if section == "COMPONENTS":
        if re.search(r"u_bank\S*\\?\[0\\?\]\S* fakeram", line):
            line = re.sub(r"\) (FN|MY) ;", ") N ;", line)
        match = re.search(r"u_bank\S*\\?\[1\\?\]\S* fakeram\S* \+ FIXED \( (\d+) (\d+) \)", line)
        if match:
            line = line.replace(f"( {match.group(1)} {match.group(2)} )",
                                f"( {match.group(1)} {int(match.group(2)) + 4000} )")
        line = re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", line)
    if section == "PINS" and line.strip().startswith("- corr_valid "):
        for later in range(number, number + 8):
            if "PLACED" in lines[later] or "FIXED" in lines[later]:
                lines[later] = re.sub(r"\( -?\d+ -?\d+ \) \w+ ;", "( 96000 0 ) N ;", lines[later])
                break
    lines[number] = line

with open(broken_def, "w") as handle:
    handle.writelines(lines)

with open(source_chains) as handle:
    rows = handle.readlines()
if variant == "layout":
    chain_rows = [index for index, row in enumerate(rows) if row.startswith("3\t")]
    first, second = chain_rows[10], chain_rows[20]
    rows[first], rows[second] = rows[second], rows[first]
with open(broken_chains, "w") as handle:
    handle.writelines(rows)
