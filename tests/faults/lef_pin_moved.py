# This is a deliberate test bug: one pin of an abstract is moved along its edge, every rectangle of it.
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
if not block:
    sys.exit(f"{source} has no pin {pin}")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    if x1 == 0 or x2 == float(re.search(r"SIZE (\S+) BY", text).group(1)):
        y1, y2 = y1 + shift, y2 + shift
    else:
        x1, x2 = x1 + shift, x2 + shift
    return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"


changed = re.sub(r"RECT\s+([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)\s*;", moved, block.group(0))
open(target, "w").write(text[:block.start()] + changed + text[block.end():])
