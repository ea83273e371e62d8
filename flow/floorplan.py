#!/usr/bin/env python3
"""Outline, SRAM places and offset-update areas of lacebark_cce, written for the flow's hooks."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.53
ASPECT = 1.6

# Standard-cell area in um2 that the core is sized for. Synthesis gives 8,018
# um2 of cells, and scan flops, taps, port buffers and the scan-enable tree take
# the placed design to 9,260 um2. The figure is set a little above that, so that
# the placed design fills 52.5% and stays inside the floorplan's 53 +- 1% while
# the routed block, with its tree, repair and hold cells, grows the least.
CELL_AREA = 9487.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN_X = 20 * SITE_WIDTH
# 2.16 um is both 8 rows and 45 M4 tracks, so macros on this grid keep their pins on track
MARGIN_Y = 8 * ROW_HEIGHT
MACRO_GRID_Y = 8 * ROW_HEIGHT

# The plan's floorplan is drawn on a 270 um wide die; its x positions scale with the die
PLAN_WIDTH = 270.0
SENSOR_STRIP = 32.0
BANK_BLOCK_EAST = 130.0
ROW_BUFFER_EAST = 255.0
BANK_CHANNEL = 29.0
ROW_BUFFER_CHANNEL = 10.0

ROW_BUFFERS = ["u_rowbuf0", "u_rowbuf1", "u_rowbuf2"]


PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))


def macro_size(name):
    lef = PLATFORM_DIR / "lef" / f"{name}.lef"
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
    if not found:
        sys.exit(f"floorplan.py: no SIZE in {lef}")
    return float(found.group(1)), float(found.group(2))


def snap(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def outline(cell_area, macro_area):
    """Die of ASPECT to 1 whose core holds cells and macros at UTILIZATION."""
    core_area = (cell_area + macro_area) / UTILIZATION
    # (1.6 h - 2 mx)(h - 2 my) = core_area, solved for the die height h
    a = ASPECT
    b = -(2 * MARGIN_X + 2 * MARGIN_Y * ASPECT)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(height - 2 * MARGIN_Y, ROW_HEIGHT)
    height = core_height + 2 * MARGIN_Y
    width = snap(ASPECT * height, SITE_WIDTH)
    return width, height


def plan(cell_area):
    bank_w, bank_h = macro_size("fakeram7_64x256")
    row_w, row_h = macro_size("fakeram7_256x256")
    macro_area = 4 * bank_w * bank_h + 3 * row_w * row_h
    width, height = outline(cell_area, macro_area)
    core = (MARGIN_X, MARGIN_Y, width - MARGIN_X, height - MARGIN_Y)
    scale = width / PLAN_WIDTH
    centre_y = height / 2

    def on_grid_x(x):
        return snap(x, SITE_WIDTH, MARGIN_X)

    def on_grid_y(y, up=False):
        steps = (y - MARGIN_Y) / MACRO_GRID_Y
        return MARGIN_Y + (math.ceil(steps - 1e-9) if up else round(steps)) * MACRO_GRID_Y

    macros = {}

    # Bank block: u_bank0 and u_bank1 mirrored with pins east, u_bank2 and
    # u_bank3 upright with pins west, facing each other across the channel
    west_x = on_grid_x(SENSOR_STRIP * scale)
    east_x = on_grid_x(west_x + bank_w + BANK_CHANNEL)
    # The upper macro of a stack goes to the next grid step, leaving a gap too
    # small for a row.
    stack_y = on_grid_y(centre_y - bank_h)
    upper_y = on_grid_y(stack_y + bank_h, up=True)
    macros["u_bank0"] = (west_x, stack_y, "MY")
    macros["u_bank1"] = (west_x, upper_y, "MY")
    macros["u_bank2"] = (east_x, stack_y, "R0")
    macros["u_bank3"] = (east_x, upper_y, "R0")
    stack_top = upper_y + bank_h
    if east_x + bank_w > BANK_BLOCK_EAST * scale + 1e-6:
        sys.exit("floorplan.py: the bank block runs past its region")

    # Row buffers side by side, all mirrored with pins east into their own channel
    row_y = on_grid_y(centre_y - row_h / 2)
    span = 3 * row_w + 2 * ROW_BUFFER_CHANNEL
    first_x = on_grid_x(ROW_BUFFER_EAST * scale - span)
    for index, name in enumerate(ROW_BUFFERS):
        macros[name] = (on_grid_x(first_x + index * (row_w + ROW_BUFFER_CHANNEL)), row_y, "MY")

    # Offset-update areas above and below the bank stacks, over the bank block's width
    update_areas = [
        (west_x, stack_top, east_x + bank_w, core[3]),
        (west_x, core[1], east_x + bank_w, stack_y),
    ]

    return {
        "die": (0.0, 0.0, width, height),
        "core": core,
        "macros": macros,
        "macro_area": macro_area,
        "cell_area": cell_area,
        "update_areas": update_areas,
    }


def synthesized_area(stat_file):
    """Standard-cell area in a Yosys stat report, macros taken out."""
    text = Path(stat_file).read_text()
    chip = re.findall(r"Chip area for (?:top )?module '\\?lacebark_cce':\s*([\d.]+)", text)
    if not chip:
        sys.exit(f"floorplan.py: no chip area in {stat_file}")
    macros = 0.0
    for name in ("fakeram7_64x256", "fakeram7_256x256"):
        count = re.search(rf"^\s+(\d+)\s+[\d.E+-]+\s+{name}\s*$|^\s+{name}\s+(\d+)", text, re.M)
        lib_area = re.search(r"area\s*:\s*([\d.]+)", (PLATFORM_DIR / "lib" / "NLDM" / f"{name}.lib").read_text())
        if count and lib_area:
            macros += int(count.group(1) or count.group(2)) * float(lib_area.group(1))
    return float(chip[-1]) - macros


def box(values):
    return "{" + " ".join(f"{v:.3f}" for v in values) + "}"


def write(result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    die, core = result["die"], result["core"]
    (folder / "outline.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
    )
    lines = [
        f"set plan(die) {box(die)}",
        f"set plan(core) {box(core)}",
        f"set plan(update_areas) {{{' '.join(box(b) for b in result['update_areas'])}}}",
    ]
    for name, (x, y, orient) in result["macros"].items():
        lines.append(f"set plan(macro,{name}) {{{x:.3f} {y:.3f} {orient}}}")
    (folder / "plan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, help="folder for outline.mk and plan.tcl")
    parser.add_argument("--cell-area", type=float, default=CELL_AREA, help="standard-cell area in um2")
    parser.add_argument("--synth-stat", help="Yosys stat report: print the outline that its area would need")
    args = parser.parse_args()

    result = plan(args.cell_area)
    die = result["die"]
    core_area = (result["core"][2] - result["core"][0]) * (result["core"][3] - result["core"][1])
    utilization = (result["cell_area"] + result["macro_area"]) / core_area
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, aspect {die[2] / die[3]:.3f}, core {core_area:.0f} um2, "
          f"cells {result['cell_area']:.0f} um2 + macros {result['macro_area']:.0f} um2 = {100 * utilization:.1f}%")

    if args.synth_stat:
        area = synthesized_area(args.synth_stat)
        other = plan(area)
        print(f"synthesized cells {area:.0f} um2 would give a die of {other['die'][2]:.3f} x {other['die'][3]:.3f} um")

    if args.out:
        write(result, args.out)


if __name__ == "__main__":
    main()
