#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LANES = 6
BANKS = 8
GROUP_SIZE = 3                          # lanes 0 to 2 take repeater 0, lanes 3 to 5 repeater 1
HIGH_FANOUT = 32                        # pins on a net, after hold buffers are joined through
LOAD_WEIGHT = 2.0                       # vote of a cell that a cell drives
DRIVER_WEIGHT = 1.0                     # vote of the cell that drives a cell
SIBLING_WEIGHT = 0.5                    # vote of another load on the same net
REFINE_ROUNDS = 10
SCAN_PINS = {"SI", "SE"}
BOX_SHARE = 0.90

# UNITS
# Key, title and source of every unit and class, in the order of the tables and the legend.
UNITS = [
    ("lane0", "lane 0", "u_scorer.u_lane[0]"),
    ("lane1", "lane 1", "u_scorer.u_lane[1]"),
    ("lane2", "lane 2", "u_scorer.u_lane[2]"),
    ("repeater0", "repeater 0", "u_scorer.repeat_*[0]"),
    ("lane3", "lane 3", "u_scorer.u_lane[3]"),
    ("lane4", "lane 4", "u_scorer.u_lane[4]"),
    ("lane5", "lane 5", "u_scorer.u_lane[5]"),
    ("repeater1", "repeater 1", "u_scorer.repeat_*[1]"),
    ("ctrl", "score_ctrl", "u_scorer.u_ctrl"),
    ("tree", "outlier tree", "u_scorer.u_tree"),
    ("terminator", "terminator", "u_terminator"),
    ("solver", "solver", "u_solver"),
    ("loader", "loader", "u_loader"),
    ("queue", "sample queue", "u_queue"),
    ("store", "store", "u_store"),
    ("banks_west", "west column mux", "u_banks, column 0"),
    ("banks_east", "east column mux", "u_banks, column 1"),
    ("banks_center", "bank center register", "u_banks.rd_data"),
    ("result", "result stream", "u_result"),
    ("ring", "ring node", "u_ring_node"),
    ("config", "configuration", "u_config"),
    ("frame", "frame control", "u_frame_ctrl"),
    ("reset", "reset synchronizers", "u_reset_sync, u_ring_reset_sync"),
]
CLASSES = [
    ("clock", "clock tree", "clkbuf*, top clock gates"),
    ("hold", "hold buffers", "hold*"),
    ("port", "port buffers", "input*, output*"),
    ("scan", "scan distribution", "buffers that drive only SE and SI pins"),
    ("other", "other", "scan outputs and lockups"),
    ("unlabelled", "unlabelled", ""),
]
TITLES = {key: title for key, title, _ in UNITS + CLASSES}
UNIT_KEYS = [key for key, _, _ in UNITS]
ORDER = {key: index for index, key in enumerate(UNIT_KEYS)}

