#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LIMIT = 6                               # cycles, counting the lane result register

if len(sys.argv) != 2:
    sys.exit("usage: check_abort.py LOG")
log = Path(sys.argv[1])
if not log.is_file():
    print(f"check abort: FAIL (no bench log at {log})")
    sys.exit(1)
text = log.read_text(errors="replace")

figure = re.search(r"^FIGURE abort_latency_cycles (\d+)$", text, re.MULTILINE)
counts = re.search(r"^abort latency: (\d+) lane aborts measured, (\d+) with no outlier limit reached$", text,
                   re.MULTILINE)
status = re.search(r"^simulation exit status (\d+)$", text, re.MULTILINE)
passed = re.search(r"^BENCH PASS$", text, re.MULTILINE) and status and status.group(1) == "0"

faults = []
if not figure or not counts:
    faults.append("the bench reported no abort latency")
else:
    worst = int(figure.group(1))
    measured = int(counts.group(1))
    unexplained = int(counts.group(2))
    print(f"abort latency: worst {worst} cycles over {measured} lane aborts, limit {LIMIT}")
    if measured == 0:
        faults.append("no abort was measured")
    if unexplained:
        faults.append(f"{unexplained} lane aborts came with no outlier limit reached")
    if worst > LIMIT:
        faults.append(f"worst latency {worst} cycles, limit {LIMIT}")
if not passed:
    faults.append("the scorer bench did not pass")

if faults:
    print(f"check abort: FAIL ({'; '.join(faults)})")
    sys.exit(1)
print(f"check abort: pass (worst {worst} cycles, limit {LIMIT})")
