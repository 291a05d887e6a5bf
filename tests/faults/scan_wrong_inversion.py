# This is a deliberate test bug: the chain definition records one inversion too many on chain 3.
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[0] == "3" and fields[3] == "port":
            fields[5] = str(int(fields[5]) + 1)
            line = "\t".join(fields) + "\n"
        writer.write(line)