# Rows that join units, for the tables only.
GROUPS = [
    ("west lanes", ["lane0", "lane1", "lane2", "repeater0"]),
    ("east lanes", ["lane3", "lane4", "lane5", "repeater1"]),
    ("score_ctrl and tree", ["ctrl", "tree"]),
    ("bank logic", ["banks_west", "banks_east", "banks_center"]),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"unit_cells: FAIL ({message})")
    sys.exit(1)


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF at {path}")
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if line.startswith("MACRO "):
                master = {"size": None, "block": False, "pins": {}}
                masters[fields[1]] = master
                pin = None
            elif master is None:
                continue
            elif fields[0] == "SIZE":
                master["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS" and fields[1] == "BLOCK":
                master["block"] = True
            elif fields[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                master["pins"][fields[1]] = pin
            elif pin is not None and fields[0] == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and fields[0] == "USE":
                pin["use"] = fields[1]
    if not masters:
        fail("the LEF files hold no macros")
    return masters


# DEF
def statements(handle, section, keep_text=False, inside=False):
    """Yield the statements of one DEF section as the tokens before the first '+', and the whole text if asked."""
    tokens = None
    text = []
    cut = False
    for line in handle:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            tokens = []
            text = []
            cut = False
        if tokens is None:
            continue
        if keep_text:
            text.append(stripped)
        if not cut:
            for token in stripped.split():
                if token in ("+", ";"):
                    cut = True
                    break
                tokens.append(token)
        if stripped.endswith(";"):
            yield tokens, " ".join(text)
            tokens = None
    fail(f"section {section} never ends")


def read_def(path, masters):
    path = Path(path)
    if not path.is_file():
        fail(f"no layout at {path}")
    dbu = None
    cells = {}
    nets = {}
    rows = []
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x, y, x + count * step, y))
            elif line.startswith("COMPONENTS "):
                break
        if dbu is None or not rows:
            fail(f"{path} gives no DEF units or no rows")
        for tokens, text in statements(handle, "COMPONENTS", keep_text=True, inside=True):
            name, master_name = tokens[1], tokens[2]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if master_name not in masters:
                fail(f"{path}: master {master_name} of {name} is in no LEF")
            if placed is None:
                fail(f"{path}: {name} is not placed")
            width, height = masters[master_name]["size"]
            if placed.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(placed.group(1)) / dbu
            y = int(placed.group(2)) / dbu
            cells[name] = {
                "master": master_name,
                "x": x + width / 2,
                "y": y + height / 2,
                "box": (x, y, x + width, y + height),
                "area": width * height,
            }
        for tokens, _ in statements(handle, "NETS"):
            pins = []
            for index in range(2, len(tokens) - 3, 4):
                if tokens[index] != "(" or tokens[index + 3] != ")":
                    fail(f"{path}: unreadable net {tokens[1]}")
                if tokens[index + 1] != "PIN":
                    pins.append((tokens[index + 1], tokens[index + 2]))
            nets[tokens[1]] = pins
    if not cells or not nets:
        fail(f"{path} has no components or no nets")
    row_height = min(masters[cell["master"]]["size"][1] for cell in cells.values())
    core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[2] for row in rows) / dbu, max(row[3] for row in rows) / dbu + row_height)
    return cells, nets, core


# NAMES
def plain(name):
    return name.replace("\\", "")


def unit_by_name(name):
    """Unit or class of a cell from its name alone, or None."""
    name = plain(name)
    if name.startswith("clkbuf"):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("input", "output")):
        return "port"
    if name.startswith(("scan_out_buffer", "scan_lockup")):
        return "other"
    if re.match(r"^(u_\w+_gate|g_\w+_gate\[\d+\]\.u_\w+_gate)\.u_icg$", name):
        return "clock"
    match = re.match(r"^u_scorer\.u_lane\[(\d+)\]\.", name)
    if match:
        return f"lane{match.group(1)}"
    match = re.match(r"^u_scorer\.repeat_\w+\[(\d+)\]", name)
    if match:
        return f"repeater{match.group(1)}"
    if name.startswith("u_banks."):
        match = re.match(r"^u_banks\.(\w+)\[(\d+)\]", name)
        if name.startswith("u_banks.rd_"):
            return "banks_center"
        if match and match.group(1) in ("bank_ce", "read_select", "read_select_out", "u_bank"):
            return "banks_west" if int(match.group(2)) < 4 else "banks_east"
        if match and match.group(1).startswith("column_"):
            return "banks_west" if match.group(2) == "0" else "banks_east"
        return "banks_center"
    prefixes = [
        ("u_scorer.u_ctrl.", "ctrl"), ("u_scorer.u_tree.", "tree"), ("u_terminator.", "terminator"),
        ("u_solver.", "solver"), ("u_loader.", "loader"), ("u_queue.", "queue"), ("u_store.", "store"),
        ("u_result.", "result"), ("u_ring_node.", "ring"), ("u_config.", "config"),
        ("u_frame_ctrl.", "frame"), ("u_reset_sync.", "reset"), ("u_ring_reset_sync.", "reset"),
    ]
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    if name.startswith("u_"):
        fail(f"named cell {name} belongs to no known unit")
    return None


