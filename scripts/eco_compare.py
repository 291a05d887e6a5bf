#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import time
import tomllib
from pathlib import Path

from doc_block import BlockError, paragraph, replace_block, simple_table

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SEQUENTIAL = re.compile(r"^(S?DFF|DFF|SDF|DHL|DLL|ICG)")
CHANGES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
STA_CASES = ("func_ss", "func_ff", "shift_ss", "shift_ff")

parser = argparse.ArgumentParser(description="Write an ECO level's comparison with its base into an RST document")
parser.add_argument("--base-def", required=True)
parser.add_argument("--def", dest="eco_def", required=True)
parser.add_argument("--base-chains", required=True, help="scan chain table of the base")
parser.add_argument("--chains", required=True, help="scan chain table of the ECO level")
parser.add_argument("--base-report", required=True, help="the base's sign-off report.json, used when it exists")
parser.add_argument("--report", required=True, help="the ECO level's sign-off report.json, used when it exists")
parser.add_argument("--base-power", required=True, help="the base's idle check log, used when it exists")
parser.add_argument("--power", required=True, help="the ECO level's idle check log, used when it exists")
parser.add_argument("--base-sta", required=True, help="folder with the base's CASE.tsv timing figures")
parser.add_argument("--sta", required=True, help="folder with the ECO level's CASE.tsv timing figures")
parser.add_argument("--lef", action="append", default=[], help="cell LEF for the areas")
parser.add_argument("--prefix", default="eco1_")
parser.add_argument("--registers", default="u_config.u_frame_stats.")
parser.add_argument("--label", required=True, help="the ECO level's name, such as ransac_eco1")
parser.add_argument("--base-label", required=True)
parser.add_argument("--run", required=True, help="name of the run that made the ECO level")
parser.add_argument("--document", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--out", help="also write the block's lines to this file")
parser.add_argument("--build-root", action="append", default=[],
                    help="a folder that stands for the checkout's build folder, such as another checkout's")
arguments = parser.parse_args()

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"check eco-compare: FAIL ({message})")
    sys.exit(1)


# CHECKOUT PATHS
# The block names every file as the checkout names it. A file in another folder counts as the checkout's build
# folder only when that folder is given by --build-root.
BUILD_ROOTS = [(ROOT / "build").resolve()] + [Path(folder).resolve() for folder in arguments.build_root]


def shown(path):
    absolute = Path(os.path.abspath(path))
    if absolute.is_relative_to(ROOT):
        return str(absolute.relative_to(ROOT))
    for folder in BUILD_ROOTS:
        if absolute.resolve().is_relative_to(folder):
            return str(Path("build") / absolute.resolve().relative_to(folder))
    return None


def checkout_path(path):
    name = shown(path)
    if name is None:
        fail(f"{path} is outside the checkout and every --build-root")
    return name


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file at {path}")
    return path


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


if not arguments.run.strip():
    fail("no run named")

# LEF SIZES
sizes = {}
blocks = set()
for lef in arguments.lef:
    macro = None
    for line in need(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = float(words[1]) * float(words[3])
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            blocks.add(macro)
if arguments.lef and not sizes:
    fail("the LEFs give no cell sizes")


# DEF
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def length(statement):
    """Centre-line length of one routing statement, in database units: its points after the layer, up to a RECT."""
    statement = statement.split("RECT", 1)[0]
    last = None
    total = 0.0
    for match in POINT.finditer(statement):
        x, y = match.groups()
        x = last[0] if x == "*" else float(x)
        y = last[1] if y == "*" else float(y)
        if last is not None:
            total += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    return total


# Components by name with their cell and location, and each net's routing as one string. Wire length is the sum of
# the centre-line segments of the routed wires, as sign-off's routing figure counts them.
def read_def(path):
    path = need(path)
    cells = {}
    wiring = {}
    wire = 0.0
    units = None
    section = None
    net = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not location:
                    fail(f"{path.name}: component {words[1]} has no location")
                cells[plain(words[1])] = (words[2], location.group(2), location.group(3), location.group(4))
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    text = []
                text.append(line.strip())
                statement = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|^\s*NEW)\s(.*)", line)
                if statement:
                    wire += length(statement.group(1))
                if words[-1] == ";" and net is not None:
                    routing = [item for item in text if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)|^NEW ", item)]
                    wiring[net] = hashlib.sha1("\n".join(routing).encode()).hexdigest() if routing else ""
                    net = None
    if units is None or not cells or not wiring:
        fail(f"{path.name} has no units, components or nets")
    return {"cells": cells, "wiring": wiring, "wire_um": wire / units, "units": units, "sha": sha(path),
            "name": checkout_path(path)}


