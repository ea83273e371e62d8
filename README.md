# Lacebark-CCE

Lacebark-CCE is the column and row-banding correction engine of a direct-electron
camera. It takes one half of a 8192 x 4096 sensor on 16 source-synchronous lanes
of 12-bit pixels, subtracts a running offset for each of its 4,096 columns, removes
each row's banding with the median of 16 segment means, and sends 16 corrected
pixels a cycle east to the electron-counting block. It is one flat ASAP7 block at
1.0 GHz (SS, 0.63 V, 100 C) with seven SRAMs: four 64x256 offset banks and three
256x256 row buffers.

![Routed layout](runs/routed.png)

The picture is the routed block of release 1.0 (run release-1.0), M3 to M6,
with the sensor strip on the west edge, the four offset banks around the bank
channel and the three row buffers east of them.

Release 1.0 is signed off. Release 1.1, a functional ECO on its routed
database, reads SIGNOFF PASS on its own configuration, with one item open
(see Release 1.1). Release 1.2, a second functional ECO on release 1.1's
routed database, reads SIGNOFF PASS on its own configuration (run r42, at the
content of commit 617ca72), after a timing repair of its cone before the
detailed route and one Vt swap on the routed block (see Release 1.2). The
open item of release 1.1 covers it too.

## Release 1.0

Release 1.0 is commit 313f6b3, and the block is signed off at it. Run
release-1.0 (runs/release-1.0.rst) is one `make signoff SIGNOFF_ARGS=--record`
of that commit in a fresh clone with an empty build folder. It built every
stage from synthesis to the GDS and the hand-off views in 3 h 31 min, the
sign-off command read SIGNOFF PASS (28 checks) and wrote runs/signoff.csv,
which came out unchanged, and every own check passed. `signoff run --release`
on the same build, which applies the release bars and admits no open item,
then read SIGNOFF PASS (29 checks, the record among them). The RTL is the one frozen at
commit b846acf (runs/rtl-freeze.rst). Later commits add only the run's record
and the documents that quote it.

