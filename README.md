# Lacebark-CCE

Lacebark-CCE is the column and row-banding correction engine of a direct-electron
camera. It takes one half of a 8192 x 4096 sensor on 16 source-synchronous lanes
of 12-bit pixels, subtracts a running offset for each of its 4,096 columns, removes
each row's banding with the median of 16 segment means, and sends 16 corrected
pixels a cycle east to the electron-counting block. It is one flat ASAP7 block at
1.0 GHz (SS, 0.63 V, 100 C) with seven SRAMs: four 64x256 offset banks and three
256x256 row buffers.

![Routed layout](runs/routed.png)

The picture is the routed block of run `full-9` (see runs/README.rst), M3 to M6,
with the sensor strip on the west edge, the four offset banks around the bank
channel and the three row buffers east of them.

## Status

The RTL was frozen again at commit b846acf (runs/rtl-freeze.rst): every
compare-exchange level of the sort networks now takes a cycle, and the bank
select of column correction no longer drives a 256-load tree ahead of the
subtract. The trial netlist's placed slack now meets its target (core_clk
-19.9 ps against -50, place-9), and the outline was set again with the new
RTL (274.320 x 171.450 um, 52.5% placed).

Run full-9 (runs/full-9.rst) built the new RTL with `make signoff` from an
empty build folder, synthesis to placement at commit c77de42 and the clock
tree onwards at commit 4cbb19c, whose post-tree hook gives each SRAM clock a
buffer of its own and takes the tree builder's delay buffers off the latest
branches. Its sign-off run read SIGNOFF FAIL: 25 checks passed, clocks
failed on three register clock pins at 61 to 67 ps of slew at TT against 60,
and slack and electrical were open on rows that the ECO stage's misses had
put in signoff/pending. The design is not signed off. Open, each in
signoff/pending: setup at SS misses by 1.3 ps at one register, eight pins are
up to 19.3 ps over the slew limit, three register clock pins are over the TT
clock slew limit (all three on the routed block of full-9). core_clk insertion
is now counted from the pin (333.9 ps, 361.2 ps from the input of the driving
cell that the constraints put on it), and utilization is read on the placed
database from which the outline was sized (52.5%, 55.3% routed), as doc/plan.rst
states; both own checks pass on full-9 so read. The clock-tree, global-route
and ECO changes that address the three routed misses have not yet been through
a routed build. The figures below come from full-9 and its sign-off run unless
a row names another run. Every slack that involves an SRAM rests on its typical-only
view, so those are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixels per cycle, workload | at least 16 | 16.0 | bench `+test=workload` |
| Row latency, last pixel west to first word east | at most 48 cycles | 42 | bench `+test=workload` on b846acf |
| Line and branch coverage by the bench | 90% each | 99.6% lines, 99.3% branches | `make coverage` on b846acf (rtl-freeze.rst) |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | mutants-3, on b846acf |
| Setup at SS after placement (trial target) | WNS within 50 ps of the period | core_clk -19.9 ps (TNS -0.5 ns), rx_clk +93.3 ps | place-9 |
| Setup with OCV, both modes, SS, TT and FF, routed and extracted | no negative slack | -1.3 ps at SS at one endpoint (-14.5 ps before the ECO stage); open | full-9, sign-off |
| Hold at SS, TT and FF, both modes | no negative slack | met (+0.8 ps at FF) | full-9, sign-off |
| core_clk insertion from the pin, skew | 350 ps, 80 ps | 333.9 ps (361.2 ps from the driving cell's input), 62.6 ps | full-9, own check on the extracted block |
| rx_clk capture insertion, lane skew, all-lane skew | 200 ps, 15 ps, 30 ps | SS 187.6 ps, 0.5 ps, 15.7 ps; FF 95.2 ps, 0.6 ps, 13.7 ps | full-9, own check on the extracted block |
| rx_clk registers on port paths about the mean arrival | 5% of the period | within, at SS, TT and FF | full-9, sign-off |
| SLVT share of cells | at most 32% | 12.8% | full-9 |
| Utilization (placed), aspect | 53%, 1.6 to 1 | 52.5% placed (55.3% routed); 274.3 x 171.5 um | full-9, place-9 |
| Signals on M2 to M7, DRC, LVS, antennas | clean | no routing violation; sign-off DRC (on the windows that it samples) and LVS pass; no antenna violation in the flow | full-9, sign-off |
| Slew and port buffers | Liberty and SDC limits | 8 pins over at SS, worst 339.3 ps against 320; every port buffered | full-9, sign-off |
| Clock slew at TT | 60 ps | 67.4 ps worst, 3 pins over | full-9, sign-off |
| Static IR per rail | 3% | 1.56% (10.9 mV) in sign-off at the workload's 86.4 mW, fed at the M9 pins | full-9, sign-off |

Closed: the specification, the reference model, the frozen RTL, the
self-checking bench with its mutant and coverage scores (both in CI), the
constraints of both modes, scan stitching with its CI check, the floorplan and
scan targets, the placed slack of the trial netlist (place-9, in CI by `make
placed-timing`), the rx_clk capture tree (insertion and skew on every lane at
SS and FF, routed) and its port-register window, hold in both modes at every
corner, core_clk skew, the clock-domain crossings, static IR drop, DRC and
LVS, the flow from synthesis to the GDS through make with an ECO stage on the
routed block, and the hand-off views (LEF abstract and a Liberty model at each
corner, one corner a session, by `make views`), core_clk insertion from the
pin and utilization on the placed database, each on full-9. Open, each in
signoff/pending: setup at SS (-1.3 ps), slew (8 pins) and TT clock slew (3
pins). The project's own checks (`make own-checks`, `make placed-timing` and
the clock-slew check of the clock-tree stage) were each seen to fail on a bad
input. On full-9 all five own checks pass.

## Building and testing

The test command is `make test` (what `.ci/run` calls). It runs the model's tests,
the occupancy study and the case check, `signoff run --only lock,design,bench`,
`signoff run --only coverage` and `signoff run --only mutants` on the RTL, the flow through detailed placement with
the scan chains stitched, the floorplan and chain checks and the placed slack
(`make placed-timing`) on the placed database, and `signoff run --early` on it.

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
| `make placed-timing` | setup slack of core_clk and rx_clk at SS on the placed database, clocks ideal, against -50 ps |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow on to the GDS; `eco` swaps cell flavours on the routed block |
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
