# Lacebark-CCE

Lacebark-CCE is the column and row-banding correction engine of a direct-electron
camera. It takes one half of a 8192 x 4096 sensor on 16 source-synchronous lanes
of 12-bit pixels, subtracts a running offset for each of its 4,096 columns, removes
each row's banding with the median of 16 segment means, and sends 16 corrected
pixels a cycle east to the electron-counting block. It is one flat ASAP7 block at
1.0 GHz (SS, 0.63 V, 100 C) with seven SRAMs: four 64x256 offset banks and three
256x256 row buffers.

![Placed layout](runs/placed.png)

The picture is the detailed placement of run `place-1` (see runs/README.rst).

## Status

The figures below come from the runs named in the table, made on the RTL of
commit 95d9007 and the flow committed after it. The bench figures are from the
bench on that RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixels per cycle, workload | at least 16 | 16.0 | bench `+test=workload` |
| Row latency, last pixel west to first word east | at most 48 cycles | 34 | bench `+test=workload` |
| Setup at SS, core_clk and rx_clk, placed | within 50 ps of the period | core_clk -100 ps (TNS -6.8 ns), rx_clk met | `place-1` |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | `mutants-1` |
| Setup and hold at SS and FF with OCV, both modes | no negative slack | not run yet | |
| core_clk insertion, skew | 350 ps, 80 ps | not built yet | |
| rx_clk insertion, lane skew, all-lane skew | 200 ps, 15 ps, 30 ps | not built yet | |
| SLVT share of cells | at most 32% | not measured yet | |
| Utilization, aspect | 53%, 1.6 to 1 | 54% after placement repair, 274.3 x 171.5 um | `place-1` |
| Signals on M1 to M7, static IR per rail | M7, 3% | not routed yet | |

Closed: the specification, the reference model, the full RTL at its final size,
the self-checking bench, the constraints of both modes and the flow through
detailed placement on the designed floorplan, with the floorplan and scan
targets met. The placed core_clk slack misses the trial target of -50 ps. Open: scan stitching, clock trees, routing,
the full sign-off run and the project's own scripts for the clock, utilization and
SLVT targets. The design is not signed off. Targets that are not met yet are listed in
signoff/pending with their figures and causes.

## Building and testing

The test command is `make test` (what `.ci/run` calls). It runs the model's tests,
the occupancy study and the case check, `signoff run --only lock,design,bench` and
`signoff run --only mutants` on the RTL, the flow through detailed placement, the floorplan check on the placed
database, and `signoff run --early` on it.

| Command | What it does |
|---|---|
| `make model` | model tests, DR-2 occupancy study, case files against their generator |
| `make bench` | the bench's twelve runs on the RTL through `signoff` |
| `make mutants` | the bench against 50 drawn mutants of the RTL |
| `make synth`, `make floorplan`, `make place` | the flow by stage, into build/flow |
| `make check-floorplan` | placed database against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

The project needs these tools as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and Python 3.11 with pytest. build/ is created empty by the first command.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models holds the SRAM simulation models |
| tb/ | the top-level bench |
| model/ | Python reference model, case generator, occupancy study and their tests |
| tests/cases/ | case files written by model/make_cases.py |
| flow/ | ORFS configuration, constraints, floorplan generator and stage hooks |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | plan (specification), ports and registers, design review |
| runs/ | run table, run records and the layout picture |
