"""Scan shift simulation of a lacebark_cce gate netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms/asap7"))
CHAINS = 16
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# The Liberty views describe the clock gate by its clock_gating_integrated_cell
# attribute alone, which Yosys skips, so its latch is modelled here.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def fail(message):
    print(f"scan_shift: {message}")
    print("FAIL")
    sys.exit(1)


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and assigns as {left: right}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    body = re.search(r"\bmodule\s+lacebark_cce\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} holds no module lacebark_cce")
    instances, assigns = [], {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assign:
            assigns[assign.group(1)] = assign.group(2)
            continue
        inst = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not inst or inst.group(1) in ("input", "output", "inout", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)\s*\)", inst.group(3)))
        instances.append((inst.group(1), inst.group(2), pins))
    return instances, assigns


def trace_chains(instances, assigns):
    """Length and inversions of each chain, followed back from scan_out."""
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (cell, name, pins)
    flops = sum(1 for cell, _, _ in instances if cell.startswith("SDF"))
    chains, owner = [], {}
    for chain in range(CHAINS):
        net, members, inverted = f"scan_out[{chain}]", 0, 0
        while net != f"scan_in[{chain}]":
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                fail(f"chain {chain} stops at net {net}, which nothing in the netlist drives")
            cell, name, pins = drivers[net]
            if re.match(r"(BUF|HB)", cell):
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", cell):
                net = pins.get("A")
                inverted += 1
            elif cell.startswith("SDF") and pins.get("QN") == net:
                if name in owner:
                    fail(f"chain {chain} reaches {name} again, already in chain {owner[name]}")
                owner[name] = chain
                members += 1
                inverted += 1
                net = pins.get("SI")
            else:
                fail(f"chain {chain} reaches {name} ({cell}), not a buffer, inverter or scan flop")
        chains.append((members, inverted % 2))
    if len(owner) != flops:
        fail(f"the chains hold {len(owner)} of the netlist's {flops} scan flops")
    return chains


def build_models(instances, out):
    """Cell models from the kit's Liberty views, written into the build folder."""
    cells = {cell for cell, _, _ in instances}
    flavours = sorted({match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))})
    libraries = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            fail(f"no Liberty views for the cell flavour {flavour}")
        for library in LIBRARIES:
            found = sorted((PLATFORM_DIR / "lib/NLDM").glob(f"asap7sc7p5t_{library}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {library} {FLAVOURS[flavour]} Liberty view under {PLATFORM_DIR}")
            libraries.append(found[-1])

    # Only the cells in use are kept, and their functions are mapped to plain
    # gates, which halves the nets that Icarus evaluates.
    models = out / "cells.v"
    used = " ".join(sorted(cell for cell in cells if "_ASAP7_75t_" in cell and not cell.startswith("ICG")))
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" select -set used {used}; delete @used %n; opt -full;"
    script += f" abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT; opt_clean -purge; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty views:\n{result.stderr}")

    # Yosys writes a flop as always @(posedge CLK), which Icarus also runs on
    # a step from 0 to X, so a clock gate left unknown would still shift. Each
    # such step now leaves the flop unknown unless its data equals its state,
    # as the kit's own flop primitives do.
    text = re.sub(r"(always @\(posedge (\w+)\)\s+(\w+) <= )(\w+);",
                  r"\1\2 === 1'b1 ? \4 : \3 === \4 ? \3 : 1'bx;", models.read_text())
    for cell, body in re.findall(r"^module\s+(SDF\w+)(.*?)^endmodule", text, re.M | re.S):
        if "=== 1'b1" not in body:
            fail(f"the model of {cell} has no flop in the form expected from yosys")
    models.write_text(text)
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    defined |= {"fakeram7_64x256", "fakeram7_256x256"}

    # Clock gates get the latch above and physical cells an empty body
    extra = []
    for cell in sorted(cells - defined):
        if cell.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=cell))
        elif all(not pins for kind, _, pins in instances if kind == cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no model for the cell {cell}")
    (out / "extra_cells.v").write_text("\n".join(extra))
    return [models, out / "extra_cells.v"]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("SCAN_NETLIST"),
                        help="gate netlist, or SCAN_NETLIST")
    parser.add_argument("--out", default=os.environ.get("SCAN_OUT", "build/scan_shift"),
                        help="build folder, or SCAN_OUT")
    parser.add_argument("--extra", type=int, default=64, help="bits compared after each chain fills")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.netlist or not Path(args.netlist).is_file():
        fail(f"no netlist at {args.netlist}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    netlist = Path(args.netlist)
    instances, assigns = read_netlist(netlist)
    chains = trace_chains(instances, assigns)
    sources = build_models(instances, out)
    sources += sorted((ROOT / "rtl/models").glob("*.sv"))

    # Icarus, since it keeps X and so shows a flop that never loads
    binary = out / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       str(ROOT / "tb/scan_shift_tb.sv"), str(netlist)] + [str(source) for source in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"iverilog failed:\n{result.stderr[-3000:]}")
    cycles = max(length for length, _ in chains) + args.extra
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
    for chain, (length, inverted) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
    result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True)
    (out / "scan_shift.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"vvp failed:\n{(result.stdout + result.stderr)[-3000:]}")

    # One line a chain, and each must compare at least the extra bits with none wrong or unknown
    lines = re.findall(r"^chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+)$", result.stdout, re.M)
    passed = len(lines) == CHAINS
    print(f"{'chain':<6} {'flops':>6} {'inverts':>8} {'compared':>9} {'wrong':>6} {'unknown':>8}")
    for chain, length, compared, wrong, unknown in lines:
        good = int(compared) >= args.extra and int(wrong) == 0 and int(unknown) == 0
        passed = passed and good
        inverted = chains[int(chain)][1]
        print(f"{chain:<6} {length:>6} {'yes' if inverted else 'no':>8} {compared:>9} {wrong:>6} {unknown:>8}  "
              f"{'pass' if good else 'FAIL'}")
    if len(lines) != CHAINS:
        print(f"scan_shift: the simulation reported {len(lines)} of {CHAINS} chains")
    print(f"scan_shift: {cycles} shift cycles in {time.time() - start:.0f} s")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


main()