base = read_def(arguments.base_def)
eco = read_def(arguments.eco_def)


def logical(cells):
    return {name: value for name, value in cells.items() if not PHYSICAL.match(value[0])}


base_cells = logical(base["cells"])
eco_cells = logical(eco["cells"])
added = sorted(set(eco_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(eco_cells))
common = set(base_cells) & set(eco_cells)
resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
moved = sorted(name for name in common if base_cells[name][1:] != eco_cells[name][1:])
shared_nets = set(base["wiring"]) & set(eco["wiring"])
rerouted = sorted(net for net in shared_nets if base["wiring"][net] != eco["wiring"][net])
new_nets = len(set(eco["wiring"]) - set(base["wiring"]))
gone_nets = len(set(base["wiring"]) - set(eco["wiring"]))
def_changes = {"cells_added": len(added), "cells_removed": len(removed), "cells_resized": len(resized),
               "cells_moved": len(moved), "nets_rerouted": len(rerouted)}


def area(cells, names):
    missing = sorted({cells[name][0] for name in names if cells[name][0] not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:3])}")
    return sum(sizes[cells[name][0]] for name in names)


# ECO CELLS BY KIND
def kind(name, cell):
    if name.startswith(arguments.registers):
        return "Flip-flops" if SEQUENTIAL.match(cell) else "New module, other"
    if not name.startswith(arguments.prefix):
        return "Not ECO-named"
    rest = name[len(arguments.prefix):]
    if rest.startswith("clock_leaf"):
        return "Clock leaf buffers"
    if rest.startswith(("scan_enable", "scan_in_", "scan_out_")):
        return "Scan buffers"
    if rest.startswith("read_or_"):
        return "Read-data OR gates"
    if re.match(r"^\d+$", rest) or rest.startswith("frame_stats_"):
        return "Logic"
    return "Repair buffers"


KINDS = ("Logic", "Read-data OR gates", "Flip-flops", "Clock leaf buffers", "Scan buffers", "Repair buffers",
         "New module, other", "Not ECO-named")
by_kind = {}
for name in added:
    by_kind.setdefault(kind(name, eco_cells[name][0]), []).append(name)


# SIGN-OFF REPORTS
# report.json lists its inputs by path alone, and an ECO level's report lists the base's final DEF too, as the
# [frozen] start. Which path is the level's own DEF is read from the sign-off configuration of the report's name.
def signoff_files(name):
    config = ROOT / "signoff" / f"{name}.toml"
    variables, files, frozen = {}, {}, {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"no sign-off configuration at {path.relative_to(ROOT)} for the report of {name}")
        try:
            settings = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path.relative_to(ROOT)} does not parse ({error})")
        variables.update(settings.get("vars", {}))
        files.update(settings.get("files", {}))
        frozen.update(settings.get("frozen", {}))
        included = settings.get("include", [])
        pending += [ROOT / item for item in ([included] if isinstance(included, str) else included)]
    if "def" not in files:
        fail(f"signoff/{name}.toml names no DEF under [files]")

    def expand(text):
        return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)

    return expand(files["def"]), expand(frozen["start"]) if "start" in frozen else None


