#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PLANNED_CELLS = 50000
LANE_CELLS = 3500                       # one scoring lane in the plan's estimate
LANE_RANGE = (6, 10)
SLVT_LIMIT = 0.32

# Fill, decap and tap cells are physical only (LEF classes CORE SPACER and CORE WELLTAP), and macros are not
# standard cells.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")


def fail(check, message):
    print(f"check {check}: FAIL ({message})")
    sys.exit(1)


def standard_cells(check, def_path):
    path = Path(def_path)
    if not path.is_file():
        fail(check, f"no layout at {path}")
    masters = []
    declared = None
    inside = False
    with path.open() as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                masters.append(fields[2])
    if declared is None:
        fail(check, f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        fail(check, f"{path} declares {declared} components and lists {len(masters)}")
    cells = [master for master in masters if not PHYSICAL.match(master) and not MACRO.match(master)]
    if not cells:
        fail(check, f"{path} holds no standard cells")
    return cells


def check_vt(arguments):
    cells = standard_cells("vt", arguments.layout)
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells)
    detail = (f"{slvt:,} of {len(cells):,} standard cells in {Path(arguments.layout).name} SLVT, "
              f"{100 * share:.1f}% against a limit of {100 * SLVT_LIMIT:.0f}%")
    if share > SLVT_LIMIT:
        fail("vt", detail)
    print(f"check vt: pass ({detail})")


def check_count(arguments):
    cells = len(standard_cells("cells", arguments.layout))
    package = Path(arguments.package)
    if not package.is_file():
        fail("cells", f"no package at {package}")
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", package.read_text())
    if not match:
        fail("cells", f"{package} gives no LANES")
    lanes = int(match.group(1))

    deviation = cells - PLANNED_CELLS
    print(f"placed standard cells {cells:,} in {Path(arguments.layout).name} at {lanes} lanes, plan {PLANNED_CELLS:,}, "
          f"deviation {deviation:+,} ({100 * deviation / PLANNED_CELLS:+.1f}%)")

    # One lane more or fewer moves the count by about LANE_CELLS. The sizing stands if that step would not bring
    # the count closer to the plan, or if the lane count is already at the end of its range in that direction.
    step = -1 if deviation > 0 else 1
    closer = abs(deviation) > LANE_CELLS / 2
    movable = LANE_RANGE[0] <= lanes + step <= LANE_RANGE[1]
    if closer and movable:
        fail("cells", f"{lanes + step} lanes would give about {cells + step * LANE_CELLS:,} cells, nearer the plan")
    reason = "at the end of the lane range" if closer else f"within {LANE_CELLS // 2:,} of the plan"
    print(f"check cells: pass ({cells:,} cells at {lanes} lanes, {reason})")


parser = argparse.ArgumentParser(description="Standard-cell counts of a layout")
commands = parser.add_subparsers(dest="command", required=True)
vt = commands.add_parser("vt", help="SLVT share of the standard cells")
vt.add_argument("layout", help="DEF")
vt.set_defaults(run=check_vt)
count = commands.add_parser("count", help="placed standard cells against the plan")
count.add_argument("layout", help="DEF")
count.add_argument("package", help="package that sets LANES")
count.set_defaults(run=check_count)
arguments = parser.parse_args()
arguments.run(arguments)
