"""Utilization, die aspect and SLVT share of lacebark_cce, placed and routed."""

import argparse
import csv
import re
import sys
from pathlib import Path

import odb

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL area {message}")
    sys.exit(1)


def verdict(limit, passed):
    if limit == "reported":
        return "reported"
    return "pass" if passed else "FAIL"


def load(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db, db.getChip().getBlock()


def measure(path):
    db, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    core_area = core.dx() * core.dy() / dbu / dbu
    if width <= 0 or height <= 0 or core_area <= 0:
        fail(f"{path} has no die or core outline")

    # Cells by kind. Fillers and decaps are fill, so they count nowhere.
    # Taps occupy row sites, so they count towards utilization but not
    # towards the SLVT share, which is about logic cells.
    macro_area = 0.0
    tap_area = 0.0
    macros = 0
    taps = 0
    fill = 0
    by_flavour = {name: [0, 0.0] for name in FLAVOURS.values()}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += 1
            macro_area += area
            continue
        if master.isFiller() or name.startswith(("FILLER", "DECAP")):
            fill += 1
            continue
        if name.startswith("TAPCELL") or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            taps += 1
            tap_area += area
            continue
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if flavour is None:
            fail(f"cell {inst.getName()} has master {name}, of no known threshold flavour")
        counts = by_flavour[FLAVOURS[flavour.group(1)]]
        counts[0] += 1
        counts[1] += area

    cells = sum(count for count, _ in by_flavour.values())
    if cells == 0:
        fail(f"{path} holds no standard cells")
    cell_area = sum(area for _, area in by_flavour.values())
    print(f"database       {path}")
    print(f"die            {width:.2f} x {height:.2f} um, core {core_area:.0f} um2")
    print(f"macros         {macros}, {macro_area:.0f} um2")
    print(f"logic cells    {cells}, {cell_area:.0f} um2")
    print(f"taps           {taps}, {tap_area:.0f} um2 (counted in utilization only)")
    print(f"fill           {fill} fillers and decaps (not counted)")
    for name, (count, area) in by_flavour.items():
        print(f"{name:<14} {count} cells ({100 * count / cells:.1f}%), {area:.0f} um2 ({100 * area / cell_area:.1f}%)")
    return {
        "utilization": 100 * (cell_area + tap_area + macro_area) / core_area,
        "aspect": width / height,
        "slvt": 100 * by_flavour["SLVT"][0] / cells,
        "flavours": by_flavour,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed database, before the clock tree")
    parser.add_argument("--routed", required=True, help="final database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    parser.add_argument("--max-slvt", type=float, default=32.0)
    args = parser.parse_args()

    # The outline was sized from the placed netlist at 53%, so utilization is
    # judged there. The tree, hold buffers and gate copies come on top, and
    # the routed figure is reported beside it.
    placed = measure(args.placed)
    routed = measure(args.routed)
    utilization = placed["utilization"]
    results = [
        ("utilization_pct", utilization, f"{args.utilization} +- {args.utilization_tolerance} (placed)",
         abs(utilization - args.utilization) <= args.utilization_tolerance),
        ("routed_utilization_pct", routed["utilization"], "reported", True),
        ("aspect", routed["aspect"], f"{args.aspect} +- {args.aspect_tolerance}",
         abs(routed["aspect"] - args.aspect) <= args.aspect_tolerance),
        ("slvt_cells_pct", routed["slvt"], f"at most {args.max_slvt}", routed["slvt"] <= args.max_slvt),
    ]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "area.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["figure", "measured", "limit", "result"])
        for figure, value, limit, passed in results:
            writer.writerow([figure, f"{value:.3f}", limit, verdict(limit, passed)])
    with open(out / "area_flavours.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["flavour", "cells", "area_um2"])
        for name, (count, area) in routed["flavours"].items():
            writer.writerow([name, count, f"{area:.1f}"])

    for figure, value, limit, passed in results:
        print(f"{figure:<22} {value:.3f}, limit {limit}: {verdict(limit, passed)}")
    misses = [f"{figure} {value:.3f}" for figure, value, _, passed in results if not passed]
    if misses:
        fail(", ".join(misses))
    print(f"PASS area utilization {utilization:.1f}% placed, {routed['utilization']:.1f}% routed,"
          f" aspect {routed['aspect']:.3f} slvt {routed['slvt']:.1f}%")


if __name__ == "__main__":
    main()
