# This is a deliberate test bug: the port delays lose their reference pins, as if resolved before the clock tree.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as reader:
    text = reader.read()
text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
if not count:
    sys.exit(f"{source} has no reference pin")
with open(target, "w") as writer:
    writer.write(text)
