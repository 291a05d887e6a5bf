import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
for name in design["files"]:
    print(name)
