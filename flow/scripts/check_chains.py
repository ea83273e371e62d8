"""Scan chains of a placed lacebark_cce database, followed from scan_out back to scan_in."""

import os
import re
import sys

import odb

CHAIN_CLOCKS = ["rx_clk"] * 4 + ["core_clk"] * 11 + ["apb_clk"]
FIRST_STAGE = re.compile(r"\.meta(\$|\\?\[|$)")

failures = []
drivers = {}


def check(condition, what):
    print(f"{'pass' if condition else 'FAIL'}  {what}")
    if not condition:
        failures.append(what)


def kind(master):
    name = master.getName()
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    if re.match(r"(INV|CKINV)", name):
        return "inverter"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("SDF"):
        return "flop"
    return "other"


def driver(net):
    """The input port or the output pin that drives a net, or None."""
    if net is None:
        return None
    if net.getId() not in drivers:
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        pins = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        drivers[net.getId()] = (ports + pins)[0] if len(ports) + len(pins) == 1 else None
    return drivers[net.getId()]


def source(net, through):
    """The input port or output pin behind a net through the given cells, and the inverters passed."""
    inverted = 0
    for _ in range(1000):
        start = driver(net)
        if start is None or isinstance(start, odb.dbBTerm):
            return start, inverted
        inst = start.getInst()
        step = kind(inst.getMaster())
        if step not in through:
            return start, inverted
        if step == "inverter":
            inverted += 1
        net = inst.findITerm("CLK" if step == "gate" else "A").getNet()
    return None, inverted


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        sys.exit("usage: openroad -python -exit check_chains.py PLACED.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Registers and clock gates
    flops, gates, plain = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        step = kind(master)
        if step == "flop":
            flops.append(inst)
        elif step == "gate":
            gates.append(inst)
        else:
            plain.append(inst.getName())
    check(not plain, f"every register is a scan flop ({len(plain)} are not)")

    # Clock of every flop, and whether it shifts on the falling edge
    clock_of, falling = {}, {}
    for inst in flops:
        port, inverted = source(inst.findITerm("CLK").getNet(), {"buffer", "inverter", "gate"})
        name = inst.getName()
        clock_of[name] = port.getName() if isinstance(port, odb.dbBTerm) else None
        falling[name] = inst.getMaster().getName().startswith("SDFL") != bool(inverted % 2)
    unclocked = sorted(name for name, clock in clock_of.items() if clock not in CHAIN_CLOCKS)
    check(not unclocked, f"every flop is clocked from a clock port ({len(unclocked)} are not)")
    for name in unclocked[:5]:
        print(f"      {name}: {clock_of[name]}")

    # Scan enable of every flop and clock gate, through its buffer tree
    off_enable = []
    for inst in flops + gates:
        port, inverted = source(inst.findITerm("SE").getNet(), {"buffer", "inverter"})
        if not isinstance(port, odb.dbBTerm) or port.getName() != "scan_en" or inverted % 2:
            off_enable.append(inst.getName())
    check(gates and not off_enable,
          f"{len(gates)} clock gates and {len(flops)} flops have SE on scan_en ({len(off_enable)} do not)")
    for name in off_enable[:5]:
        print(f"      {name}")

    # Chains, followed back from scan_out
    ports = [bterm.getName() for bterm in block.getBTerms()]
    for name in ("scan_in", "scan_out"):
        count = sum(1 for port in ports if re.fullmatch(rf"{name}\[\d+\]", port))
        check(count == len(CHAIN_CLOCKS), f"{count} {name} ports, one a chain")
    owner = {}
    print(f"{'chain':<6} {'clock':<9} {'flops':>6} {'inversions':>10} {'length':>10}  last flop")
    for chain, expected in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            check(False, f"chain {chain} has both ports")
            continue
        members, inversions, problem = [], 0, None
        net = scan_out.getNet()
        while True:
            start, inverted = source(net, {"buffer", "inverter"})
            inversions += inverted
            if start is None:
                problem = f"net {net.getName() if net else '(none)'} has no single driver"
                break
            if isinstance(start, odb.dbBTerm):
                if start.getName() != f"scan_in[{chain}]":
                    problem = f"reaches the port {start.getName()}"
                break
            inst = start.getInst()
            name = inst.getName()
            if kind(inst.getMaster()) != "flop" or start.getMTerm().getName() != "QN":
                problem = f"reaches {name} ({inst.getMaster().getName()}), not a scan flop's QN"
                break
            if name in owner:
                problem = f"reaches {name} again, which is already in chain {owner[name]}"
                break
            owner[name] = chain
            members.append(inst)
            inversions += 1
            net = inst.findITerm("SI").getNet()
        members.reverse()

        if problem:
            check(False, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]: {problem}")
            continue
        clocks = sorted({str(clock_of[inst.getName()]) for inst in members})
        points = [scan_in.getBBox()] + [inst.getBBox() for inst in members] + [scan_out.getBBox()]
        centres = [((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2) for box in points]
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(centres, centres[1:])) / dbu / 1000
        last = members[-1].getName() if members else "(none)"
        print(f"{chain:<6} {','.join(clocks):<9} {len(members):>6} {inversions:>10} {length:>7.3f} mm  {last}")

        check(members and clocks == [expected], f"chain {chain} holds only {expected} flops")
        edges = [falling[inst.getName()] for inst in members]
        check(edges == sorted(edges), f"chain {chain} has no falling-edge flop ahead of a rising-edge one")
        check(members and not FIRST_STAGE.search(last), f"chain {chain} does not end on a synchronizer's first stage")

    missing = [inst.getName() for inst in flops if inst.getName() not in owner]
    check(not missing, f"every flop is in exactly one chain ({len(owner)} of {len(flops)} are, {len(missing)} not)")
    for name in missing[:5]:
        print(f"      {name}")

    print(f"{len(failures)} failed" if failures else "16 scan chains pass")
    sys.exit(1 if failures else 0)


main()
