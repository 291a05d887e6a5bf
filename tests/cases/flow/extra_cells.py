import re
import sys

source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])

with open(source) as handle:
    text = handle.read()

start = re.search(r"^module ransac\b", text, re.M)
end = text.index("\nendmodule", start.end())
cells = "".join(
    f"  wire extra_net_{index};\n"
    f"  BUFx2_ASAP7_75t_L extra_cell_{index} (.A(rst_n), .Y(extra_net_{index}));\n"
    for index in range(count)
)
with open(target, "w") as handle:
    handle.write(text[:end + 1] + cells + text[end + 1:])
