#!/usr/bin/env python3
"""Write the spare cell plan (flow/windflower_anc/spares.csv) from the fixed outline and macro rows."""
import argparse
import math
import sys

# Outline, rows and sites of the frozen floorplan, in um from the die's south-west corner
CORE = (16.80, 11.34, 2205.60, 1470.42)
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
WEST_EAST_EDGE = 572.24
BANDS = {"A": (158.31, 583.88), "B": (897.93, 1323.08)}

# Grid of groups: columns by rows in each region
WEST_GRID = (4, 8)
BAND_GRID = (7, 3)

# One group in two rows, west to east. Each input is tied to the group's own tie cell named in the list.
LOWER_ROW = [
    ("dff_0", "sg13g2_sdfrbpq_1", {"D": "lo_3", "SCD": "lo_3", "RESET_B": "hi", "SCE": "test_se", "CLK": "clock"}),
    ("dff_1", "sg13g2_sdfrbpq_1", {"D": "lo_3", "SCD": "lo_3", "RESET_B": "hi", "SCE": "test_se", "CLK": "clock"}),
    ("tielo_3", "sg13g2_tielo", {"L_LO": "lo_3"}),
    ("diode_0", "sg13g2_antennanp", {"A": "lo_3"}),
    ("diode_1", "sg13g2_antennanp", {"A": "lo_3"}),
    ("tiehi", "sg13g2_tiehi", {"L_HI": "hi"}),
]
UPPER_ROW = [
    ("tielo_0", "sg13g2_tielo", {"L_LO": "lo_0"}),
    ("inv_0", "sg13g2_inv_2", {"A": "lo_0"}),
    ("inv_1", "sg13g2_inv_2", {"A": "lo_0"}),
    ("nand2", "sg13g2_nand2_1", {"A": "lo_0", "B": "lo_0"}),
    ("nor2", "sg13g2_nor2_1", {"A": "lo_0", "B": "lo_0"}),
    ("and2", "sg13g2_and2_1", {"A": "lo_0", "B": "lo_0"}),
    ("tielo_1", "sg13g2_tielo", {"L_LO": "lo_1"}),
    ("or2", "sg13g2_or2_1", {"A": "lo_1", "B": "lo_1"}),
    ("xor2", "sg13g2_xor2_1", {"A": "lo_1", "B": "lo_1"}),
    ("mux2", "sg13g2_mux2_1", {"A0": "lo_1", "A1": "lo_1", "S": "lo_1"}),
    ("buf", "sg13g2_buf_8", {"A": "lo_1"}),
    ("tielo_2", "sg13g2_tielo", {"L_LO": "lo_2"}),
    ("a21oi", "sg13g2_a21oi_1", {"A1": "lo_2", "A2": "lo_2", "B1": "lo_2"}),
    ("o21ai", "sg13g2_o21ai_1", {"A1": "lo_2", "A2": "lo_2", "B1": "lo_2"}),
]
WIDTHS = {
    "sg13g2_sdfrbpq_1": 16.80, "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92, "sg13g2_inv_2": 1.92,
    "sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92, "sg13g2_and2_1": 2.40, "sg13g2_or2_1": 2.40,
    "sg13g2_xor2_1": 3.84, "sg13g2_mux2_1": 4.80, "sg13g2_buf_8": 6.24, "sg13g2_a21oi_1": 2.40,
    "sg13g2_o21ai_1": 2.40, "sg13g2_antennanp": 1.44,
}


def grid(x0, y0, x1, y1, columns, rows):
    return [(x0 + (x1 - x0) * (2 * i + 1) / (2 * columns), y0 + (y1 - y0) * (2 * j + 1) / (2 * rows))
            for j in range(rows) for i in range(columns)]


def groups():
    centres = [("west", x, y) for x, y in grid(CORE[0], CORE[1], WEST_EAST_EDGE, CORE[3], *WEST_GRID)]
    for band, (low, high) in BANDS.items():
        centres += [(f"band{band}", x, y) for x, y in grid(WEST_EAST_EDGE, low, CORE[2], high, *BAND_GRID)]
    return centres


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def plan_rows():
    rows = []
    for number, (region, cx, cy) in enumerate(groups()):
        group = f"g{number:02d}"
        # The lower row sits just below the centre, so the group's two rows straddle it.
        row = round((cy - ROW_HEIGHT - CORE[1]) / ROW_HEIGHT)
        for level, cells in enumerate((LOWER_ROW, UPPER_ROW)):
            width = sum(WIDTHS[master] for _, master, _ in cells)
            x = snap(cx - width / 2, CORE[0], SITE_WIDTH)
            y = CORE[1] + (row + level) * ROW_HEIGHT
            orient = "MX" if (row + level) % 2 else "R0"
            for name, master, pins in cells:
                connections = " ".join(f"{pin}={net}" for pin, net in pins.items())
                rows.append((f"spare_{group}_{name}", master, group, region, f"{x:.2f}", f"{y:.2f}", orient,
                             connections))
                x += WIDTHS[master]
    return rows


def largest_distance(step=2.0):
    """Largest distance from a standard-cell site to the nearest group centre, on a grid of sample points."""
    centres = [(x, y) for _, x, y in groups()]
    regions = [(CORE[0], CORE[1], WEST_EAST_EDGE, CORE[3])]
    regions += [(WEST_EAST_EDGE, low, CORE[2], high) for low, high in BANDS.values()]
    worst = (0.0, None)
    for x0, y0, x1, y1 in regions:
        nx, ny = int((x1 - x0) / step) + 1, int((y1 - y0) / step) + 1
        for i in range(nx):
            x = min(x0 + i * step, x1)
            for j in range(ny):
                y = min(y0 + j * step, y1)
                distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                if distance > worst[0]:
                    worst = (distance, (x, y))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()
    rows = plan_rows()
    area = sum(WIDTHS[row[1]] * ROW_HEIGHT for row in rows)
    distance, point = largest_distance()
    with open(args.out, "w") as out:
        out.write("# Spare cell plan, written by scripts/spare_plan.py; x and y are the cell's lower-left corner in um\n")
        out.write("# from the die's south-west corner, and each connection is PIN=NET of the group (lo_N, hi) or\n")
        out.write("# test_se, or clock (the clock of the nearest chained flop's shift group).\n")
        out.write("instance,master,group,region,x,y,orient,connections\n")
        for row in rows:
            out.write(",".join(row) + "\n")
    print(f"spare_plan: {len(groups())} groups, {len(rows)} cells, {area:.0f} um2, "
          f"largest distance {distance:.1f} um at ({point[0]:.1f}, {point[1]:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
