#!/usr/bin/env python3
"""Collect the hand-off views of one build into the hand-off folder and write its manifest."""
import argparse
import os
import re
import shutil
import subprocess
import sys

DESIGN = "windflower_anc"
CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0, "capacitance": 1.12, "text": "slow, 1.08 V, 125 C"},
    "fast": {"voltage": 1.32, "temperature": -40.0, "capacitance": 0.88, "text": "fast, 1.32 V, -40 C"},
}
MODES = ("func", "shift", "capture", "bist")
# Anything that would tie a constraint file to the flow or to the sign-off command
SDC_FORBIDDEN = re.compile(r"\bsource\b|/opt/|\$::?env|\bproc\b|at_mean_arrival|mean_clock_arrival|clock_arrival|"
                           r"SIGNOFF_|clock_tree_built|sdc\.tcl")


def fail(message):
    print("HANDOFF FAIL: " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="build folder with final.odb and the views")
parser.add_argument("--out", required=True, help="hand-off folder, already holding the pin table")
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--ir-func", required=True)
parser.add_argument("--ir-shift", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--spare-table", required=True, help="spare table written by make check-spares")
parser.add_argument("--spare-report", required=True, help="report of make check-spares")
args = parser.parse_args()

try:
    commit = subprocess.run(["git", "rev-parse", "--short", "--verify", args.commit + "^{commit}"],
                            capture_output=True, text=True, check=True).stdout.strip()
except subprocess.CalledProcessError:
    fail(f"{args.commit} is no commit of this checkout")

# Views of the build, none older than its database
database = os.path.join(args.source, "final.odb")
if not os.path.exists(database):
    fail(f"no {database}")
views = {
    "gds": os.path.join(args.source, "final.gds"),
    "lef": os.path.join(args.source, DESIGN + ".lef"),
    "netlist": os.path.join(args.source, "final.v"),
    "spef": os.path.join(args.source, "final.spef"),
}
for corner in CORNERS:
    views["lib_" + corner] = os.path.join(args.source, f"{DESIGN}_{corner}.lib")
    views["spef_" + corner] = os.path.join(args.source, f"views_{corner}.spef")
for mode in MODES:
    views["sdc_" + mode] = os.path.join(args.source, f"{DESIGN}_{mode}.sdc")
for path in views.values():
    if not os.path.exists(path):
        fail(f"no {path}; run make views and make gds")
    if os.path.getmtime(path) < os.path.getmtime(database):
        fail(f"{path} is older than {database}; run make views and make gds")

# Netlist without fill or decap cells
spacers = set()
master = None
with open(args.cell_lef) as file:
    for line in file:
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:3] == ["CLASS", "CORE", "SPACER"]:
            spacers.add(master)
if not spacers:
    fail(f"no CORE SPACER cells in {args.cell_lef}")
with open(views["netlist"]) as file:
    used = {words[0] for words in map(str.split, file) if words and words[0] in spacers}
if used:
    fail(f"{views['netlist']} holds the fill or decap cells {sorted(used)}")


