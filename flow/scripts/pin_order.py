"""Pin table of a routed lacebark_cce database, held to the order that pins.tcl places."""

import argparse
import csv
import sys
import textwrap
from pathlib import Path

import openroad

SIDES = ["west", "east", "north", "south"]
# pins.tcl snaps every location to the 0.048 um track grid, so a pin that has
# not moved since sits exactly there. 2 nm allows for rounding to database units.
ALONG_TOLERANCE = 0.002


def fail(message):
    print(f"FAIL pin_order {message}")
    sys.exit(1)


def tcl(design, command):
    # A Tcl error inside evalTclString ends the session with status 0, so every
    # command is caught here and turned into a failure.
    status = design.evalTclString(f"catch {{{command}}} ::tcl_result")
    result = design.evalTclString("set ::tcl_result")
    if status != "0":
        fail(f"{command.strip().splitlines()[0]}: {result}")
    return result


def placed_pins(block):
    """Signal pins found on the die edge: name, direction, side, layer and centre in um."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(shapes) != 1:
            fail(f"{bterm.getName()} has {len(shapes)} pin shapes, expected one")
        shape = shapes[0]
        if shape.xMin() <= die.xMin():
            side = "west"
        elif shape.xMax() >= die.xMax():
            side = "east"
        elif shape.yMax() >= die.yMax():
            side = "north"
        elif shape.yMin() <= die.yMin():
            side = "south"
        else:
            fail(f"{bterm.getName()} is not on the die edge")
        pins.append({
            "pin": bterm.getName(),
            "direction": bterm.getIoType().lower(),
            "side": side,
            "layer": shape.getTechLayer().getName(),
            "x": (shape.xMin() + shape.xMax()) / 2 / dbu,
            "y": (shape.yMin() + shape.yMax()) / 2 / dbu,
        })
    return pins


def lane_order(pins):
    """Edges in the order west, east, north and south, each from its south or west end."""
    def key(pin):
        along = pin["y"] if pin["side"] in ("west", "east") else pin["x"]
        return SIDES.index(pin["side"]), along
    return sorted(pins, key=key)


def planned_pins(design, pins_tcl, plan, die):
    """Name, side, layer and location of every place_pin call that pins.tcl makes."""
    tcl(design, f"set ::env(FLOORPLAN_PLAN) {{{plan}}}")
    tcl(design, """
        set ::planned_pins {}
        proc place_pin {args} {
          set option [dict create]
          foreach word {-pin_name -layer -location} {
            dict set option $word [lindex $args [expr {[lsearch -exact $args $word] + 1}]]
          }
          lappend ::planned_pins [list [dict get $option -pin_name] [dict get $option -layer] {*}[dict get $option -location]]
        }
    """)
    # The power grid adds the supply ports after pins.tcl has run, so its
    # closing check must not see them.
    tcl(design, """
        rename get_ports all_ports
        proc get_ports {args} {
          set block [ord::get_db_block]
          set ports {}
          foreach port [all_ports {*}$args] {
            if {[[$block findBTerm [get_name $port]] getSigType] ni {POWER GROUND}} {
              lappend ports $port
            }
          }
          return $ports
        }
    """)
    tcl(design, f"source {{{pins_tcl}}}")
    planned = []
    for line in tcl(design, "join [lmap pin $::planned_pins {join $pin \\t}] \\n").splitlines():
        words = line.split("\t")
        if len(words) != 4:
            fail(f"cannot read the planned pin '{line}'")
        name, layer, x, y = words[0], words[1], float(words[2]), float(words[3])
        if abs(x - die[0]) < 1e-6:
            side, along = "west", y
        elif abs(x - die[2]) < 1e-6:
            side, along = "east", y
        elif abs(y - die[1]) < 1e-6:
            side, along = "south", x
        elif abs(y - die[3]) < 1e-6:
            side, along = "north", x
        else:
            fail(f"pins.tcl places {name} off the die edge at {x} {y}")
        planned.append({"pin": name, "side": side, "layer": layer, "along": along})
    return planned


def compare(table, planned):
    misses = []
    names = [pin["pin"] for pin in table]
    if len(set(names)) != len(names):
        misses.append("a pin appears twice in the database")
    if sorted(names) != sorted(pin["pin"] for pin in planned):
        missing = set(pin["pin"] for pin in planned) - set(names)
        extra = set(names) - set(pin["pin"] for pin in planned)
        misses.append(f"pins not planned: {sorted(extra)[:5]}, planned but absent: {sorted(missing)[:5]}")
    for side in SIDES:
        found = [pin["pin"] for pin in table if pin["side"] == side]
        wanted = [pin["pin"] for pin in planned if pin["side"] == side]
        if found != wanted:
            first = next((index for index, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            misses.append(f"{side} order differs from pins.tcl at position {first} "
                          f"({found[first] if first < len(found) else 'end'} for "
                          f"{wanted[first] if first < len(wanted) else 'end'}), {len(found)} of {len(wanted)} pins")
    placed = {pin["pin"]: pin for pin in table}
    worst = 0.0
    for pin in planned:
        found = placed.get(pin["pin"])
        if found is None:
            continue
        if found["layer"] != pin["layer"]:
            misses.append(f"{pin['pin']} on {found['layer']}, pins.tcl puts it on {pin['layer']}")
        along = found["y"] if pin["side"] in ("west", "east") else found["x"]
        worst = max(worst, abs(along - pin["along"]))
        if abs(along - pin["along"]) > ALONG_TOLERANCE:
            misses.append(f"{pin['pin']} at {along:.3f} um along the {pin['side']} edge, pins.tcl asks for {pin['along']:.3f}")
    return misses, worst


def write_csv(table, path):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["order", "pin", "direction", "side", "layer", "x_um", "y_um"])
        for index, pin in enumerate(table):
            writer.writerow([index, pin["pin"], pin["direction"], pin["side"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def write_rst(table, path, odb_path, die):
    columns = ["Order", "Pin", "Direction", "Side", "Layer", "x (um)", "y (um)"]
    rows = [[str(index), pin["pin"], pin["direction"], pin["side"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
            for index, pin in enumerate(table)]
    widths = [max(len(row[column]) for row in rows + [columns]) for column in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    counts = ", ".join(f"{sum(pin['side'] == side for pin in table)} {side}" for side in SIDES)
    title = "Lacebark-CCE pin order"
    text = [
        ".. Generated by flow/scripts/pin_order.py (make pin-order) from the routed database",
        f"   {odb_path}. Do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        textwrap.fill(
            f"The block has {len(table)} signal pins ({counts}) on a die of {die[2] - die[0]:.3f} x "
            f"{die[3] - die[1]:.3f} um. They are listed edge by edge in the order west, east, north and "
            "south, from south to north along the west and east edges and from west to east along the "
            "north and south edges. Each position is the centre of the pin shape, measured from the "
            "lower-left corner of the die. The supplies VDD and VSS are M9 straps over the whole block "
            "and are not listed.", width=80),
        "",
        rule,
        line(columns),
        rule,
        *[line(row) for row in rows],
        rule,
    ]
    Path(path).write_text("\n".join(text) + "\n")


def main():
    flow_dir = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="routed database (6_final.odb)")
    parser.add_argument("--plan", required=True, help="plan.tcl written by floorplan.py")
    parser.add_argument("--pins", default=str(flow_dir / "scripts" / "pins.tcl"), help="pin placement script")
    parser.add_argument("--csv", help="table as CSV")
    parser.add_argument("--rst", help="table as reStructuredText")
    args = parser.parse_args()
    for path in (args.odb, args.plan, args.pins):
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    # The Tech object must stay referenced, or evalTclString crashes.
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, f"read_db {{{args.odb}}}")
    block = openroad.get_db_block()
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu)

    table = lane_order(placed_pins(block))
    counts = ", ".join(f"{side} {sum(pin['side'] == side for pin in table)}" for side in SIDES)
    print(f"pins            {len(table)} ({counts})")
    misses, worst = compare(table, planned_pins(design, args.pins, args.plan, die))
    print(f"against         {Path(args.pins).name}, largest shift along the edge {worst:.3f} um")
    for miss in misses[:20]:
        print(f"  {miss}")
    if misses:
        fail(f"{len(misses)} differences from the pin placement script")

    if args.csv:
        write_csv(table, args.csv)
    if args.rst:
        write_rst(table, args.rst, args.odb, die)
    print(f"PASS pin_order {len(table)} pins on the sides and in the order of pins.tcl")


main()
