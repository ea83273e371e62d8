"""Four-state reset simulation of the synthesized netlist under Icarus."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
          ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz")]
VTS = ["LVT", "RVT", "SLVT"]

# Liberty gives no function for the integrated clock gate, so each one used
# by the netlist gets this latch and AND model.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL reset_xcheck {message}")
    sys.exit(1)


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


def pessimistic_flops(text):
    """Make every edge-triggered register of the Yosys models go unknown on a
    clock edge from or to X, unless its value would not change. Verilog counts
    0 to X as a rising edge and would otherwise load D through a gate whose
    enable is unknown, which hides a gate that a reset never opens."""
    pattern = re.compile(r"always @\(posedge (\w+)\)\n(\s+)(\S+) <= (\S+);")
    return pattern.sub(lambda m: f"always @(posedge {m[1]})\n{m[2]}{m[3]} <= {m[1]} === 1'b1 ? {m[4]} : "
                                 f"{m[3]} === {m[4]} ? {m[3]} : 1'bx;", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--reset-ns", type=float, default=40.0)
    parser.add_argument("--window-ns", type=float, default=300.0)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"cannot read {netlist}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    libraries = [Path(args.platform) / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}{suffix}"
                 for group, date, suffix in GROUPS for vt in VTS]
    models = sorted((ROOT / "rtl" / "models").glob("fakeram7_*.sv"))
    bench = ROOT / "tb" / "reset_xcheck_tb.sv"
    for path in libraries + [bench]:
        if not path.is_file():
            fail(f"cannot read {path}")
    if len(models) != 2:
        fail(f"found {len(models)} SRAM models in rtl/models, expected 2")

    text = netlist.read_text()
    if not re.search(r"^module lacebark_cce\b", text, re.M):
        fail(f"{netlist} holds no module lacebark_cce")
    used = set(re.findall(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL))\s", text, re.M))
    if not used:
        fail(f"{netlist} instantiates no ASAP7 cell")

    # Cell models from the installed Liberty views
    cells = out / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    seconds = run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {cells}"], out / "cells.log", args.timeout)
    modelled = set(re.findall(r"^module (\w+)", cells.read_text(), re.M))
    gates = sorted(name for name in used - modelled if name.startswith("ICG"))
    missing = sorted(used - modelled - set(gates))
    if missing:
        fail(f"no model for {', '.join(missing)}")
    cells.write_text(pessimistic_flops(cells.read_text()) + "".join(CLOCK_GATE.format(name=name) for name in gates))
    print(f"cell models    {len(used)} masters used, clock gates modelled here: {', '.join(gates) or 'none'} "
          f"({seconds:.0f} s)")

    simulation = out / "reset_xcheck.vvp"
    seconds = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "reset_xcheck_tb",
                   str(bench), str(netlist), str(cells)] + [str(model) for model in models],
                  out / "compile.log", args.timeout)
    print(f"compile        {seconds:.0f} s")

    rows = []
    for sequence in ("alone", "together"):
        log = out / f"reset_xcheck_{sequence}.log"
        seconds = run(["vvp", "-n", str(simulation), f"+order={sequence}",
                       f"+reset_ps={round(args.reset_ns * 1000)}", f"+window_ps={round(args.window_ns * 1000)}"],
                      log, args.timeout)
        output = log.read_text()
        steps = re.findall(r"^STEP (\d+) \| (.+?) \| checked (.+?) \| unknown (.+?) \| (pass|FAIL)$", output, re.M)
        done = re.search(r"^DONE (\d+) steps, (\d+) failed$", output, re.M)
        if done is None or not steps or len(steps) != int(done[1]):
            fail(f"cannot read the result of the {sequence} run, see {log}")
        print(f"run {sequence:<10} {len(steps)} steps, {seconds:.0f} s")
        for step in steps:
            rows.append([sequence] + list(step[1:]))
            print(f"  {step[1]:<34} checked {step[2]:<9} unknown {step[3]:<20} {step[4]}")

    with open(out / "reset_xcheck.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["run", "reset", "domains_checked", "unknown_outputs", "result"])
        writer.writerows(rows)

    failed = [f"{row[1]} ({row[3]})" for row in rows if row[4] != "pass"]
    if failed:
        fail(f"{len(failed)} of {len(rows)} steps: " + "; ".join(failed))
    print(f"PASS reset_xcheck {len(rows)} steps, reset {args.reset_ns:g} ns, no control output unknown")


if __name__ == "__main__":
    main()
