#!/usr/bin/env python3
"""Prefix the resynthesized names of a cone report for a later ECO.

eco_patch.tcl names each new cell eco_CELL and each new net eco_netNET after
the resynthesized netlist's numbers. A second ECO on a block that an earlier
ECO already patched would reuse those names, so its cone report's netlist-side
names (cone cells, their nets, the registers' nets but the clock, and the keys of the
boundary map) get a prefix. Names of the routed block (boundary values, swept
cells, fan-in) and register names are left as they are.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cone", help="cone.json from eco_cone.py")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.cone) as stream:
        cone = json.load(stream)
    for key in ("cone_cells", "register_pins", "boundary", "changed_registers", "added_registers"):
        if key not in cone:
            sys.exit(f"eco_cone_prefix: {args.cone} has no {key}")

    def net(name):
        return args.prefix + name

    # A register's clock pin names the clock port, which keeps its name
    def pins(table):
        return {pin: names if pin == "CLK" else [net(name) for name in names]
                for pin, names in table.items()}

    cone["cone_cells"] = {args.prefix + name: dict(cell, pins=pins(cell["pins"]))
                          for name, cell in cone["cone_cells"].items()}
    cone["register_pins"] = {name: pins(table) for name, table in cone["register_pins"].items()}
    cone["boundary"] = {net(name): frozen for name, frozen in cone["boundary"].items()}
    with open(args.out, "w") as stream:
        json.dump(cone, stream, indent=1, sort_keys=True)
    print(f"eco_cone_prefix: {len(cone['cone_cells'])} cells and the nets of "
          f"{len(cone['register_pins'])} registers prefixed with {args.prefix}")


if __name__ == "__main__":
    main()
