import re
import sys

source, broken, port = sys.argv[1:4]

with open(source) as handle:
    text = handle.read()

# The buffer that drives the port becomes an inverter with the same pins.
pattern = re.compile(r"BUF(x\w+?)_ASAP7_75t_(S?L) (\S+) \(\.A\((\S+)\),\s*\.Y\(" + re.escape(port) + r"\)\);")
text, count = pattern.subn(lambda match: f"INVx2_ASAP7_75t_{match.group(2)} {match.group(3)} (.A({match.group(4)}),\n    .Y({port}));", text, count=1)
if count != 1:
    sys.exit(f"no buffer drives {port}")

with open(broken, "w") as handle:
    handle.write(text)