# Liberty: one library a file, at its own corner
def liberty_arcs(path):
    text = open(path).read()
    names = re.findall(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    arcs = {}
    pin = timing = None
    table = None
    for line in text.splitlines():
        if match := re.match(r'\s*pin\("?([^")]+)"?\)', line):
            pin = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            timing = match.group(1)
        elif match := re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
            table = match.group(1)
        elif table and (match := re.match(r'\s*values\("([^"]+)"\)', line)):
            if timing == "rising_edge":
                arcs[(pin, table)] = [float(value) for value in match.group(1).split(",")]
            table = None
    return names, voltage and float(voltage.group(1)), temperature and float(temperature.group(1)), arcs


clock_to_output = {}
for corner, expected in CORNERS.items():
    path = views["lib_" + corner]
    names, voltage, temperature, arcs = liberty_arcs(path)
    if names != [f"{DESIGN}_{corner}"]:
        fail(f"{path} holds the libraries {names}, not {DESIGN}_{corner} alone")
    if voltage != expected["voltage"] or temperature != expected["temperature"]:
        fail(f"{path} is at {voltage} V and {temperature} C, not at the {corner} corner")
    if not arcs:
        fail(f"{path} has no clock-to-output arcs")
    clock_to_output[corner] = arcs
# With both corners in one session the fast view took the slow corner's clock to output.
if clock_to_output["slow"].keys() != clock_to_output["fast"].keys():
    fail("the slow and fast Liberty views have different clock-to-output arcs")
for arc, slow in clock_to_output["slow"].items():
    fast = clock_to_output["fast"][arc]
    if any(f >= s for f, s in zip(fast, slow)):
        fail(f"the fast view's {arc[1]} of {arc[0]} is not below the slow view's")


# Parasitics at each corner's RC
def spef_nets(path):
    units = {"PF": 1.0, "FF": 1e-3}
    unit = None
    names = {}
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in units:
                    fail(f"{path} has the capacitance unit {line.strip()}")
                unit = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if unit is None:
                    fail(f"{path} gives no capacitance unit before its first net")
                yield names.get(words[1], words[1]), float(words[2]) * unit
            elif line[:1] == "*" and line[1:2].isdigit():
                words = line.split()
                names[words[0]] = words[1]


nominal = dict(spef_nets(views["spef"]))
if not nominal:
    fail(f"{views['spef']} holds no nets")
largest = max(nominal, key=nominal.get)
for corner, corner_data in CORNERS.items():
    path = views["spef_" + corner]
    scaled = dict(spef_nets(path))
    if len(scaled) != len(nominal):
        fail(f"{path} holds {len(scaled)} nets, {views['spef']} {len(nominal)}")
    if largest not in scaled:
        fail(f"{path} has no net {largest}")
    ratio = scaled[largest] / nominal[largest]
    if abs(ratio / corner_data["capacitance"] - 1) > 0.001:
        fail(f"{path} gives {largest} {scaled[largest]:.6g} pF against {nominal[largest]:.6g} pF nominal, "
             f"{ratio:.4f} times, not {corner_data['capacitance']}")
    print(f"{corner} parasitics: {largest} {scaled[largest]:.6g} pF, {ratio:.4f} times nominal")

# Constraints that stand alone
for mode in MODES:
    path = views["sdc_" + mode]
    for number, line in enumerate(open(path), 1):
        if SDC_FORBIDDEN.search(line):
            fail(f"{path}:{number} does not stand alone: {line.strip()[:100]}")

# IR reports of this database, passing on both rails
for path in (args.ir_func, args.ir_shift):
    if os.path.getmtime(path) < os.path.getmtime(database):
        fail(f"{path} is older than {database}")
    text = open(path).read()
    if not re.search(r"^VDD .* pass ", text, re.M) or not re.search(r"^VSS .* pass ", text, re.M):
        fail(f"{path} does not pass on both rails")

# Timing under both standard-cell Liberty revisions, written into the folder by make
revisions = os.path.join(args.out, f"{DESIGN}_lib_revisions.txt")
if not os.path.exists(revisions):
    fail(f"no {revisions}")
if os.path.getmtime(revisions) < os.path.getmtime(database):
    fail(f"{revisions} is older than {database}")
text = open(revisions).read()
for title in ("Setup at the slow corner", "Hold at the fast corner"):
    if not re.search("^" + title, text, re.M):
        fail(f"{revisions} has no table '{title}'")
if len(re.findall(r"^ *worst +[-0-9.]+ +[-0-9.]+ +[-+0-9.]+$", text, re.M)) != 2:
    fail(f"{revisions} does not give the worst slack of both tables")

# Spare table and abstract check, both on this build
for path in (args.spare_table, args.spare_report):
    if not os.path.exists(path):
        fail(f"no {path}; run make check-spares")
    if os.path.getmtime(path) < os.path.getmtime(database):
        fail(f"{path} is older than {database}")
if not re.search(r"^SPARES PASS", open(args.spare_report).read(), re.M):
    fail(f"{args.spare_report} does not end in SPARES PASS")
spare_rows = open(args.spare_table).read().splitlines()
if not spare_rows or not spare_rows[0].startswith("instance,") or len(spare_rows) < 2:
    fail(f"{args.spare_table} holds no spare table")
lef_gds = os.path.join(args.out, f"{DESIGN}_lef_gds.txt")
if not os.path.exists(lef_gds):
    fail(f"no {lef_gds}")
if os.path.getmtime(lef_gds) < os.path.getmtime(database):
    fail(f"{lef_gds} is older than {database}")
if not re.search(r"^LEF-GDS PASS", open(lef_gds).read(), re.M):
    fail(f"{lef_gds} does not pass")

# Copies
pin_table = os.path.join(args.out, f"{DESIGN}_pins.csv")
if not os.path.exists(pin_table):
    fail(f"no {pin_table}")
rows = [
    (f"{DESIGN}.gds", views["gds"], "layout, streamed by KLayout from the final DEF", "-"),
    (f"{DESIGN}.lef", views["lef"], "abstract for chip floorplanning and routing", "-"),
    (f"{DESIGN}.v", views["netlist"], "gate-level netlist, without fill and decap cells", "-"),
    (f"{DESIGN}.spef", views["spef"], "parasitics, nominal extraction", "typical, 1.20 V, 25 C"),
]
rows += [(f"{DESIGN}_{corner}.spef", views["spef_" + corner],
          f"parasitics, extraction with capacitance times {corner_data['capacitance']}", corner_data["text"])
         for corner, corner_data in CORNERS.items()]
rows += [(f"{DESIGN}_{corner}.lib", views["lib_" + corner], "timing model, functional mode", corner_data["text"])
         for corner, corner_data in CORNERS.items()]
rows += [(f"{DESIGN}_{mode}.sdc", views["sdc_" + mode], "constraints, standalone", f"mode {mode}") for mode in MODES]
rows += [
    (f"{DESIGN}_pin_order.cfg", args.pin_order, "pin order file of the flow at the commit", "-"),
    (f"{DESIGN}_pins.csv", None, "pin table read from final.odb", "-"),
    (f"{DESIGN}_ir_func.txt", args.ir_func, "static IR drop, functional workload", "typical, mode func"),
    (f"{DESIGN}_ir_shift.txt", args.ir_shift, "static IR drop, shift workload", "typical, mode shift"),
    (f"{DESIGN}_lib_revisions.txt", None, "func timing with standard-cell Liberty 0.1.4 and 0.1.3",
     "setup slow, hold fast"),
    (f"{DESIGN}_lef_gds.txt", None, "abstract compared with the GDS (scripts/check_lef_gds.py)", "-"),
    (f"{DESIGN}_spares.csv", args.spare_table, f"spare cell table read from final.odb, {len(spare_rows) - 1} cells",
     "-"),
]
for name, source, _, _ in rows:
    if source:
        shutil.copyfile(source, os.path.join(args.out, name))
# Manifest
name_width = max(len(row[0]) for row in rows)
what_width = max(len(row[2]) for row in rows)
corner_width = max(len(row[3]) for row in rows)
lines = [
    f"Generated by make handoff (scripts/handoff.py) from {args.source}; do not edit.",
    "",
    f"{'file':{name_width}}  {'contents':{what_width}}  {'corner or mode':{corner_width}}  {'commit':9}  "
    f"{'run':{len(args.run)}}  bytes",
]
for name, _, what, corner in rows:
    size = os.path.getsize(os.path.join(args.out, name))
    lines.append(f"{name:{name_width}}  {what:{what_width}}  {corner:{corner_width}}  {commit:9}  {args.run}  {size}")
with open(os.path.join(args.out, "MANIFEST"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"HANDOFF PASS: {len(rows)} files in {args.out}")
