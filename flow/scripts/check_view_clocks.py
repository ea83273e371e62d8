"""Clock insertion in the hand-off timing models, held to the block's own clock reports."""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]

# The model's max_clock_tree_path is the latest late arrival at a register
# clock pin, the same figure as the report's latest sink, so the two must agree
# to within the report's rounding.
MATCH = 1.0
# The model's min_clock_tree_path is the earliest arrival from the early
# analysis, while the reports give late arrivals only. It must therefore lie
# below the earliest reported sink, by the few ps that the faster edges give
# (8.3 ps on core_clk and 5.4 ps on rx_clk at SS on full-10).
EARLY_LATE = 20.0
ROUNDING = 0.1


def fail(message):
    print(f"FAIL view_clocks {message}")
    sys.exit(1)


def group(text, start, path):
    """The text between the brace that follows start and the brace that closes it."""
    opening = text.find("{", start)
    if opening < 0:
        fail(f"no group after position {start} in {path}")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail(f"unbalanced braces in {path}")


def model_insertion(path, clock):
    """Rise values of min_clock_tree_path and max_clock_tree_path on the clock's pin, in ps."""
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    unit = re.search(r'time_unit\s*:\s*"1ps"', text)
    if not unit:
        fail(f"{path} does not give times in ps")
    pins = [found.start() for found in re.finditer(rf'\bpin\s*\(\s*"?{clock}"?\s*\)', text)]
    if len(pins) != 1:
        fail(f"{len(pins)} pin groups for {clock} in {path}, expected one")
    body = group(text, pins[0], path)
    values = {}
    for found in re.finditer(r"\btiming\s*\(\s*\)", body):
        timing = group(body, found.end(), path)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"\s*\)', timing)
        if not rise:
            fail(f"no scalar cell_rise in the {kind.group(1)} of {clock} in {path}")
        values[kind.group(1)] = float(rise.group(1))
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in values:
            fail(f"no {kind} on {clock} in {path}")
    return values["min_clock_tree_path"], values["max_clock_tree_path"]


def reported_arrivals(path, columns):
    """Earliest and latest insertion in a clock report's CSV, and the number of sinks."""
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != columns:
        fail(f"{path} does not start with the header {','.join(columns)}")
    index = columns.index("insertion_ps")
    values = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            values.append(float(row[index]))
        except (IndexError, ValueError):
            fail(f"cannot read line {number} of {path}")
    if not values:
        fail(f"{path} has no rows")
    return min(values), max(values), len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="views folder, with the reports from the pin in checks/")
    args = parser.parse_args()
    checks = args.views / "checks"

    lines = [
        "clock insertion from the pin, late rise without derate in the reports, ps",
        f"rules           core_clk model max within {MATCH} ps of the latest sink, rx_clk capture flops no later",
        f"                than the model max, earliest sink 0 to {EARLY_LATE} ps after the model min",
        "corner   clock     model min  earliest  model max  latest  sinks",
    ]
    misses = []
    for corner in CORNERS:
        library = args.views / f"lacebark_cce_{corner}.lib"
        sources = {
            "core_clk": (checks / f"core_clock_{corner}_pin.csv", ["insertion_ps", "pin", "cell"]),
            "rx_clk": (checks / f"rx_flops_{corner}.csv",
                       ["lane", "bit", "flop", "insertion_ps", "setup_slack_ps", "hold_slack_ps"]),
        }
        for clock, (report, columns) in sources.items():
            low, high = model_insertion(library, clock)
            earliest, latest, count = reported_arrivals(report, columns)
            lines.append(f"{corner:<8} {clock:<9} {low:9.1f}  {earliest:8.1f}  {high:9.1f}  {latest:6.1f}  {count}")

            # The capture flops sit at their pins on the hand-built spine and
            # are the earliest rx_clk registers, so the model's minimum is theirs.
            if not -ROUNDING <= earliest - low <= EARLY_LATE:
                misses.append(f"{corner} {clock} earliest sink {earliest:.1f} ps against the model's minimum {low:.1f} ps")
            if clock == "core_clk" and abs(high - latest) > MATCH:
                misses.append(f"{corner} {clock} latest sink {latest:.1f} ps against the model's maximum {high:.1f} ps")
            # Only the capture flops are reported on rx_clk, and the rest of
            # the domain may arrive later, so the model's maximum is a bound.
            if clock == "rx_clk" and latest > high + MATCH:
                misses.append(f"{corner} {clock} capture flops up to {latest:.1f} ps, after the model's maximum {high:.1f} ps")

    lines.append("sinks           every core_clk register and SRAM clock pin, the 192 rx_clk capture flops")
    (checks / "clock_latency.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        for miss in misses:
            print(f"  {miss}")
        fail(f"{len(misses)} clock insertions differ from the models")
    print("PASS view_clocks every model's clock insertion agrees with the reports from the pin")


main()
