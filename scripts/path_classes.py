#!/usr/bin/env python3
"""Worst setup paths of one stage by class, from a report of every endpoint's worst path (scripts/path_classes.tcl):
for each class its worst slack, its endpoints within 0 and 20 ps, and the worst path's data stages, fanout and
clock arrivals at launch and capture."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from path_summary import paths  # noqa: E402

# The first class whose pattern matches the path's start or end, as "start", "end" or "either", takes it.
CLASSES = [
    ("clock gate enables", "end", r"(^|\.)clockgate\S*$"),
    ("north edge, dsp", "either", r"^dsp_"),
    ("other ports", "either", r"^(corr_|pose_|ring_in_|ring_out_|scan_|rst_n|ring_rst_n)"),
    ("SRAM reads", "start", r"\.u_macro$|u_queue_ram"),
    ("abort into the lanes", "start", r"abort|flush"),
    ("candidate broadcast", "start", r"broadcast_|repeat_(matrix|tag)"),
    ("running outlier count", "end", r"u_ctrl\.outliers"),
    ("lane MACs", "end", r"u_lane\[\d+\]\.u_mac"),
    ("other lane logic", "end", r"u_scorer\."),
    ("solver", "either", r"^u_solver\."),
    ("other", "either", r""),
]


def classify(path):
    start = path["start"].split(" (")[0]
    for name, side, pattern in CLASSES:
        names = {"start": [start], "end": [path["end"]], "either": [start, path["end"]]}[side]
        if any(re.search(pattern, value) for value in names):
            return name
    raise AssertionError


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_classes.py REPORT LABEL")
    text = Path(sys.argv[1]).read_text()
    found = list(paths(text))
    if not found:
        sys.exit(f"path classes: no path of clk in {sys.argv[1]}")
    classes = {}
    for path in found:
        classes.setdefault(classify(path), []).append(path)
    print(f"# {sys.argv[2]}: worst setup path at SS by class, endpoints within 400 ps, times in ps")
    print("class\tworst\tunder_0\tunder_20\tstages\tfanout\tlaunch\tcapture\tstart\tend")
    for name, _, _ in CLASSES:
        group = classes.get(name)
        if not group:
            print(f"{name}\t>400\t0\t0\t-\t-\t-\t-\t-\t-")
            continue
        worst = min(group, key=lambda path: path["slack"])
        under = [sum(1 for path in group if path["slack"] < bound) for bound in (0, 20)]
        print("\t".join([name, f"{worst['slack']:.1f}", str(under[0]), str(under[1]), str(worst["stages"]),
                         str(worst["fanout"]), fmt(worst["launch"]), fmt(worst["capture"]), worst["start"].split(" (")[0],
                         worst["end"]]))


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


if __name__ == "__main__":
    main()