# LABELLING
def label(cells, nets, masters, hidden=frozenset()):
    """Unit of every standard cell. Cells in hidden are labelled as if their names told nothing."""
    labels = {}
    how = {}
    for name, cell in cells.items():
        if PHYSICAL.match(cell["master"]) or name in hidden:
            continue
        unit = unit_by_name(name)
        if unit is not None:
            labels[name] = unit
            how[name] = "name"

    def pin_info(cell, pin):
        master = masters[cells[cell]["master"]]
        return master["pins"].get(pin, {"direction": "INPUT", "use": "SIGNAL"})

    # Clock nets carry a clock pin of a cell or the clock pin of a macro.
    clock_nets = set()
    for net, pins in nets.items():
        for cell, pin in pins:
            master = masters[cells[cell]["master"]]
            if pin_info(cell, pin)["use"] == "CLOCK" or (master["block"] and pin == "clk"):
                clock_nets.add(net)
                break

    # Hold buffers sit on data paths, so their input and output nets are joined into one for the vote.
    parent = {net: net for net in nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for cell, pin in pins:
            pins_of[cell].append((net, pin))
    for name, unit in labels.items():
        if unit == "hold":
            joined = [net for net, _ in pins_of[name]]
            for net in joined[1:]:
                parent[root(net)] = root(joined[0])

    # Votes run along signal nets, from the driver to its loads and back, and between loads of one net.
    ends = defaultdict(lambda: ([], []))
    for net, pins in nets.items():
        if net in clock_nets:
            continue
        for cell, pin in pins:
            if pin in SCAN_PINS or labels.get(cell) == "hold":
                continue
            ends[root(net)][0 if pin_info(cell, pin)["direction"] == "OUTPUT" else 1].append(cell)
    neighbours = defaultdict(list)
    for sources, loads in ends.values():
        if len(sources) + len(loads) > HIGH_FANOUT:
            continue
        for source in sources:
            neighbours[source].extend((load, LOAD_WEIGHT) for load in loads)
        for load in loads:
            neighbours[load].extend((source, DRIVER_WEIGHT) for source in sources)
            neighbours[load].extend((other, SIBLING_WEIGHT) for other in loads if other != load)

    def vote(name):
        votes = Counter()
        for other, weight in neighbours.get(name, []):
            if labels.get(other) in ORDER:
                votes[labels[other]] += weight
        if not votes:
            return None
        return max(votes, key=lambda unit: (votes[unit], -ORDER[unit]))

    # Inferred clock gates take the unit of the registers they clock, through any tree buffers.
    drivers = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            if pin_info(cell, pin)["direction"] == "OUTPUT":
                drivers.setdefault(cell, []).append(net)
    for name, cell in cells.items():
        if name in labels or not cell["master"].startswith("ICG"):
            continue
        votes = Counter()
        pending = list(drivers.get(name, []))
        seen = set(pending)
        while pending:
            for sink, pin in nets[pending.pop()]:
                if labels.get(sink) == "clock" and sink.startswith("clkbuf"):
                    for net in drivers.get(sink, []):
                        if net not in seen:
                            seen.add(net)
                            pending.append(net)
                elif labels.get(sink) in ORDER and pin_info(sink, pin)["use"] == "CLOCK":
                    votes[labels[sink]] += 1
        if votes:
            labels[name] = max(votes, key=lambda unit: (votes[unit], -ORDER[unit]))
            how[name] = "clock gate"

    # Breadth-first majority vote from the labelled cells along the signal nets. Each round decides from the
    # labels of the round before, so the result does not depend on the order of the cells.
    unlabelled = {name for name, cell in cells.items()
                  if name not in labels and not PHYSICAL.match(cell["master"])
                  and not masters[cell["master"]]["block"]}
    rounds = 0
    while unlabelled:
        decided = {name: vote(name) for name in unlabelled}
        decided = {name: unit for name, unit in decided.items() if unit is not None}
        if not decided:
            break
        rounds += 1
        for name, unit in decided.items():
            labels[name] = unit
            how[name] = "connectivity"
        unlabelled -= decided.keys()

    # The spread decides a cell from the neighbours that were labelled first, so every cell labelled by connectivity
    # votes again with all its neighbours until no label changes.
    voters = [name for name, source in how.items() if source == "connectivity"]
    for _ in range(REFINE_ROUNDS):
        decided = {name: vote(name) for name in voters}
        changed = {name: unit for name, unit in decided.items() if unit != labels[name]}
        if not changed:
            break
        labels.update(changed)

    # What is left is the scan enable tree and the scan inputs, as long as every load of a cell is an SE or SI pin or
    # another such cell.
    scan = set(unlabelled)
    changed = True
    while changed:
        changed = False
        for name in list(scan):
            for net in drivers.get(name, []):
                if any(pin not in SCAN_PINS and sink not in scan for sink, pin in nets[net] if sink != name):
                    scan.discard(name)
                    changed = True
                    break
    for name in unlabelled:
        labels[name] = "scan" if name in scan else "unlabelled"
        how[name] = "scan" if name in scan else "none"

    # Macros vote, but are no standard cells.
    for name, cell in cells.items():
        if masters[cell["master"]]["block"]:
            labels.pop(name, None)
            how.pop(name, None)
    return labels, how, rounds


# FIGURES
def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def figures(members, cells):
    if not members:
        return None
    xs = [cells[name]["x"] for name in members]
    ys = [cells[name]["y"] for name in members]

    # Trimming a quarter of the remainder at each of the four sides leaves at least BOX_SHARE of the cells inside.
    tail = (1 - BOX_SHARE) / 4
    box = (percentile(xs, tail), percentile(ys, tail), percentile(xs, 1 - tail), percentile(ys, 1 - tail))
    inside = sum(1 for x, y in zip(xs, ys) if box[0] <= x <= box[2] and box[1] <= y <= box[3])
    return {
        "count": len(members),
        "area": sum(cells[name]["area"] for name in members),
        "x": sum(xs) / len(xs),
        "y": sum(ys) / len(ys),
        "box": box,
        "inside": inside / len(members),
    }


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def macro_centers(cells, masters):
    banks = {}
    macros = {}
    for name, cell in cells.items():
        if not masters[cell["master"]]["block"]:
            continue
        macros[plain(name)] = cell
        match = re.match(r"^u_banks\.u_bank\[(\d+)\]", plain(name))
        if match:
            banks[int(match.group(1))] = (cell["x"], cell["y"])
    if sorted(banks) != list(range(BANKS)):
        fail(f"expected banks 0 to {BANKS - 1}, found {sorted(banks)}")
    return banks, macros


def centroid(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def banks_read(lane):
    """Lane j takes correspondences j, j + LANES, j + 2 LANES and so on, and correspondence k sits in bank k mod 8."""
    return sorted({(lane + LANES * step) % BANKS for step in range(BANKS)})


# TABLES
def rst_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def unit_table(name, layout, cells, labels):
    members = defaultdict(list)
    for cell, unit in labels.items():
        members[unit].append(cell)
    rows = []
    entries = [(title, [key], source) for key, title, source in UNITS + CLASSES]
    entries += [(title, keys, ", ".join(TITLES[key] for key in keys)) for title, keys in GROUPS]
    results = {}
    for title, keys, source in entries:
        result = figures([cell for key in keys for cell in members[key]], cells)
        results[title] = result
        if result is None:
            rows.append([title, source, "0", "0.0", "", "", ""])
            continue
        box = result["box"]
        rows.append([
            title, source, f"{result['count']:,}", f"{result['area']:.1f}",
            f"{result['x']:.1f}, {result['y']:.1f}",
            f"{box[0]:.1f} to {box[2]:.1f}, {box[1]:.1f} to {box[3]:.1f}",
            f"{100 * result['inside']:.0f}%",
        ])
    header = ["Unit", "Source", "Cells", "Area (um2)", "Centroid x, y (um)", f"{100 * BOX_SHARE:.0f}% box x, y (um)",
              "In box"]
    table = rst_table(f"Units of the {name} layout ({layout})", header, rows, [18, 22, 8, 10, 14, 24, 8])
    return table, results


def distance_table(name, results, banks):
    columns = {"west": centroid(banks[bank] for bank in range(BANKS // 2)),
               "east": centroid(banks[bank] for bank in range(BANKS // 2, BANKS))}
    ctrl = results[TITLES["ctrl"]]
    rows = []
    for lane in range(LANES):
        result = results[TITLES[f"lane{lane}"]]
        read = banks_read(lane)
        if result is None:
            rows.append([f"lane {lane}", ", ".join(map(str, read)), "", "", "", ""])
            continue
        point = (result["x"], result["y"])
        rows.append([
            f"lane {lane}", ", ".join(map(str, read)),
            f"{distance(point, centroid(banks[bank] for bank in read)):.1f}",
            f"{distance(point, columns['west']):.1f}", f"{distance(point, columns['east']):.1f}",
            f"{distance(point, (ctrl['x'], ctrl['y'])):.1f}" if ctrl else "",
        ])
    lane_table = rst_table(
        f"Lane centroids to the banks they read, {name} layout",
        ["Lane", "Banks read", "To those banks (um)", "To west column (um)", "To east column (um)",
         "To score_ctrl (um)"], rows, [10, 14, 14, 14, 14, 14])

    groups = {side: results[f"{side} lanes"] for side in ("west", "east")}
    rows = []
    for key in ("ctrl", "tree", "terminator"):
        result = results[TITLES[key]]
        if result is None or None in groups.values():
            rows.append([TITLES[key], "", "", ""])
            continue
        point = (result["x"], result["y"])
        west = distance(point, (groups["west"]["x"], groups["west"]["y"]))
        east = distance(point, (groups["east"]["x"], groups["east"]["y"]))
        rows.append([TITLES[key], f"{west:.1f}", f"{east:.1f}", f"{west - east:+.1f}"])
    center_table = rst_table(
        f"Center units to the lane group centroids, {name} layout",
        ["Unit", "To west lanes (um)", "To east lanes (um)", "West minus east (um)"], rows, [20, 18, 18, 18])
    return lane_table + "\n" + center_table, columns


# HOLDOUT
def holdout(name, cells, nets, masters, labels, how, share):
    named = sorted(cell for cell, source in how.items() if source == "name" and labels[cell] in ORDER)
    hidden = set(random.Random(1).sample(named, int(share * len(named))))
    trial, _, _ = label(cells, nets, masters, hidden)
    right = Counter(labels[cell] for cell in hidden if trial[cell] == labels[cell])
    total = Counter(labels[cell] for cell in hidden)
    print(f"{name}: holdout of {len(hidden):,} named cells, {100 * sum(right.values()) / len(hidden):.1f}% "
          f"given their own unit by the vote")
    for key in UNIT_KEYS:
        if total[key]:
            print(f"{name}:   {TITLES[key]:22s} {right[key]:5,} of {total[key]:5,}")


# LABEL
def run_label(arguments):
    masters = read_lef(arguments.lef)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = [f"Generated by scripts/unit_cells.py from {', '.join(arguments.layout)}.\n"]
    all_labels = {}

    for layout in arguments.layout:
        if "=" not in layout:
            fail(f"layout {layout} is not NAME=DEF")
        name, path = layout.split("=", 1)
        cells, nets, _ = read_def(path, masters)
        labels, how, rounds = label(cells, nets, masters)
        all_labels[name] = labels
        if arguments.holdout:
            holdout(name, cells, nets, masters, labels, how, arguments.holdout)
        banks, macros = macro_centers(cells, masters)

        # CELL LIST
        # Rows are shuffled with a fixed seed so that no unit is always drawn over another.
        rows = sorted(labels)
        random.Random(1).shuffle(rows)
        with (out / f"{name}_cells.tsv").open("w") as handle:
            handle.write("instance\tunit\tx\ty\n")
            for cell in rows:
                handle.write(f"{cell}\t{labels[cell]}\t{cells[cell]['x']:.3f}\t{cells[cell]['y']:.3f}\n")

        # SUMMARY
        physical = sum(1 for cell in cells.values() if PHYSICAL.match(cell["master"]))
        by_how = Counter(how.values())
        by_unit = Counter(labels.values())
        print(f"{name}: {path}, {len(cells):,} components, {len(macros)} macros, {physical:,} fill and tap cells, "
              f"{len(labels):,} standard cells")
        print(f"{name}: by name {by_how['name']:,}, clock gates by their registers {by_how['clock gate']:,}, "
              f"by connectivity {by_how['connectivity']:,} in {rounds} rounds, scan distribution {by_how['scan']:,}, "
              f"unlabelled {by_how['none']:,}")
        for key, title, _ in UNITS + CLASSES:
            print(f"{name}:   {title:22s} {by_unit[key]:7,}")

        table, results = unit_table(name, Path(path).name, cells, labels)
        text.append(table)
        distances, columns = distance_table(name, results, banks)
        text.append(distances)
        rows = [[plain(macro), f"{cell['x']:.1f}, {cell['y']:.1f}",
                 f"{cell['box'][0]:.1f} to {cell['box'][2]:.1f}, {cell['box'][1]:.1f} to {cell['box'][3]:.1f}"]
                for macro, cell in sorted(macros.items())]
        rows += [[f"{side} bank column", f"{point[0]:.1f}, {point[1]:.1f}", ""] for side, point in columns.items()]
        text.append(rst_table(f"Macros of the {name} layout", ["Macro", "Center x, y (um)", "Box x, y (um)"],
                              rows, [30, 16, 30]))

    # AGREEMENT
    names = list(all_labels)
    if len(names) == 2:
        first, second = (all_labels[name] for name in names)
        common = [cell for cell in first if cell in second and first[cell] in ORDER]
        same = sum(1 for cell in common if first[cell] == second[cell])
        if common:
            print(f"{names[0]} and {names[1]}: {len(common):,} cells in both with a unit, "
                  f"{100 * same / len(common):.1f}% with the same unit")

    (out / "units.rst").write_text("\n".join(text))
    print(f"tables in {out / 'units.rst'}")


# CONGESTION
def run_congestion(arguments):
    masters = read_lef(arguments.lef)
    cells, _, core = read_def(arguments.layout, masters)
    blocks = [cell["box"] for cell in cells.values() if masters[cell["master"]]["block"]]

    path = Path(arguments.heatmap)
    if not path.is_file():
        fail(f"no heat map at {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "x0,y0,x1,y1,value (%)":
        fail(f"{path} is no heat map dump")
    gcells = {}
    step = None
    for line in lines[1:]:
        x0, y0, x1, y1, value = map(float, line.split(","))
        step = step or x1 - x0
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        inside = core[0] <= x <= core[2] and core[1] <= y <= core[3]
        if inside and not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocks):
            gcells[(int(x0 / step + 0.5), int(y0 / step + 0.5))] = value
    if not gcells:
        fail(f"{path} holds no GCell inside the core")

    values = sorted(gcells.values())
    full = sum(1 for value in values if value >= 100)
    high = sum(1 for value in values if value >= 80)
    summary = (f"{len(values):,} GCells of {step:.2f} um in the core outside the macros: "
               f"median {percentile(values, 0.5):.0f}%, 90th percentile {percentile(values, 0.9):.0f}%, "
               f"99th {percentile(values, 0.99):.0f}%, maximum {values[-1]:.0f}%, "
               f"{high:,} GCells ({100 * high / len(values):.1f}%) at 80% or more and {full:,} at 100%")
    print(summary)

    # Units under the GCells, by the GCell that holds each cell's center.
    units = {}
    with Path(arguments.cells).open() as handle:
        if handle.readline().rstrip("\n") != "instance\tunit\tx\ty":
            fail(f"{arguments.cells} is no cell list of this script")
        for line in handle:
            _, unit, x, y = line.rstrip("\n").split("\t")
            units.setdefault(unit, []).append((float(x), float(y)))
    rows = []
    for key, title, _ in UNITS + CLASSES:
        points = [gcells[key_] for key_ in ((int(x / step), int(y / step)) for x, y in units.get(key, []))
                  if key_ in gcells]
        if points:
            rows.append([title, f"{len(points):,}", f"{sum(points) / len(points):.0f}",
                         f"{percentile(points, 0.9):.0f}"])
    text = [f"Generated by scripts/unit_cells.py from {path.name} and {Path(arguments.cells).name}.\n", summary + ".\n"]
    text.append(rst_table("Routing congestion under each unit's cells",
                          ["Unit", "Cells", "Mean (%)", "90th percentile (%)"], rows, [22, 10, 10, 14]))

    # Windows of the given size, the hottest first, with the units whose cells stand in them.
    window = arguments.window
    sums = defaultdict(lambda: [0.0, 0])
    for (i, j), value in gcells.items():
        cell = sums[(int(i * step / window), int(j * step / window))]
        cell[0] += value
        cell[1] += 1
    means = {key: total / count for key, (total, count) in sums.items() if count * step * step >= window * window / 2}
    rows = []
    for (i, j), mean in sorted(means.items(), key=lambda item: -item[1])[:arguments.hottest]:
        present = Counter()
        for unit, points in units.items():
            present[unit] += sum(1 for x, y in points if int(x / window) == i and int(y / window) == j)
        total = sum(present.values())
        leading = ", ".join(f"{TITLES[unit]} {100 * count / total:.0f}%" for unit, count in present.most_common(3))
        rows.append([f"{i * window:.0f} to {(i + 1) * window:.0f}, {j * window:.0f} to {(j + 1) * window:.0f}",
                     f"{mean:.0f}", leading])
        print(f"window x {rows[-1][0]}: mean {mean:.0f}%, {leading}")
    text.append(rst_table(f"Hottest {window:.0f} um windows", ["Window x, y (um)", "Mean (%)", "Cells by unit"],
                          rows, [24, 10, 50]))
    Path(arguments.out).write_text("\n".join(text))
    print(f"tables in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Unit of every standard cell, and routing congestion by unit")
    commands = parser.add_subparsers(dest="command", required=True)

    labelling = commands.add_parser("label", help="label the cells of one or more layouts and tabulate the units")
    labelling.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    labelling.add_argument("--layout", action="append", required=True, metavar="NAME=DEF",
                           help="layout to label, for example placed=build/ransac/layout/3_place.def")
    labelling.add_argument("--out", required=True, help="folder for the cell lists and the tables")
    labelling.add_argument("--holdout", type=float, default=0.0,
                           help="share of the named unit cells whose names are hidden, to measure the vote")

    congestion = commands.add_parser("congestion", help="summarize a routing heat map dumped by the GUI")
    congestion.add_argument("--lef", action="append", required=True)
    congestion.add_argument("--layout", required=True, help="the DEF that was routed")
    congestion.add_argument("--heatmap", required=True, help="CSV written by gui::dump_heatmap")
    congestion.add_argument("--cells", required=True, help="cell list of the label command for the same layout")
    congestion.add_argument("--window", type=float, default=10.0, help="window size in um")
    congestion.add_argument("--hottest", type=int, default=6)
    congestion.add_argument("--out", required=True, help="table file")

    arguments = parser.parse_args()
    if arguments.command == "label":
        run_label(arguments)
    else:
        run_congestion(arguments)


if __name__ == "__main__":
    main()
