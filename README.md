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

The design is not signed off. The RTL is frozen at commit 98a6390
(runs/rtl-freeze.rst), and the bench, the constraints of both modes, scan, the
clock trees and the flow through global routing are in place. The first run
of the flow towards the GDS on the frozen RTL (full-2, flow of commit b362be1)
reached detailed routing, which was stopped after three passes as not
converging (5,772 violations). The densest region, and the likely cause, is
the bank channel, which hold buffers fill to 80 to 97% (the violations were
not located). The GDS, the hand-off views and the full sign-off run have not been
reached. Later commits stitch the scan chains again in clock-leaf order, which
takes about 3,400 hold buffers off outside the channel but leaves the channel
as full (full-5, through global route), and give the rx_clk spine two branches
(full-3, through global route); the flow at the head has not run past global
route, and its spine naming fix has not run at all. The figures below name the
run that made them (runs/README.rst); those after the tree rest on parasitics
estimated from placement, and every slack that involves an SRAM rests on its typical-only
view, so all of them are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixels per cycle, workload | at least 16 | 16.0 | bench `+test=workload` |
| Row latency, last pixel west to first word east | at most 48 cycles | 34 | bench `+test=workload` |
| Line and branch coverage by the bench | 90% each | 99.6% lines, 99.2% branches | `make coverage` on 98a6390 (rtl-freeze.rst) |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | mutants-2 |
| Setup at SS after placement (trial target) | WNS within 50 ps of the period | core_clk -79.9 ps (TNS -1.6 ns), rx_clk met | place-6 |
| Setup at SS after the tree, repair and global route | no negative slack | core_clk -17.2 ps, rx_clk -46.8 ps, 15 endpoints (placement parasitics); 1,096 endpoints failing with global-route parasitics before repair | full-2 |
| Setup and hold at SS and FF with OCV, both modes, routed | no negative slack | not reached | |
| core_clk insertion, skew | 350 ps, 80 ps | 381.2 ps, 71.6 ps with the M5 wire (clocks route on M4 to M7); 426.7 ps, 104.1 ps with the platform's estimate wire | full-2 |
| rx_clk capture insertion (SS), lane skew, all-lane skew | 200 ps, 15 ps, 30 ps | 146.2 ps, 0.3 ps, 37.0 ps; with the two-branch spine now in the flow 152.6 ps, 0.3 ps, 8.6 ps | full-2, full-3 |
| SLVT share of cells | at most 32% | 13.4% | full-2 |
| Utilization, aspect | 53%, 1.6 to 1 | 52.6% placed, 56.7% after the tree and repair; 275.6 x 172.3 um | place-6, full-2 |
| Global-route overflow | none | 0 | full-2 |
| Static IR per rail at placement | 3% | VDD 2.64%, VSS 2.29% | place-6 |
| Signals on M2 to M7, DRC, LVS, antennas | clean | detailed routing stopped, 5,772 violations after three passes | full-2 |

Closed: the specification, the reference model, the frozen RTL, the
self-checking bench with its mutant and coverage scores (both in CI), the
constraints of both modes, scan stitching with its CI check, the floorplan and
scan targets, the rx_clk capture tree through global route (insertion and lane
skew on every lane at SS and FF), and the flow stages through global routing.
Open, each listed in signoff/pending: the placed slack of the trial netlist,
the core_clk insertion, the all-lane skew of a routed rx_clk spine,
utilization after the tree, shift-mode hold, the hold buffers that crowd the
bank channel and stall detailed routing (7,021 of the
11,758 in full-5 stand in the channel), and the routed block with its GDS,
views and full sign-off run. The project's own checks (`make own-checks`) are
written and were each seen to fail on a bad input; they have run on clock-tree
and global-route databases only, and the scan shift simulation passes on the
netlists of full-2 and full-5.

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
