#!/usr/bin/env python3
"""Floorplan and scan targets of windflower_anc: scripts/check_floorplan.py [ODB] [--spares PLAN.csv]"""
import argparse
import csv
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    # The odb API comes with openroad's own interpreter.
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    sys.exit(subprocess.run(command).returncode)

ROOT = Path(__file__).resolve().parent.parent
SETUP = ROOT / "flow/windflower_anc/setup.tcl"
SPARE_PLAN = ROOT / "flow/windflower_anc/spares.csv"
FLOP = re.compile(r"^sg13g2_s?df")
BANKS = ["u_ref_bank", "u_coef_bank", "u_filt_bank"]
REPAIR_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
# Lane rows from south to north: orientation, and whether the row sits on a core edge
ROWS = {0: ("MX", "south"), 1: ("R0", None), 2: ("MX", None), 3: ("R0", "north")}
SIDES = [
    (r"^(clk_core|rst_core_n)$", "west"),
    (r"^smp_", "west"),
    (r"^(hclk|hresetn|ahb_)", "north"),
    (r"^(test_|clk_scan)", "south"),
]

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(("PASS " if ok else "FAIL ") + name + ("" if ok else ": " + detail))


def settings():
    values = {}
    for line in SETUP.read_text().splitlines():
        match = re.match(r"^set (\w+) (\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def reached(net):
    """Names of the nets that a net reaches through repair buffers, itself included."""
    names, nets = set(), [net]
    while nets:
        current = nets.pop()
        names.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isInputSignal() and REPAIR_CELL.match(iterm.getInst().getMaster().getName()):
                output = iterm.getInst().findITerm("X")
                if output and output.getNet() and output.getNet().getName() not in names:
                    nets.append(output.getNet())
    return names


def plain(name):
    return name.replace("\\", "")


def spare_plan(path):
    """Instance names of the spare plan, or None when it cannot be read."""
    if not path.is_file():
        check("spare plan", False, f"no plan {path}")
        return None
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not lines or not lines[0].startswith("instance,"):
        check("spare plan", False, f"no header line in {path}")
        return None
    names = set()
    for row in csv.reader(lines[1:]):
        if len(row) != 8 or not row[0].startswith("spare_"):
            check("spare plan", False, f"cannot read {path} at {','.join(row)!r}")
            return None
        names.add(row[0])
    if not names:
        check("spare plan", False, f"{path} names no spares")
        return None
    return names


def open_outputs(inst):
    return all(iterm.getNet() is None for iterm in inst.getITerms()
               if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == "OUTPUT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/windflower_anc/3_place_gp.odb")
    parser.add_argument("--spares", default=str(SPARE_PLAN), help="spare cell plan")
    args = parser.parse_args()
    odb_path = Path(args.odb)
    flow = settings()
    spares = spare_plan(Path(args.spares))
    if spares is None:
        return
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(odb_path)) if odb_path.is_file() else None
    if db is None:
        check("database", False, f"cannot read {odb_path}")
        return
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Outline and utilization
    target = float(flow["target_utilization"])
    aspect = float(flow["aspect_ratio"])
    core_w, core_h = core.dx() / um, core.dy() / um
    site = next(iter(block.getRows())).getSite()
    site_w, row_h = site.getWidth() / um, site.getHeight() / um
    # 3:2 to within one site and one row: some exact 3:2 rectangle lies that close in x and in y
    for name, box in (("core", core), ("die", die)):
        width, height = box.dx() / um, box.dy() / um
        error = abs(height - width / aspect)
        check(f"{name} 3:2 within a site and a row", error <= row_h + site_w / aspect + 1e-6,
              f"{width:.2f} x {height:.2f} um, ratio {width / height:.4f}")
    check("die holds core", die.xMin() < core.xMin() and die.yMin() < core.yMin()
          and die.xMax() > core.xMax() and die.yMax() > core.yMax(), "core touches the die edge")
    # The floorplan holds no buffers (synthesis buffers are removed there), so leaving out buffers and delay
    # cells gives the floorplan's figure at later stages too. The outline was fixed on the synthesis of the
    # frozen RTL, so the spares are left out of the utilization and given as a share of their own.
    def cell_area(selection):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in selection) / um**2

    area = cell_area(inst for inst in insts
                     if not REPAIR_CELL.match(inst.getMaster().getName()) and inst.getName() not in spares)
    utilization = area / (core_w * core_h)
    check(f"utilization {100 * target:.0f}% within a point", abs(utilization - target) <= 0.01,
          f"{100 * utilization:.1f}%")
    standard = cell_area(inst for inst in insts if not inst.getMaster().isBlock()
                         and not inst.getMaster().getName().startswith("sg13g2_fill_"))
    spare_area = cell_area(inst for inst in insts if inst.getName() in spares)
    print(f"utilization {100 * utilization:.1f}% without the spares, spares {spare_area:.0f} um2, "
          f"{100 * spare_area / standard:.2f}% of the {standard:.0f} um2 of standard cells (fillers left out)")

    # Macro rows
    lanes = {}
    for inst in macros:
        match = re.match(r"^gen_lane\[(\d+)\]\.u_lane\.(\w+)\.u_macro$", plain(inst.getName()))
        if not match or match.group(2) not in BANKS:
            check("macro names", False, plain(inst.getName()))
            continue
        lanes.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    check("twelve banks in four lanes", len(macros) == 12 and all(len(lanes.get(j, {})) == 3 for j in range(4)),
          f"{len(macros)} macros")
    channel = float(flow["macro_channel"])
    for lane, (orientation, edge) in ROWS.items():
        row = lanes.get(lane, {})
        if len(row) != 3:
            continue
        boxes = [row[bank].getBBox() for bank in BANKS]
        check(f"lane {lane} orientation {orientation}", all(row[b].getOrient() == orientation for b in BANKS),
              " ".join(row[b].getOrient() for b in BANKS))
        check(f"lane {lane} one row", len({box.yMin() for box in boxes}) == 1, "banks at different heights")
        gaps = [(boxes[i + 1].xMin() - boxes[i].xMax()) / um for i in range(2)]
        check(f"lane {lane} west to east with {channel:.0f} um channels",
              all(channel <= gap < channel + 1 for gap in gaps), f"gaps {gaps}")
        check(f"lane {lane} flush east", 0 <= (core.xMax() - boxes[2].xMax()) / um < 1,
              f"{(core.xMax() - boxes[2].xMax()) / um:.2f} um from the core edge")
        if edge == "south":
            check("lane 0 on the south core edge", boxes[0].yMin() == core.yMin(), "")
        if edge == "north":
            check("lane 3 on the north core edge", 0 <= (core.yMax() - boxes[0].yMax()) / um < 1, "")
        grid = db.getTech().getManufacturingGrid()
        check(f"lane {lane} on grid", all(v % grid == 0 for b in BANKS for v in row[b].getLocation()), "")
    if all(len(lanes.get(j, {})) == 3 for j in (1, 2)):
        gap = (lanes[2]["u_coef_bank"].getBBox().yMin() - lanes[1]["u_coef_bank"].getBBox().yMax()) / um
        want = float(flow["lane_gap"])
        check(f"lanes 1 and 2 back to back {want:.0f} um apart", want <= gap < want + 1, f"{gap:.2f} um")

    # Keep-outs: a hard halo round every macro, no row under it, soft blockages in the channels
    halo = round(float(flow["macro_halo"]) * um)
    blockages = list(block.getBlockages())
    hard = [b.getBBox() for b in blockages if not b.isSoft()]
    soft = [b.getBBox() for b in blockages if b.isSoft()]
    for inst in macros:
        box = inst.getBBox()
        covered = any(h.xMin() <= box.xMin() - halo and h.yMin() <= box.yMin() - halo
                      and h.xMax() >= box.xMax() + halo and h.yMax() >= box.yMax() + halo for h in hard)
        check(f"halo {plain(inst.getName())}", covered, "no hard blockage over the macro and its halo")
    rows_in_halo = 0
    for row in block.getRows():
        r = row.getBBox()
        for inst in macros:
            box = inst.getBBox()
            if (r.xMin() < box.xMax() + halo and box.xMin() - halo < r.xMax()
                    and r.yMin() < box.yMax() + halo and box.yMin() - halo < r.yMax()):
                rows_in_halo += 1
    check("no rows under macros or halos", rows_in_halo == 0, f"{rows_in_halo} rows")
    check("soft blockages in the eight channels", len(soft) >= 8, f"{len(soft)} soft blockages")

    # Pin sides
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for pattern, s in SIDES if re.search(pattern, name)), None)
        box = bterm.getBBox()
        at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if side is None or not at[side]:
            wrong.append(name)
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                layer = pin_box.getTechLayer().getName()
                if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
                    wrong.append(f"{name} on {layer}")
    check("pin sides and layers", not wrong, ", ".join(wrong[:8]))
    clock = block.findBTerm("clk_core")
    if clock:
        corner = (clock.getBBox().yMin() - core.yMin()) / um
        check("clk_core at the south-west corner", clock.getBBox().xMin() == die.xMin() and corner < 60,
              f"{corner:.1f} um up the west edge")

    # Routing layers of the flow
    check("signal layers Metal1 to Metal5", flow.get("signal_layers") == "Metal1-Metal5",
          flow.get("signal_layers", "unset"))

    # Scan chains: traced in the database, groups from the chain list
    chains = int(flow["scan_chains"])
    lengths = []
    broken = []
    chained = set()
    for chain in range(chains):
        bterm = block.findBTerm(f"test_si[{chain}]")
        end = block.findBTerm(f"test_so[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            if end is not None and end.getNet() is not None and end.getNet().getName() in reached(net):
                break
            step = None
            nets = [net]
            while nets and step is None:
                for iterm in nets.pop().getITerms():
                    pin = iterm.getMTerm().getName()
                    cell = iterm.getInst().getMaster().getName()
                    if pin == "SCD" or (pin == "D" and cell == flow["lockup_master"]):
                        step = iterm
                        break
                    # repair buffers on the shift path are followed through
                    if iterm.isInputSignal() and REPAIR_CELL.match(cell):
                        output = iterm.getInst().findITerm("X")
                        if output and output.getNet():
                            nets.append(output.getNet())
            if step is None:
                net = None
                break
            if step.getMTerm().getName() == "SCD":
                length += 1
                chained.add(step.getInst().getName())
            net = step.getInst().findITerm("Q").getNet()
        if net is None:
            broken.append(chain)
        lengths.append(length)
    check(f"{chains} chains from test_si to test_so", not broken, f"broken chains {broken}")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check("chains within 5%", spread <= 0.05, f"lengths {min(lengths)} to {max(lengths)}")
    # Spare flops of the plan are on no chain while their outputs are open. One that drives a net has been
    # put to use and must be stitched in.
    flops = [inst for inst in insts if FLOP.match(inst.getMaster().getName())]
    idle = {inst.getName() for inst in flops if inst.getName() in spares and open_outputs(inst)}
    accounted = chained | idle
    unchained = [plain(inst.getName()) for inst in flops if inst.getName() not in accounted]
    print(f"flops {len(flops)}, {len(chained)} on chains, {len(idle)} spares of the plan with open outputs")
    check("every flop on a chain but the idle spares", not unchained,
          f"{len(unchained)} flops on no chain: {', '.join(sorted(unchained)[:8])}")
    chain_file = odb_path.parent / "scan_chains.txt"
    if chain_file.exists():
        groups = Counter(re.match(r"^\s+(G\d+) ", line).group(1)
                         for line in chain_file.read_text().splitlines() if re.match(r"^\s+G\d+ ", line))
        total = sum(groups.values())
        worst = max(groups.values()) if groups else 0
        check("at least four shift groups", len(groups) >= 4, f"{len(groups)} groups")
        check("no group over a quarter of the scan flops", total > 0 and worst <= total / 4,
              f"{dict(groups)} of {total}")
    else:
        check("chain list", False, f"{chain_file} is missing")


main()
failed = results.count(False)
print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