# A report that exists must be of the compared level and DEF, and an ECO level's must have started from the base.
def read_report(path, label, layout, start=None):
    path = Path(path)
    if not path.is_file():
        return None
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
        name = report["name"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is no sign-off report ({error})")
    if name != label:
        fail(f"{path} is the sign-off report of {name}, not of {label}")
    own, frozen_start = signoff_files(name)
    if own not in inputs:
        fail(f"{path} lists no {own}, the DEF of {name}")
    if inputs[own] != layout["sha"]:
        fail(f"{path} judged {own} with SHA-256 {inputs[own][:12]}, not the compared DEF {layout['name']} with "
             f"SHA-256 {layout['sha'][:12]}")
    if start is not None and frozen_start is not None:
        if inputs.get(frozen_start) != start["sha"]:
            fail(f"{path} holds the ECO to the [frozen] start {frozen_start} with SHA-256 "
                 f"{str(inputs.get(frozen_start))[:12]}, not the compared base DEF {start['name']} with SHA-256 "
                 f"{start['sha'][:12]}")
    return {"path": shown(path) or f"build/signoff/{name}/report.json", "sha": sha(path), "figures": figures,
            "checks": report.get("checks", {}), "verdict": report.get("verdict", "?"),
            "release": report.get("release") is True, "def": own,
            "start": frozen_start if start is not None else None}


base_report = read_report(arguments.base_report, arguments.base_label, base)
eco_report = read_report(arguments.report, arguments.label, eco, start=base)


def report_figure(report, key):
    if report is None or key not in report["figures"] or report["figures"][key] is None:
        return None
    return float(report["figures"][key])


def frozen_figures(report):
    if report is None:
        return None
    frozen = report["checks"].get("frozen", {})
    values = {}
    for key in CHANGES:
        entry = frozen.get("figures", {}).get(key, report["figures"].get(key))
        if isinstance(entry, dict):
            entry = entry.get("value")
        if entry is None:
            return None
        values[key] = int(entry)
    return values


# POWER LOGS
def read_power(path, layout):
    path = Path(path)
    if not path.is_file():
        return None
    text = path.read_text()
    idle = re.search(r"^idle standard-cell power ([0-9.]+) mW$", text, re.MULTILINE)
    full = re.search(r"^full-load standard-cell power ([0-9.]+) mW$", text, re.MULTILINE)
    if not idle or not full:
        fail(f"{path} gives no idle and full-load power")
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
    return {"path": checkout_path(path), "idle": float(idle.group(1)), "full": float(full.group(1)), "written": written}


base_power = read_power(arguments.base_power, base)
eco_power = read_power(arguments.power, eco)


# TIMING RUNS
# Every case must have run. Its log beside the figures tells how many parasitic nodes the timer could not place.
def read_sta(folder):
    runs = {}
    for case in STA_CASES:
        path = need(Path(folder) / f"{case}.tsv")
        figures = {"eco_path": {}, "clock": {}, "port_skew": {}}
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) == 3:
                figures[f"slack_{fields[1]}"] = float(fields[2])
            elif fields[0] == "eco_cells" and len(fields) == 3:
                figures["eco_cells"] = int(fields[1])
            elif fields[0] == "eco_path" and len(fields) in (3, 5):
                figures["eco_path"][fields[1]] = None if fields[2] == "none" else \
                    (float(fields[2]), fields[3], fields[4])
            elif fields[0] == "clock" and len(fields) in (4, 7):
                figures["clock"][fields[1], fields[2]] = [float(value) for value in fields[3:]]
            elif fields[0] == "port_skew" and len(fields) == 3:
                figures["port_skew"][fields[1]] = float(fields[2])
            elif fields[0] == "corner" and len(fields) == 2:
                figures["corner"] = fields[1]
            elif fields[0] == "sdc" and len(fields) == 3:
                figures["sdc"] = (fields[1], fields[2])
            else:
                fail(f"{path}: unread line '{line}'")
        if "corner" not in figures or "slack_setup" not in figures or "sdc" not in figures:
            fail(f"{path} is cut short")
        log = path.with_suffix(".log")
        figures["spef_missed"] = len(re.findall(r"STA-165[02]", log.read_text())) if log.is_file() else None
        runs[case] = figures
    digests = {}
    for line in need(Path(folder) / "inputs.sum").read_text().splitlines():
        digest, name = line.split(None, 1)
        digests[Path(name).name] = digest[:12]
    return runs, digests


base_sta, base_digests = read_sta(arguments.base_sta)
eco_sta, eco_digests = read_sta(arguments.sta)


