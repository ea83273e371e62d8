"""Holds a placed lacebark_cce database and the flow settings to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python -exit flow/scripts/check_floorplan.py PLACED.odb
"""

import re
import sys
from pathlib import Path

import odb

FLOW_DIR = Path(__file__).resolve().parent.parent

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
TOP_LAYER = "M7"
PLAN_WIDTH = 270.0
BANK_CHANNEL = 29.0
ROW_BUFFER_CHANNEL = 10.0
HALO = (2.0, 1.0)
CHANNEL_DENSITY = 60.0

failures = []


def check(condition, what):
    print(f"{'pass' if condition else 'FAIL'}  {what}")
    if not condition:
        failures.append(what)


def bits(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def members(region):
    return [inst for group in region.getGroups() for inst in group.getInsts()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit check_floorplan.py PLACED.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def microns(rect):
        return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    die = microns(block.getDieArea())
    core = microns(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]

    # Flow settings
    config = (FLOW_DIR / "config.mk").read_text()
    layer = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    check(layer is not None and layer.group(1) == TOP_LAYER, f"flow routes signals up to {TOP_LAYER}")
    check(re.search(r"^override export DONT_USE_CELLS\b.*\bDFFHQx4", config, re.M) is not None,
          "synthesis keeps off DFFHQx4, which has no scan twin")
    generator = (FLOW_DIR / "floorplan.py").read_text()
    check(re.search(r"^UTILIZATION = 0\.53$", generator, re.M) and re.search(r"^ASPECT = 1\.6$", generator, re.M),
          "floorplan generator aims at 53% and 1.6 to 1")

    # Outline and utilization
    aspect = width / height
    check(abs(aspect - ASPECT) < 0.01, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        if not inst.isPlaced():
            unplaced += 1
        used += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100 * used / core_area
    check(unplaced == 0, f"{unplaced} instances unplaced")
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% (cells, taps and macros over {core_area:.0f} um2 of core)")

    regions = {region.getName(): region for region in block.getRegions()}

    # Macros
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            role = re.search(r"(?:^|[./])(u_bank\d|u_rowbuf\d)[./]", inst.getName())
            if role:
                macros[role.group(1)] = inst
    check(sorted(macros) == ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_rowbuf0", "u_rowbuf1", "u_rowbuf2"],
          f"seven SRAMs found by name: {', '.join(sorted(macros))}")
    if len(macros) == 7:
        box = {name: microns(inst.getBBox()) for name, inst in macros.items()}
        orient = {name: inst.getOrient() for name, inst in macros.items()}
        scale = width / PLAN_WIDTH
        for name in ("u_bank0", "u_bank1", "u_rowbuf0", "u_rowbuf1", "u_rowbuf2"):
            check(orient[name] == "MY", f"{name} mirrored (MY), pins east: {orient[name]}")
        for name in ("u_bank2", "u_bank3"):
            check(orient[name] == "R0", f"{name} upright (R0), pins west: {orient[name]}")
        for name, (x0, y0, x1, y1) in box.items():
            check(macros[name].getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed in place")
            check(core[0] <= x0 and core[1] <= y0 and x1 <= core[2] and y1 <= core[3], f"{name} inside the core")
            region = (32, 130) if name.startswith("u_bank") else (135, 255)
            check(region[0] * scale - 1 <= x0 and x1 <= region[1] * scale + 1,
                  f"{name} at x {x0:.1f} to {x1:.1f}, within {region[0] * scale:.1f} to {region[1] * scale:.1f}")
        check(abs(box["u_bank0"][0] - box["u_bank1"][0]) < 0.01 and box["u_bank0"][3] <= box["u_bank1"][1],
              "u_bank1 stacked on u_bank0")
        check(abs(box["u_bank2"][0] - box["u_bank3"][0]) < 0.01 and box["u_bank2"][3] <= box["u_bank3"][1],
              "u_bank3 stacked on u_bank2")
        channel = box["u_bank2"][0] - box["u_bank0"][2]
        check(channel >= BANK_CHANNEL - 0.01, f"bank channel {channel:.2f} um")
        rows = [box[f"u_rowbuf{index}"] for index in range(3)]
        for left, right in zip(rows, rows[1:]):
            gap = right[0] - left[2]
            check(gap >= ROW_BUFFER_CHANNEL - 0.01, f"row-buffer channel {gap:.2f} um")
            check(abs(left[1] - right[1]) < 0.01, "row buffers side by side")
        middle = (die[1] + die[3]) / 2
        check(all(abs((r[1] + r[3]) / 2 - middle) < 3 for r in rows), "row buffers at mid-height")
        names = list(box)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                check(not overlaps(box[first], box[second]), f"{first} clear of {second}")

        # Keep-outs: halos free of rows, channels not overfilled
        grown = [(x0 - HALO[0], y0 - HALO[1], x1 + HALO[0], y1 + HALO[1]) for x0, y0, x1, y1 in box.values()]
        crowded = [row.getName() for row in block.getRows()
                   if any(overlaps(microns(row.getBBox()), halo) for halo in grown)]
        check(not crowded, f"no row within {HALO[0]} x {HALO[1]} um of a macro ({len(crowded)} found)")
        def density(area):
            used = 0.0
            for inst in block.getInsts():
                x0, y0, x1, y1 = microns(inst.getBBox())
                if not inst.getMaster().isBlock() and area[0] <= x0 and x1 <= area[2] and area[1] <= y0 and y1 <= area[3]:
                    used += (x1 - x0) * (y1 - y0)
            return 100 * used / ((area[2] - area[0]) * (area[3] - area[1]))

        bank_channel = (box["u_bank0"][2], box["u_bank0"][1], box["u_bank2"][0], box["u_bank3"][3])
        filled = density(bank_channel)
        check(filled <= CHANNEL_DENSITY, f"bank channel {filled:.0f}% full")
        for left, right in zip(rows, rows[1:]):
            filled = density((left[2], left[1], right[0], left[3]))
            check(filled <= CHANNEL_DENSITY, f"row-buffer channel at x {left[2]:.1f} {filled:.0f}% full")

        # Offset update below and above the bank stacks, never in the channel
        for half in ("low", "high"):
            update = regions.get(f"update_{half}")
            check(update is not None and len(members(update)) > 0, f"offset-update region update_{half} holds registers")
            if update is None:
                continue
            areas = [microns(boundary) for boundary in update.getBoundaries()]
            check(areas and not any(overlaps(area, bank_channel) for area in areas),
                  f"update_{half} clear of the bank channel")
            inside = 0
            for inst in members(update):
                x0, y0, x1, y1 = microns(inst.getBBox())
                inside += any(a[0] <= x0 and x1 <= a[2] and a[1] <= y0 and y1 <= a[3] for a in areas)
            check(inside == len(members(update)), f"{inside} of {len(members(update))} update_{half} cells inside it")

    # Pins
    expected = {
        "west": bits("rx_data", 0, 95) + ["rx_clk", "rx_rst_n"] + bits("rx_data", 96, 191),
        "east": bits("out_data", 0, 127)
        + ["out_valid", "out_ready", "out_row_start", "out_row_end", "out_frame_start", "out_frame_end"]
        + bits("out_row", 0, 12) + bits("out_data", 128, 255),
        "north": bits("apb_paddr", 0, 13) + ["apb_psel", "apb_penable", "apb_pwrite"] + bits("apb_pwdata", 0, 31)
        + ["apb_clk", "apb_rst_n"] + bits("apb_prdata", 0, 31) + ["apb_pready", "apb_pslverr"],
        "south": bits("scan_in", 0, 7) + bits("scan_out", 0, 7) + ["core_rst_n", "core_clk", "scan_en"]
        + bits("scan_in", 8, 15) + bits("scan_out", 8, 15),
    }
    found = {side: [] for side in expected}
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layers.add(shape.getTechLayer().getName())
                x0, y0, x1, y1 = microns(shape)
                if x0 <= die[0] + 0.001:
                    found["west"].append(((y0 + y1) / 2, bterm.getName()))
                elif x1 >= die[2] - 0.001:
                    found["east"].append(((y0 + y1) / 2, bterm.getName()))
                elif y1 >= die[3] - 0.001:
                    found["north"].append(((x0 + x1) / 2, bterm.getName()))
                elif y0 <= die[1] + 0.001:
                    found["south"].append(((x0 + x1) / 2, bterm.getName()))
    for side, names in expected.items():
        placed = [name for _, name in sorted(found[side])]
        check(placed == names, f"{side} pins in order ({len(placed)} of {len(names)})")
    top = db.getTech().findLayer(TOP_LAYER).getRoutingLevel()
    check(all(db.getTech().findLayer(name).getRoutingLevel() <= top for name in layers),
          f"signal pins on {', '.join(sorted(layers))}")

    # Capture flops beside their west pins, found from each pin's net through the port buffer
    far = []
    for bit in range(192):
        bterm = block.findBTerm(f"rx_data[{bit}]")
        pin = microns(bterm.getBBox())
        net, flop = bterm.getNet(), None
        for _ in range(3):
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getMaster().isSequential():
                flop = inst if loads[0].getMTerm().getName() == "D" else None
                break
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if len(outputs) == 1 else None
            if net is None:
                break
        if flop is None:
            far.append(f"rx_data[{bit}] reaches no single capture flop")
            continue
        x0, y0, x1, y1 = microns(flop.getBBox())
        if x0 - core[0] > 3.0 or abs((y0 + y1) / 2 - (pin[1] + pin[3]) / 2) > 1.5 or flop.getPlacementStatus() != "FIRM":
            far.append(f"{flop.getName()} at {x0:.2f} {y0:.2f}")
    check(not far, f"192 capture flops fixed within 3 um of the west edge and 1.5 um of their pins ({len(far)} not)")
    for line in far[:5]:
        print(f"      {line}")

    # Scan: every register a scan flop, every clock gate opened by scan_en
    # through the enable's buffer tree
    reached = {}

    def from_scan_enable(net):
        seen = []
        while net is not None and net.getName() not in reached:
            seen.append(net.getName())
            if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
                net = None
                result = True
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            inst = drivers[0].getInst() if len(drivers) == 1 else None
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()] if inst else []
            if inst is None or not inst.getMaster().getName().startswith("BUF") or len(inputs) != 1:
                net = None
                result = False
                break
            net = inputs[0].getNet()
        else:
            result = reached[net.getName()] if net is not None else False
        for name in seen:
            reached[name] = result
        return result

    plain, off_enable, gates = [], [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        name = master.getName()
        if name.startswith("ICG"):
            gates += 1
        elif not name.startswith("SDF"):
            plain.append(inst.getName())
            continue
        if not from_scan_enable(inst.findITerm("SE").getNet()):
            off_enable.append(inst.getName())
    check(not plain, f"every register is a scan flop ({len(plain)} are not)")
    check(gates > 0 and not off_enable, f"{gates} clock gates and every scan flop have SE on scan_en ({len(off_enable)} do not)")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


main()
