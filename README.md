# Lacebark-CCE

Lacebark-CCE is the column and row-banding correction engine of a direct-electron
camera. It takes one half of a 8192 x 4096 sensor on 16 source-synchronous lanes
of 12-bit pixels, subtracts a running offset for each of its 4,096 columns, removes
each row's banding with the median of 16 segment means, and sends 16 corrected
pixels a cycle east to the electron-counting block. It is one flat ASAP7 block at
1.0 GHz (SS, 0.63 V, 100 C) with seven SRAMs: four 64x256 offset banks and three
256x256 row buffers.

![Placed layout](runs/placed.png)

The picture is the detailed placement of run `place-6` (see runs/README.rst), cell
outlines and the M4 pins, with the sensor strip on the west edge.

## Status

The design is not signed off. The full RTL, the bench, the constraints and the
flow through global routing are in place; detailed routing, the GDS and the
full sign-off run have not been reached yet. The figures below name the run that
made them (runs/README.rst). The bench figures are from the RTL of commit
98a6390, the placement figures from place-6 on that commit, and the clock and
global-route figures from the same run (grt-1). cts-2 tried the tree builder's
options on the same placement; its balanced tree is in the flow since, but has
not been through a full run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixels per cycle, workload | at least 16 | 16.0 | bench `+test=workload` |
| Row latency, last pixel west to first word east | at most 48 cycles | 34 | bench `+test=workload` |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | `mutants-1` record, rerun on commit 2ad8766 |
| Setup at SS after placement (trial target) | WNS within 50 ps of the period | core_clk -79.9 ps (TNS -1.6 ns), rx_clk met | `place-6` |
| Setup at SS after global route | no negative slack | core_clk -66.2 ps (TNS -13.1 ns), after repair of the worst tenth | `grt-1` |
| Setup and hold at SS and FF with OCV, both modes, routed | no negative slack | not reached | |
| core_clk insertion, skew | 350 ps, 80 ps | 588 ps, 254 ps (after the tree); 555 ps, 148 ps with the balanced tree now in the flow | `grt-1`, `cts-2` |
| rx_clk capture insertion (SS), lane skew, all-lane skew | 200 ps, 15 ps, 30 ps | 273 ps, 0.3 ps, 26.6 ps; 263 ps, 0.2 ps, 13.0 ps balanced | `grt-1`, `cts-2` |
| SLVT share of cells | at most 32% | 9.4% (after the tree) | `grt-1` |
| Utilization, aspect | 53%, 1.6 to 1 | 52.6% placed, 56.0% with the tree and hold buffers; 275.6 x 172.3 um | `place-6`, `grt-1` |
| Global-route overflow | none | 0, after 30 extra iterations | `grt-1` |
| Static IR per rail at placement | 3% | VDD 2.64%, VSS 2.29% | `place-6` |
| Signals on M2 to M7, DRC, LVS, antennas | clean | not routed yet | |

Closed: the specification, the reference model, the full RTL, the self-checking
bench with its mutant score, the constraints of both modes, scan stitching with
its CI check, the floorplan and scan targets, and the flow stages through global
routing. Open, each listed in signoff/pending: the placed slack (the sort
networks, the offset subtract and the median network lie within 40 to 150 ps
of the period depending on placement), the core_clk tree (30 clock gates whose
trees are not balanced against each other), the rx_clk capture insertion, the
hold buffers that the tree's skew calls for, detailed routing, the GDS, the
hand-off views and the full sign-off run. The project's own checks
(`make own-checks`) are written and were each seen to fail on a bad input; they
have run on placed and clock-tree databases only.

## Building and testing

The test command is `make test` (what `.ci/run` calls). It runs the model's tests,
the occupancy study and the case check, `signoff run --only lock,design,bench`,
`signoff run --only coverage` and `signoff run --only mutants` on the RTL, the flow through detailed placement with
the scan chains stitched, the floorplan and chain checks on the placed database,
and `signoff run --early` on it.

| Command | What it does |
|---|---|
| `make model` | model tests, DR-2 occupancy study, case files against their generator |
| `make bench` | the bench's twelve runs on the RTL through `signoff` |
| `make coverage` | line and branch coverage of the RTL by the bench's runs |
| `make mutants` | the bench against 50 drawn mutants of the RTL |
| `make synth`, `make floorplan`, `make place` | the flow by stage, into build/flow |
| `make check-floorplan` | placed database against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make check-chains` | the 16 scan chains of the placed database |
| `make cts`, `make grt`, `make route`, `make finish` | the flow on to the GDS |
| `make views` | GDS, netlist, SPEF, SDC, LEF abstract and a Liberty model per corner in build/views |
| `make signoff` | the flow to GDS, the views, the full `signoff run` and the own checks |
| `make own-checks` | core_clk insertion and skew, per-lane rx_clk arrivals and capture slack at SS and FF, utilization, aspect and SLVT share, the four-state reset simulation and the scan shift simulation |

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
