import re
import sys

# The layout tool stamps its own name and build on the first line of a view it writes. The hand-off view names the
# project script that made it instead, so that it reads the same whichever tool ran.
path, comment, header = sys.argv[1:4]
with open(path) as handle:
    lines = handle.read().split("\n")
stamp = re.compile(r"^\s*(#|/\*)\s*generated-by:.*$")
if not lines or not stamp.match(lines[0]):
    sys.exit(f"view header: {path} has no generator line first")
lines[0] = f"{comment} {header}" if comment == "#" else f"{comment} {header} */"
with open(path, "w") as handle:
    handle.write("\n".join(lines))