Every figure below comes from release-1.0 at commit 313f6b3 unless a row names
another run. Every slack that involves an SRAM rests on its typical-only
view, so those are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixels per cycle, workload | at least 16 | 16.0 | release-1.0, sign-off (bench `+test=workload`) |
| Row latency, last pixel west to first word east | at most 48 cycles | 42 | release-1.0, sign-off (bench `+test=workload`) |
| Line and branch coverage by the bench | 90% each | 99.8% lines, 99.5% branches | release-1.0, sign-off |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | release-1.0, sign-off (the five survivors proved to change nothing at the ports, mutants-4) |
| Setup at SS after placement (trial target) | WNS within 50 ps of the period | core_clk -19.9 ps (TNS -0.5 ns), rx_clk +93.3 ps | place-9 at c77de42; CI's `make placed-timing` read the same on 8c218f3 |
| Setup with OCV, both modes, SS, TT and FF, routed and extracted | no negative slack | +5.2 ps at SS, +120.7 ps at TT, +173.3 ps at FF (func); shift +565.0 ps at SS | release-1.0, sign-off |
| Hold at SS, TT and FF, both modes | no negative slack | +5.0 ps at SS, +2.4 ps at TT, +0.6 ps at FF | release-1.0, sign-off |
| core_clk insertion from the pin, skew | 350 ps, 80 ps | 333.1 ps (360.3 ps from the driving cell's input), 63.6 ps | release-1.0, own check on the extracted block |
| rx_clk capture insertion, lane skew, all-lane skew | 200 ps, 15 ps, 30 ps | SS 189.1 ps, 0.5 ps, 16.6 ps; FF 96.2 ps, 0.5 ps, 14.4 ps | release-1.0, own check on the extracted block |
| Port registers about their clock's mean arrival | 5% of the period (50.0 ps at 1 GHz) | rx_clk 30.7 ps at SS, 41.5 ps at TT, 49.0 ps at FF; core_clk 26.7 ps at SS; apb_clk 2.9 ps | release-1.0, sign-off |
| SLVT share of cells | at most 32% | 12.7% | release-1.0, own check |
| Utilization (placed), aspect | 53%, 1.6 to 1 | 52.5% placed (55.3% routed); 274.3 x 171.5 um | release-1.0, own check |
| Signals on M2 to M7, DRC, LVS, antennas | clean | no routing violation; sign-off DRC (on the windows that it samples) and LVS pass; no antenna violation in the flow | release-1.0, sign-off |
| Slew and port buffers | Liberty and SDC limits | worst 300.5 ps at SS against 320; every port buffered | release-1.0, sign-off |
| Clock slew at TT | 60 ps | 50.7 ps worst | release-1.0, sign-off |
| Static IR per rail | 3% | 1.55% (10.9 mV) in sign-off at the workload's 86.5 mW, fed at the M9 pins | release-1.0, sign-off |

Closed at release 1.0: the specification with its settled interface points,
the reference model, the frozen RTL, the self-checking bench with its mutant
and coverage scores (both in CI), the constraints of both modes, scan
stitching with its CI check, the floorplan and scan targets, the placed slack
of the trial netlist (place-9, in CI by `make placed-timing`), setup and hold
in both modes at every corner, slew and clock slew, the rx_clk capture tree
and its port-register window, core_clk insertion from the pin and skew,
utilization, the clock-domain crossings, static IR drop, DRC and LVS, the
flow from synthesis to the GDS through make with an ECO stage on the routed
block, and the hand-off views with their checks (doc/integration.rst).
signoff/pending has no sign-off row, since no check misses in releases 1.0, 1.1 or 1.2. Its one row is the project's own open item of release 1.1 (below). The project's own checks
(`make own-checks`, `make placed-timing`, the clock-slew check of the
clock-tree stage and the views' clock and pin checks) were each seen to fail
on a bad input.

Open, and not needed for sign-off:

- The margins are thin: +0.6 ps of hold at FF, +5.2 ps of setup at SS, and
  1.0 ps between rx_clk's port registers and their 5% bound at FF. 3,921 of
  the 4,490 hold buffers of full-9 carry more than 40 ps of hold slack at
  sign-off (doc/plan.rst, Repair margins), and moving that repair to global
  route was not tried.
- Two behaviours of the frozen RTL, FRAME_TIMEOUT below 2 and a preamble in
  the pixel words after rx_rst_n ends in mid-row, are corrected by release
  1.1 (below).
- The five mutants that survive the bench are proved to change nothing at the
  ports (`make proofs`, runs/mutants-4.rst), but survivor 109's proof also
  rests on the sensor's 200-cycle frame-end rule, which is argued, not proved,
  and for survivors 11, 98 and 102 the step from the module to the block's
  ports is read from the RTL.
- SRAM timing and power rest on typical-only views.

CI (.ci/run on a clean clone with an empty HOME) passed on 10377be in
20 min 49 s with the machine otherwise idle, against 17 min 33 s on cc14c2d.
The chain from Yosys through placement to the early run takes about 20 of
those minutes at its pinned thread counts, so the 20-minute aim is met
narrowly or missed by about a minute. With the bench of the release 1.1 copy
added beside that chain, CI passed on 5aa5f84 in 18 min 25 s, while a
release build was routing on the same machine, and on 1346c14 in 18 min 48 s.
With release 1.2's bench added, CI passed on 59fd6fa in 30 min 33 s, while
release 1.2's detailed route held 12 threads of the same machine, and on
d781d87 in 28 min 31 s with the machine otherwise idle. With the repair
stages in the tree, CI passed on 0eb9eed in 32 min 22 s, beside release 1.2's
`signoff run --release`.

## Release 1.1

Release 1.1 is release 1.0 with a functional ECO that corrects the two known
limitations of its sensor interface: FRAME_TIMEOUT 0 and 1 now act as 2, and
until the link locks after rx_rst_n a sync-error window is followed by no
skip, so false preambles in a row's pixel words no longer hide the next frame
start (doc/interface.rst, whose Earlier releases section gives release 1.0's
behaviour). Its own
sign-off configuration (signoff/lacebark_cce_eco.toml, the same limits) reads
**SIGNOFF PASS (30 checks)** on the ECO database, `signoff run --release` on
the same build reads SIGNOFF PASS (31 checks, the record among them), and
every own check passes there with release 1.0's figures. The record is
runs/release-1.1.rst, and the figures below are from run r21, with the
content of commit cd72331.

- eco/release-1.1.patch changes the RTL, bench and model of a copy of the
  checkout (build/eco/src); the frozen RTL, flow and sign-off configuration
  are unchanged, and `make signoff` still rebuilds release 1.0. A rebuild
  from an empty folder (run r12 of 8c7fbee) read SIGNOFF PASS (29 checks) with
  every database equal to release 1.0's.
- The bench of the patched copy passes (17 of 17 items, in CI as
  `make eco-bench`), and undoing either fix makes it fail (two [[fault]]
  entries). The new cases fail on release 1.0's RTL. A design review of the
  change found no RTL fault; its findings on the bench and the specification
  are in doc/design_review.rst (R11-1 to R11-5).
- `make eco-cone` proves which registers changed (three, and one new) and
  copies 14 cells into the routed block, none of them on an rx capture flop
  or a clock net. The ECO stage places them and the new flop with every other
  cell where it is, sweeps 5 gates, and routes 50 nets again. The clock tree
  and the other wires stay release 1.0's, and the fill goes back in its
  places. Its detailed route takes 17 minutes at 12 threads and ends clean.
  The base layers have no spare cells, so the ECO changes every layer.
- Setup at SS (+5.18 ps) and hold at FF (+0.60 ps) are release 1.0's. The
  worst path through the change loses 20 ps of its 105 ps of setup at SS.
- Open: the two halves ran at different commits on one build folder (r12 at
  8c7fbee, the ECO at cd72331's content, with no frozen stage rebuilt). One
  `make signoff` from an empty folder at one commit, which does both, has not
  been completed. Run r30 of 768c2f8 rebuilt release 1.0 from an empty folder
  with the same databases and read SIGNOFF PASS, with every own check
  passing, and was stopped in its ECO half. On r30's machine detailed routing
  alone took 3 h 17 min, so the whole run would take about 6 h 40 min there,
  against 4 h 40 min on r12's. Run r31 of 925adfe built the ECO beside
  release 1.0's sign-off, and the ECO's detailed route (30.6 GB) was killed
  for lack of memory on the 47 GB machine, so the sequential order is back.
  It stands in signoff/pending as release-1.1-one-run.
- Sign-off draws its mutants afresh for the patched RTL. Four survive (28 of
  30 caught, 18 of 20 in control), the same four mutations as release 1.0's
  survivors 11, 24, 98 and 102, and `make eco-proofs` proves again, with the
  patched RTL, that they change nothing at the ports. Release 1.0's survivor
  109 is caught by the patched bench.

## Release 1.2

Release 1.2 is release 1.1 with a second functional ECO (eco/release-1.2.patch
after eco/release-1.1.patch, on release 1.1's routed database). It mends two
faults of the sensor link and times scan_en in the shift mode
(doc/interface.rst, Sensor link, Known limitations and Earlier releases; the
integration notes, Port budgets). The records are runs/release-1.2.rst (the
change, and the first layout r40, which missed setup and slew) and
runs/release-1.2-repair.rst (the timing repair, r41 and r42). The figures
below are from run r42 on the content of commit 617ca72, in the build folder
of r40, where release 1.0 came from r31's make and release 1.1 was rebuilt by
make.

- Each lane is searched again right after its own 256 pixel words, so a
  frame-end code word 4 to 6 words after the last pixel word is taken. After
  lock, a sync-error window starts a 259-cycle guard in which only a good
  window is taken, so a row code after a false code word in the blanking is
  taken. The shift mode no longer holds scan_en by case analysis.
- The patched copy's bench passes 17 of 17 items (in CI as `make eco2-bench`);
  with release 1.1's RTL the same bench fails 3 of them (end_code, false_code
  and the changed reset_rx expectation). Three [[fault]] entries, one for each
  part undone, make it fail. Sign-off's mutants: 4 survivors, the same four
  mutations as release 1.0's survivors 11, 24, 102 and 109, and
  `make eco2-proofs` proves them again with the patched RTL.
- `make eco2-cone`: 116 changed registers and 18 new, 498 cone cells, 410 old
  gates swept. `make eco2-patch` places every new cell within 2.5 um of its
  target with all other cells where they were, then repairs the cone's timing
  on placement estimates: the cone goes to SLVT, repair_design and
  repair_timing size and buffer it with release 1.1's cells held, and 43 of
  release 1.1's gates ahead of the cone take a faster Vt in place where a hold
  survey of the routed block allows it (cone's worst setup -426.6 ps to
  +33.2 ps on that estimate; 65 buffers). The detailed route ends clean in one
  attempt (35 min), and the clock trees and fill keep release 1.1's wires and
  places. `make eco2-fix` then swaps one hold buffer on the routed block to
  SLVT in place, which took the two endpoints that r41 missed by 7.8 ps to
  about +5 ps on the flow's SPEF.
- Sign-off (signoff/lacebark_cce_eco2.toml, the same limits): **SIGNOFF
  PASS**, 30 checks (antenna, rebuilt, levels and record not applicable).
  Setup at SS +5.1 ps, TT +120.6 ps, FF +172.6 ps (shift SS +532.4 ps); hold
  +5.0 ps at SS and +0.4 ps at FF. cells_added 581,
  cells_removed 410, cells_resized 44 (Vt swaps in place), nets_rerouted 1631;
  mutants 28 of 30, control 18 of 20; IR drop 1.55%; power 86.6 mW. The
  figures are in runs/signoff.csv. `signoff run --release` on the same
  database reads SIGNOFF PASS, 31 checks with the record among them.
- Own checks on the ECO database pass: core_clk 334.2 ps from the pin, skew
  64.6 ps; rx_clk 184.5 ps (SS) and 92.7 ps (FF), lane skew 0.5 and 0.6 ps,
  all-lane skew 5.6 and 6.6 ps; utilization 52.5% placed; SLVT 13.4%; reset X
  and scan shift through all 16 chains. `make eco2-views` passes with the pin
  table equal to release 1.0's.
- runs/routed-1.2.png is release 1.2's routed block (r42, `make eco2-picture`),
  the newest routed run.
- Open: the one-run item of release 1.1 also covers release 1.2. The margin
  is thin: +5.1 ps of setup at SS on the path from u_sensor.u_window.skipping
  to u_sensor.u_fifo.storage[192], which is SLVT throughout, so only sizing
  with a new detailed route would add to it. The stages' margins were not
  swept, the cone's gates were not sized on the routed block, and
  `make eco2-paths` was not run (runs/release-1.2-repair.rst).

## Building and testing

The test command is `make test` (what `.ci/run` calls). It runs the model's tests,
the occupancy study and the case check, `signoff run --only lock,design,bench`,
`signoff run --only coverage` and `signoff run --only mutants` on the RTL, the same bench on the release 1.1 and 1.2 copies (`make eco-bench`, `make eco2-bench`), the flow through detailed placement with
the scan chains stitched, the floorplan and chain checks and the placed slack
(`make placed-timing`) on the placed database, and `signoff run --early` on it.

| Command | What it does |
|---|---|
| `make model` | model tests, DR-2 occupancy study, case files against their generator |
| `make bench` | the bench's twelve runs on the RTL through `signoff` |
| `make coverage` | line and branch coverage of the RTL by the bench's runs |
| `make mutants` | the bench against 50 drawn mutants of the RTL |
| `make proofs` | formal proofs that the five surviving mutants change nothing at the ports (runs/mutants-4.rst), each also run against a visible change that must fail; outside CI, about 4 minutes |
| `make synth`, `make floorplan`, `make place` | the flow by stage, into build/flow |
| `make check-floorplan` | placed database against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make check-chains` | the 16 scan chains of the placed database |
| `make placed-timing` | setup slack of core_clk and rx_clk at SS on the placed database, clocks ideal, against -50 ps |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow on to the GDS; `cts` ends with the clock-slew check at TT, and `eco` swaps cell flavours on the routed block |
| `make views` | hand-off views in build/views: GDS, netlist, SPEF, SDC of each mode with the tree propagated, LEF abstract, a Liberty model per corner, the pin table and the per-lane rx_clk report, with the models' clock insertion and the pins checked |
| `make pin-order` | doc/pin_order.rst from the routed database |
| `make signoff` | the flow to GDS, the views, the full `signoff run` and the own checks, then `make eco-signoff` and `make eco2-signoff` |
| `make eco-picture` | the layout picture of release 1.1 (runs/routed-1.1.png) |
| `make eco-proofs` | release 1.0's proofs for the surviving mutants, read with the patched RTL |
| `make eco-bench` | the patched copy's model tests and `signoff run --only lock,design,bench` on signoff/lacebark_cce_eco.toml |
| `make eco-cone` | the changed registers and the cells of their cones, from the resynthesized patched copy and the routed block |
| `make eco-patch`, `make eco-layout`, `make eco-views`, `make eco-paths`, `make eco-signoff` | the ECO stage on release 1.0's routed database (the patch and its global route, then the detailed route, fill and GDS), its views by the same rule, the worst paths through the new cells and rerouted nets before and after, and its sign-off with the own checks |
| `make eco2-bench`, `make eco2-proofs`, `make eco2-cone`, `make eco2-patch`, `make eco2-layout`, `make eco2-views`, `make eco2-paths`, `make eco2-signoff`, `make eco2-picture` | the same for release 1.2 (eco/release-1.1.patch, then eco/release-1.2.patch) on release 1.1's routed database, in build/eco2, with signoff/lacebark_cce_eco2.toml; the layout targets first build release 1.1's |
| `make own-checks` | core_clk insertion (from the pin, and from the driving cell's input) and skew, per-lane rx_clk arrivals and capture slack at SS and FF, utilization (placed, with the routed figure), aspect and SLVT share, the four-state reset simulation and the scan shift simulation |

The project needs these tools as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
($FLOW_HOME), OpenROAD, Yosys with read_slang, SymbiYosys, Verilator, Icarus
Verilog, KLayout, GNU make 4.4 or later and Python 3.11 with pytest. build/ is
created empty by the first command. `make signoff` from an empty build folder
took 3 h 31 min in release-1.0, 2 h 05 min of it in detailed routing at 12 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models holds the SRAM simulation models |
| tb/ | the top-level bench |
| model/ | Python reference model, case generator, occupancy study and their tests |
| tests/cases/ | case files written by model/make_cases.py |
| flow/ | ORFS configuration, constraints, floorplan generator and stage hooks |
| signoff/ | sign-off configuration and the specification's limits (a pending list only while a miss stands) |
| doc/ | plan (specification), ports and registers, integration notes, pin order, design review |
| proofs/ | formal proofs of the surviving mutants and the script that writes the mutated modules |
| runs/ | run table, run records and the layout picture |