# SCAN CHAINS
def read_chains(path):
    lengths = {}
    lines = need(path).read_text().splitlines()
    if not lines or not lines[0].startswith("chain\tposition\tinstance"):
        fail(f"{path} is no scan chain table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 3 or not fields[0].isdigit():
            fail(f"{path}: unread line '{line}'")
        lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    return lengths


# Both levels must be timed alike: all with hand-off SDCs, or all with the flow's constraints at one period.
constraints = {(runs[case]["sdc"][0].startswith("constraints/"), runs[case]["sdc"][1]) for runs in (base_sta, eco_sta)
               for case in STA_CASES}
if len(constraints) != 1:
    fail("the timing runs read different kinds of SDC")
flow_sdc, period = constraints.pop()
sdc_text = f"the flow's constraints at a period of {period} ps" if flow_sdc else "each level's hand-off SDCs"

base_chains = read_chains(arguments.base_chains)
eco_chains = read_chains(arguments.chains)

# SOURCES
# Each figure names its source by a key, and the keys are listed under the tables.
sources = {}


def source(key, text):
    sources[key] = text
    return key


def report_source(key, report, layout, who):
    if report is None:
        return None
    verdict = f"{report['verdict']}, release run" if report["release"] else report["verdict"]
    text = (f"{who} sign-off report ``{report['path']}`` ({verdict}), SHA-256 {report['sha'][:12]}, of DEF "
            f"{layout['sha'][:12]}")
    if report["start"]:
        text += f" from the [frozen] start {base['sha'][:12]}"
    return source(key, text)


base_def_key = source("D0", f"base DEF ``{base['name']}``, SHA-256 {base['sha'][:12]}")
eco_def_key = source("D1", f"ECO DEF ``{eco['name']}``, SHA-256 {eco['sha'][:12]}")
base_report_key = report_source("R0", base_report, base, "base")
eco_report_key = report_source("R1", eco_report, eco, "ECO")
MISSING = "missing"


def cell(value, fmt):
    return MISSING if value is None else fmt.format(value)


def difference(before, after, fmt):
    if before is None or after is None:
        return ""
    return ("{:+" + fmt[2:]).format(after - before)


lines = []

# CHANGES
frozen = frozen_figures(eco_report)
if frozen is not None:
    change_source = eco_report_key
    counts = frozen
    change_text = (f"The counts are the [frozen] check's of the ECO level's sign-off report ({eco_report_key}); "
                   f"the column beside them is the DEF comparison ({base_def_key} against {eco_def_key}).")
else:
    change_source = f"{base_def_key}, {eco_def_key}"
    counts = def_changes
    state = "has no [frozen] figures" if eco_report is not None else "does not exist yet"
    change_text = (f"The ECO level's sign-off report {state}, so the counts are computed from the two DEFs "
                   f"({base_def_key} against {eco_def_key}), and both columns hold the DEF comparison.")
lines += paragraph(
    f"{arguments.label} against {arguments.base_label}, generated by ``scripts/eco_compare.py`` for "
    f"{arguments.run}. {change_text} Fill, decap and tap cells are left out of the cell counts. A cell is moved "
    f"when its location or orientation differs, and a net is rerouted when its routing statements differ.") + [""]
rows = []
for key in CHANGES:
    rows.append([key.replace("_", " ").capitalize(), f"{counts[key]:,}", f"{def_changes[key]:,}", change_source])
rows.append(["New nets", "", f"{new_nets:,}", f"{base_def_key}, {eco_def_key}"])
rows.append(["Removed nets", "", f"{gone_nets:,}", f"{base_def_key}, {eco_def_key}"])
fill_before = len(base["cells"]) - len(base_cells)
fill_after = len(eco["cells"]) - len(eco_cells)
rows.append(["Fill, decap and tap cells", "", f"{fill_before:,} to {fill_after:,}", f"{base_def_key}, {eco_def_key}"])
lines += simple_table(["Change", "Count", "DEF\ncomparison", "Source"], rows) + [""]


def shift(name):
    steps = [(int(eco_cells[name][axis]) - int(base_cells[name][axis])) / eco["units"] for axis in (1, 2)]
    return f"``{name}`` by ({steps[0]:+g}, {steps[1]:+g}) um"


for label, names in (("Moved", moved), ("Resized", resized), ("Removed", removed)):
    if 0 < len(names) <= 5:
        text = [shift(name) if label == "Moved" else f"``{name}``" for name in names]
        lines += paragraph(f"{label} by the DEFs: {', '.join(text)}.") + [""]

# ECO CELLS
rows = []
for name in KINDS:
    members = by_kind.get(name, [])
    if not members and name in ("New module, other", "Not ECO-named"):
        continue
    rows.append([name, f"{len(members):,}", f"{area(eco_cells, members):.2f}"])
rows.append(["All added", f"{len(added):,}", f"{area(eco_cells, added):.2f}"])
lines += paragraph(f"Added cells by kind, from {eco_def_key} against {base_def_key}, with their area from the cell "
                   f"LEFs. Repair buffers are the cells with the ECO prefix that no other kind names.") + [""]
lines += simple_table(["Added cells", "Cells", "Area (um2)"], rows) + [""]

# SIGN-OFF FIGURES
# Sign-off's figures of each level, or missing while its report does not exist. Cell area and routed wire fall back
# on the DEF when the report is missing.
rows = []


def figure_row(label, key, scale, fmt):
    before = report_figure(base_report, key)
    after = report_figure(eco_report, key)
    before = None if before is None else before * scale
    after = None if after is None else after * scale
    rows.append([label, cell(before, fmt), cell(after, fmt), difference(before, after, fmt),
                 f"{base_report_key or MISSING} / {eco_report_key or MISSING}"])


for mode in MODES:
    for corner in CORNERS:
        figure_row(f"Setup slack, {mode} {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", 1000.0, "{:.1f}")
        figure_row(f"Hold slack, {mode} {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", 1000.0, "{:.1f}")
for corner in CORNERS:
    figure_row(f"Mean insertion of clk, func {corner} (ps)", f"clock_arrival_clk_func_{corner}_ns", 1000.0, "{:.1f}")
figure_row("Clock skew (ps)", "clock_skew_ns", 1000.0, "{:.1f}")
figure_row("Port skew (ps)", "port_skew_ns", 1000.0, "{:.1f}")
figure_row("Block power, workload at TT (mW)", "power_mw", 1.0, "{:.3f}")
figure_row("IR drop (mV)", "ir_drop_mv", 1.0, "{:.2f}")
figure_row("IR drop (%)", "ir_drop_pct", 1.0, "{:.3f}")
figure_row("Cell area (um2)", "cell_area_um2", 1.0, "{:.2f}")
figure_row("Routed wire (um)", "wire_length_um", 1.0, "{:.1f}")
figure_row("Vias", "vias", 1.0, "{:,.0f}")

# The DEF's own figures, for both levels.
if sizes:
    before = area(base_cells, [name for name, value in base_cells.items() if value[0] not in blocks])
    after = area(eco_cells, [name for name, value in eco_cells.items() if value[0] not in blocks])
    rows.append(["Standard-cell area from the DEF and LEFs (um2)", f"{before:.2f}", f"{after:.2f}",
                 difference(before, after, "{:.2f}"), f"{base_def_key} / {eco_def_key}"])
rows.append(["Routed wire from the DEF (um)", f"{base['wire_um']:.1f}", f"{eco['wire_um']:.1f}",
             difference(base["wire_um"], eco["wire_um"], "{:.1f}"), f"{base_def_key} / {eco_def_key}"])


def power_row(label, field):
    values = []
    for report in (base_power, eco_power):
        values.append(None if report is None else report[field])
    rows.append([label, cell(values[0], "{:.3f}"), cell(values[1], "{:.3f}"), difference(*values, "{:.3f}"),
                 f"{power_keys[0] or MISSING} / {power_keys[1] or MISSING}"])


power_keys = []
for key, report, who in (("P0", base_power, "base"), ("P1", eco_power, "ECO")):
    if report is None:
        power_keys.append(None)
        continue
    power_keys.append(source(key, f"{who} idle check log ``{report['path']}``, written {report['written']} UTC"))
power_row("Standard cells, full load at TT (mW)", "full")
power_row("Standard cells, idle at TT (mW)", "idle")
lines += paragraph("Figures of each level's sign-off report and idle check log, and the standard-cell area and routed "
                   "wire counted from the DEFs. A figure whose source does not exist yet is marked missing.") + [""]
lines += simple_table(["Figure", arguments.base_label, arguments.label, "Change", "Source"], rows) + [""]

# OWN TIMING RUNS
rows = []
for case in STA_CASES:
    mode, corner = case.split("_")
    for check, side in (("setup", "max"), ("hold", "min")):
        before = base_sta[case][f"slack_{check}"]
        after = eco_sta[case][f"slack_{check}"]
        path = eco_sta[case]["eco_path"].get(side)
        rows.append([mode, corner.upper(), check, f"{before:.1f}", f"{after:.1f}", difference(before, after, "{:.1f}"),
                     "none" if path is None else f"{path[0]:.1f}"])


def digest_text(digests):
    return ", ".join(f"{name} {digest}" for name, digest in digests.items() if not name.endswith(".tcl"))


sta_key = source("T", f"timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and "
                      f"SPEF, with {sdc_text}, SHA-256 of the base's {digest_text(base_digests)} and of the ECO "
                      f"level's {digest_text(eco_digests)}")
lines += paragraph(f"Worst slack in ps of each level, and of the worst path through the ECO's cells (their outputs, "
                   f"or from or to the new registers), from {sta_key}.") + [""]
lines += simple_table(["Mode", "Corner", "Check", arguments.base_label, arguments.label, "Change", "Through ECO"],
                      rows) + [""]

rows = []
for case, side, label in (("func_ss", "max", "setup"), ("func_ff", "min", "hold"), ("shift_ss", "max", "setup"),
                          ("shift_ff", "min", "hold")):
    path = eco_sta[case]["eco_path"].get(side)
    mode, corner = case.split("_")
    if path is None:
        rows.append([f"{mode} {corner.upper()} {label}", "none", "", ""])
    else:
        rows.append([f"{mode} {corner.upper()} {label}", f"{path[0]:.1f}", f"``{path[1]}``", f"``{path[2]}``"])
lines += simple_table(["Worst ECO path", "Slack (ps)", "Start", "End"], rows) + [""]

rows = []
for case in ("func_ss", "func_ff"):
    mode, corner = case.split("_")
    for clock in ("clk", "ring_clk"):
        for group, label in (("registers", "registers"), ("new_registers", "new registers"),
                             ("port_registers", "port registers")):
            values = []
            for runs in (base_sta, eco_sta):
                entry = runs[case]["clock"].get((clock, group))
                values.append(entry if entry and entry[0] > 0 else None)
            if values[0] is None and values[1] is None:
                continue
            text = [MISSING if value is None else f"{value[1]:.1f} to {value[2]:.1f}, mean {value[3]:.1f} "
                    f"({value[0]:,.0f})" for value in values]
            text = [item if item != MISSING or runs_index == 1 or group != "new_registers" else "none"
                    for runs_index, item in enumerate(text)]
            rows.append([f"``{clock}``", corner.upper(), label, *text])
        skews = [runs[case]["port_skew"].get(clock) for runs in (base_sta, eco_sta)]
        rows.append([f"``{clock}``", corner.upper(), "port skew", cell(skews[0], "{:.1f}"), cell(skews[1], "{:.1f}")])
lines += paragraph(f"Clock arrival at the register clock pins in ps, with the number of pins, from {sta_key} in "
                   f"mode func. Port skew is the farthest port register from the mean of all registers.") + [""]
lines += simple_table(["Clock", "Corner", "Sinks", arguments.base_label, arguments.label], rows) + [""]

missed = [(case, eco_sta[case]["spef_missed"]) for case in STA_CASES if eco_sta[case]["spef_missed"]]
if missed:
    lines += paragraph(f"The timer could not place {missed[0][1]:,} nodes or nets of the ECO level's SPEF in its "
                       f"netlist (STA-1650 and STA-1652), so those nets are timed with part of their parasitics.") \
        + [""]

# SCAN CHAINS
rows = []
for chain in sorted(set(base_chains) | set(eco_chains)):
    before = base_chains.get(chain)
    after = eco_chains.get(chain)
    rows.append([str(chain), cell(before, "{:,}"), cell(after, "{:,}"), difference(before, after, "{:.0f}")])
rows.append(["All", f"{sum(base_chains.values()):,}", f"{sum(eco_chains.values()):,}",
             difference(sum(base_chains.values()), sum(eco_chains.values()), "{:.0f}")])
chain_key = source("C", f"scan chain tables ``{checkout_path(arguments.base_chains)}`` and "
                       f"``{checkout_path(arguments.chains)}``")
lines += paragraph(f"Registers per scan chain, from {chain_key}.") + [""]
lines += simple_table(["Chain", arguments.base_label, arguments.label, "Change"], rows) + [""]

lines += ["Sources:", ""]
lines += [f"- {key}: {text}" for key, text in sources.items()]

try:
    replace_block(arguments.document, arguments.block, lines)
except BlockError as error:
    fail(str(error))
if arguments.out:
    Path(arguments.out).write_text("\n".join(lines) + "\n")
print(f"eco compare: {arguments.label} against {arguments.base_label} into {arguments.document}, "
      f"{len(added)} cells added, {len(moved)} moved, {len(rerouted)} nets rerouted by the DEFs")
