Run release-1.2: the functional ECO on release 1.1
==================================================

Release 1.2 mends two faults of the sensor link that releases 1.0 and 1.1
share, and times scan_en, which no sign-off mode timed before
(Lacebark-CCE ports and registers, Sensor link, Known limitations and Earlier
releases; the integration notes, Port budgets). The change is a functional
ECO on release 1.1's routed database, made by the rules of release 1.1's
(runs/release-1.1.rst), and make still rebuilds releases 1.0 and 1.1.
Its sign-off run (r40) reads **SIGNOFF FAIL**: the copied cone misses
setup at SS by 459.6 ps and the slew limit on 42 pins, because the ECO stage
has no timing repair yet. Every other check passes, and so do the own checks.
The timing repair that followed, and the runs r41 and r42 after which
release 1.2 signed off, are recorded in runs/release-1.2-repair.rst.

The faults
----------

* **A frame-end code 4 to 6 words after the last pixel word was refused.**
  After a good row code one skip covered all lanes until 263 cycles after the
  first lane's code word, so that a lane three words late also had its 256
  pixel words behind it. The earliest lanes' pixel words end at cycle 256, and
  a frame-end code word at cycles 260 to 262 fell in the skip. The frame then
  stayed open until the frame timeout or the next frame start closed it with
  a sync error. Release 1.2 skips each lane for its own pixel words: lane k
  (its code word k cycles after the first) is searched again from cycle
  260 + k, the first cycle in which its whole preamble can follow its last
  pixel word. The compare of the skip count with the lane's deskew tap is
  registered a cycle ahead (u_sensor.u_window.lane_waiting[15:0]), so it stays
  off the path from the lanes' capture flops.
* **After lock, a false code word in the blanking cost the next row.** Every
  window except a good 0xA00 started the 259-cycle skip, and release 1.1
  cancelled it only before lock. A sync-error window in the blanking was
  therefore followed by a skip in which the row's real code window came, and
  the row was lost whole. In release 1.2 a sync-error window after lock
  starts a guard of the same length instead, in which the lanes go on
  searching and only a good window is taken. Any other window in the guard is
  written to the FIFO tagged as dropped, which frame control ignores, and it
  leaves the skip and guard running (u_sensor.u_window.guard and
  window_guarded). The guard keeps the pixel words of a row whose code word
  was spoiled from adding sync errors, which was the skip's purpose.
* **scan_en was timed in no sign-off mode.** The func mode holds it at 0 and
  the shift mode held it at 1 by case analysis, so no path from it was timed
  on the routed block. The shift mode of release 1.2 leaves it free, and its
  input delay (3 ns, 30% of the 10 ns shift period, after core_clk) then
  times it to every SE pin and clock-gate test enable, from the same core_clk
  edge for the flops of all three clocks.

eco/release-1.2.patch holds the change to the RTL (cce_rx_window.sv, and the
deskew's tap as an output), the reference model, the bench, the case list of
design.json and the constraints. It applies after eco/release-1.1.patch to a
copy of the checkout (build/eco2/src).

The bench and the model
-----------------------

Two cases were added to the bench and run as sub-tests of existing runs, so
that every existing case stays:

* ``+test=skew,end_code +seed=4``: frames whose end code word comes 4, 5 and
  6 words after the last pixel word, with unskewed and skewed lanes; each
  frame must close at its end code with out_frame_end and no sync error.
* ``+test=sync_errors,false_code``: after lock, a false code word on one lane
  in the blanking 5, 6, 8, 11, 14, 20 and 40 cycles ahead of a row code
  (0x000 in the seven words ahead of the real preamble); the false window
  counts one sync error and the row is taken, corrected, used for the offset
  update and sent. It also holds the cases of the review's finding R12-1
  (doc/design_review.rst).

The reference model (model/cce_model.py) gained the per-lane skip, the guard
and dropped windows, with tests; pytest passes 28 of 28 on the patched copy.
The link-rules checker of the bench and the expectation of one reset_rx
sub-case changed with the rule.

Each side was run on a copy of the checkout by ``signoff run --only bench``
with the patched bench, model and cases:

==================================  ==========================================================
RTL                                 Result
==================================  ==========================================================
release 1.1 (its own bench)         17 of 17 items
release 1.1, release 1.2's bench    14 of 17: skew,end_code (28 rows expected, 40 records
                                    differ), sync_errors,false_code, and reset_rx seed 8
                                    (the mid-row reset sub-case, whose expectation changed
                                    with the rule) fail
release 1.2                         17 of 17 items (``make eco2-bench``, in CI)
==================================  ==========================================================

Three [[fault]] entries of signoff/lacebark_cce_eco2.toml undo one part of the
change each in the patched copy (the per-lane skip, the guard, and release
1.1's FRAME_TIMEOUT fix), and the bench must fail on each.

The cone
--------

``make eco2-cone`` compares the resynthesized patched copy with release 1.1's
routed netlist by the rules of release 1.1's cone (runs/release-1.1.rst)::

   cells: routed block 65645, resynthesized 56241
   registers whose generic logic differs: 116, proved unchanged: 0
   changed registers: 116
   added registers: 18
   registers of the routed block that the resynthesized netlist lacks: 0
   cone cells to add: 498
   boundary nets: 393, each proved equal to its routed net: 375
   signature matches refused by the proof: 3
   cells of the routed block in the old fan-in of the changed registers: 996
   of these, left without a load and swept: 410
   nets the patch connects, new ones included: 1400

The change is wider than release 1.1's. Each lane's take now depends on its
own skip, so the next state of every register that the take feeds changes:
the 32 deskew tap bits, the window's reported, seen, age, open, invalid and
row_active flags, the skip count and skipping, and 48 bits of the FIFO's
entries (bits 0 to 2, the code nibble, and 192 to 194, the tag, in each of the
eight entries). The 18 new registers are guard, window_guarded and the
sixteen lane_waiting flops. The 498 cone cells are 436 RVT, 48 SLVT and 14
LVT, as synthesis chose them.

A first cone, with the deskew's tap register renamed by the patch, matched no
tap flop of the routed block and reached 4,755 cells. The patch keeps the
register's name and makes it an output of the deskew (tap) instead.

The ECO stage
-------------

``make eco2-layout`` works on release 1.1's 6_final.odb with
flow/scripts/eco_patch.tcl, as release 1.1's did, with two changes that the
larger cone needed:

* The patch names each new cell eco_CELL and each new net eco_netNET after the
  resynthesized netlist's numbers, and release 1.2's numbers met nets that
  release 1.1's ECO had created (ODB-0440 on the first try). The second ECO's
  cone report therefore gets the prefix r12 on its netlist-side names
  (flow/scripts/eco_cone_prefix.py), and its cells are eco_r12_*.
* The sweep of dead gates visited a net twice where two paths led to it, and
  read it after it was destroyed ("corrupted double-linked list" on the second
  try). The queue now holds net names. Release 1.1's patch key changed with the
  script, and ``make eco-layout`` rebuilt it with the same violation counts and
  the same SHA-1 sums of 6_final.odb, 6_final.def and 6_final.v.

The patch then adds 498 cells and 18 flops, moves the D pins of the 116
changed registers, and sweeps 410 gates. Each new cell goes into the nearest
run of fill wide enough for it: the median distance from its target is
0.21 um, the 90th percentile 0.62 um and the largest 2.47 um, and 552 fill
cells under them are removed. Each new flop hangs on the rx_clk leaf nearest
its target (leaves 12, 31, 34, 36, 37, 40, 41 and 45) and joins the rx scan
chain in front of the nearest scan flop on that leaf. The 1,005 nets whose
pins changed and the 516 new nets get new global routes.

Detailed routing
----------------

flow/scripts/eco_route.tcl routes the whole block as for release 1.1 (12
threads, release 1.1's clock wires and fill kept). Its first two attempts
stopped after the second pass with DRT-1231 (a pin without an access point)
on nets that the patch had not touched, u_sensor.u_deskew.history[480]/SI and
then u_sensor.u_window.word_index[4]/D. The stage's rule routes such a net
again in the next attempt, and the third ended clean::

   attempt 1:  2809, 193 violations, then DRT-1231   17 min 35 s for the second pass
   attempt 2:  2809, 199 violations, then DRT-1231   16 min 23 s
   attempt 3:  2809, 207, 127, 10, 0 violations      34 min 57 s, peak 30.6 GB
   eco_route: 1114 of 1114 clock nets keep release 1.0's wires
   eco_route: 116640 fill cells back in their places, 0 left out under new cells
   Total wire length = 666012 um   Total number of vias = 766477   (release 1.1: 655538 um, 760572)

Only the wires of the nine rx_clk leaves that gained a flop or were rerouted
beside one (clknet_leaf_12, 30, 31, 34, 36, 37, 40, 41 and 45) differ from
release 1.1's among the 2,620 clock nets, by a script that compared each
clock net's wire length and sinks in the two databases. The antenna check
found nothing to repair.

The runs
--------

All in one build folder on the 2.0 GHz machine of r30 and r31, whose release
1.0 half came from r31's make of 925adfe (databases as in runs/release-1.0.rst
but for the 6_final.odb sum that r31 reports):

* ``make eco-layout`` rebuilt release 1.1 after the change of eco_patch.tcl, in
  42 min (violations 169, 17, 8, 0 as in r21), with the same SHA-1 sums of
  6_final.odb (6de9fc1c…), 6_final.def (af61f08d…) and 6_final.v (76335694…)
  as the database it replaced.
* r40: ``make eco2-layout`` (cone, patch, three route attempts, fill, final
  report and GDS) in 2 h 14 min, then beside each other ``signoff run
  signoff/lacebark_cce_eco2.toml --record``, ``make eco2-own-checks``,
  ``make eco2-views`` and ``make eco2-paths``, at the content of commit
  864b53b.

Sign-off
--------

Release 1.2's sign-off run reads **SIGNOFF FAIL** (28 checks pass; slack and
electrical fail; antenna, rebuilt, levels and record not applicable)::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 42 pins over; worst eco_r12_92941_/B 0.3891 ns (at most 0.32)
         fail slew/shift/SS: 42 pins over; worst eco_r12_92941_/B 0.3891 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.45964 ns (at least 0), u_sensor.g_lane[9].u_lane.capture[2]$_DFF_P_/QN
              to u_sensor.u_fifo.storage[192]$_DFFE_PP_/D; 60 of 28312 endpoints miss, by 15.8 ns in all

   setup  func SS -459.6 ps   TT +10.7 ps   FF +173.6 ps;   shift SS +533.1 ps   TT +662.8 ps   FF +738.3 ps
   hold   func SS +5.0 ps     TT +2.4 ps    FF +0.6 ps;     shift the same
   cells_added 516 (at most 3000)   cells_removed 410 (at most 2500)   nets_rerouted 1485 (at most 3100)
   cells_resized 0   cells_moved 0
   mutants 28 of 30 (93.3%), control 18 of 20 (90%); IR drop 1.55% (10.9 mV); power 86.5 mW

The worst path leaves the capture flop at 315 ps, reaches the cone at 770 ps
through two gates of release 1.1 and a hold buffer, and takes 810 ps more in
16 cells of the cone, RVT X1 gates as synthesis mapped them, to the FIFO
entry's tag bit. The cone is copied as synthesis mapped it, with no sizing,
buffering or Vt swap, and the ECO stage has no timing repair: the 42 slew
misses lie on nets that gained the cone's loads with no buffer, the worst
(389.1 ps at ``eco_r12_92941_/B``) on release 1.1's net ``eco_net_43087_``, which the
patch gave 7 new loads. Every other check passes, frozen (with the 18 new flops and 410 swept
gates under except), goals, equiv, rtl, drc, lvs, crossings, clocks, power,
ir and gatesim among them. The two misses stand in signoff/pending. The run
wrote its figures to runs/signoff.csv with --record; since it did not pass,
that file is left as it was.

A first trial of the repair, on the patch stage's database with parasitics
estimated from placement (-426.6 ps there), is described under Open.

Own checks and other runs
-------------------------

``make eco2-own-checks`` passes on the ECO database::

   PASS core_clock from the driver, insertion 361.6 ps skew 64.9 ps
   PASS core_clock from the pin, insertion 334.5 ps skew 64.9 ps
   PASS rx_lanes slow insertion 184.6 ps lane skew 0.5 ps all-lane skew 5.8 ps setup 332.0 ps hold 44.0 ps
   PASS rx_lanes fast insertion 93.0 ps lane skew 0.5 ps all-lane skew 7.1 ps setup 328.5 ps hold 89.6 ps
   PASS area utilization 52.5% placed, 55.3% routed, aspect 1.600 slvt 12.7%
   PASS reset_xcheck 8 steps, reset 40 ns, no control output unknown
   scan shift through all 16 chains (the four rx_clk chains now 620, 626, 634 and 621 flops)

The rx_clk capture arrivals moved although the spine's wires are release
1.1's: lanes 0 to 7 arrive about 6.4 ps later and lanes 8 to 15 about 4.5 ps
earlier at SS (release 1.1: 189.1 ps and 16.6 ps of all-lane skew). Timed with
each database's own SPEF, rx_spine's load rose from 17.9 to 20.1 fF,
rx_spine_south's from 20.4 to 21.1 fF, and rx_spine_north's fell from 23.8 to
19.0 fF, with the same wire lengths. The rerouted signal wires beside the
spine in the sensor strip change its coupling; this was read from the two
reports, not traced wire by wire.

scan_en
-------

Two sessions, one at SS and one at FF, timed the shift mode of the routed and
extracted release 1.2 with its constraints (find_timing_paths from scan_en,
one path a group)::

   SS  max: +5347.0 ps at u_sensor.g_lane[15].u_lane.capture[11]/SE, 1373.6 ps from the port (rx_clk)
       max: +6090.6 ps at u_corr.u_stage4_gate.u_icg_6/SE, 694.5 ps (core_clk clock gate)
       max: +6138.9 ps at u_apb.apb_prdata[18]/SE, 469.9 ps (apb_clk)
   FF  min: +25.2 ps at u_stat.g_group[0].g_sort.u_sort.g_stage[1].keys[33]/SE, 73.0 ps from the port

So the 3 ns budget of the port holds with more than 5 ns to spare, and the
integration notes give these figures. Sign-off's shift mode times the same
paths (setup +533.1 ps and hold +0.6 ps over the whole block in that mode).

Not run, and open
-----------------

* ``make eco2-paths`` (the worst paths through each new cell and rerouted net,
  before and after, one corner and mode a session) was stopped: with 1,485
  rerouted nets each session took 10 to 30 minutes, and only release 1.1's
  SS func session had finished (setup WNS -5.8 ps at u_band.u_out.head[7],
  read as for release 1.1 with the flow's SPEF). Its scan_en lines are the
  sessions above.
* ``signoff run --release`` was not run: release-1.1-one-run and the two
  misses above are open.
* Timing repair of the cone. Trial sessions on the patch stage's database,
  timed at SS with parasitics estimated from placement (setup WNS -426.6 ps
  and TNS -22,740 ps there, against sign-off's -459.6 ps on the routed
  block), read:

  - repair_design and repair_timing with every cell free: +1.7 ps, with 62
    buffers, 291 cells resized (111 Vt swaps) and 19 buffers removed; it
    changed release 1.1's cells too, which the frozen placement does not
    allow.
  - release 1.1's cells held by dont_touch, sizing, Vt and pin swaps only
    (setup margin 40 ps): -61.7 ps.
  - the same, then a second pass with split-load buffering and the cells free:
    +13.2 ps, but 89 of release 1.1's cells resized, among them the hold
    buffers on the capture flops' outputs (HB4xp67 to BUFx4).
  - release 1.1's cells and their nets held, the cone's loads free: the
    resizer stops with ODB-0370 or ODB-0373 (a pin of a held cell
    disconnected, or a pin connected to a held net) in each move sequence
    tried (with and without clone, unbuffer and pin swaps), and
    repair_design with slew and cap margins stops with RSZ-3006.

  The worst path spends 455 ps in release 1.1's cells (the capture flop, a
  205 ps hold buffer, and two gates) before it enters the cone, so sizing the
  cone alone does not close it. A repair stage that keeps release 1.1's cells
  and reaches positive slack was not found in these trials. The stage that
  did is in runs/release-1.2-repair.rst. The failed patch runs of these
  trials removed r40's routed database from the build folder, and
  ``make eco2-layout`` at 864b53b rebuilds it.
* The review findings R12-2 and R12-3 (doc/design_review.rst) are documented
  and have no bench case.
* One make signoff from an empty folder that rebuilds release 1.0 and both
  ECOs has not been run (signoff/pending, release-1.1-one-run).

What was checked
----------------

==========================================  =========================================================
Check                                       Result
==========================================  =========================================================
Release 1.1 rebuilt after eco_patch.tcl     make eco-layout: same violation counts, same sums of
changed                                     6_final.odb, 6_final.def and 6_final.v
Sign-off of release 1.2                     r40: SIGNOFF FAIL (28 checks pass; slack: setup at SS
                                            -459.6 ps; electrical: 42 slew misses); after the
                                            repair, r42: SIGNOFF PASS (runs/release-1.2-repair.rst)
Bench of the patched copy                   17 of 17 items (``make eco2-bench``, in CI)
New bench on release 1.1's RTL              14 of 17 (end_code, false_code, reset_rx seed 8 fail)
Each part undone in the patched copy        [[fault]] entries: the bench fails on all three
Mutants of the patched copy                 28 of 30, 18 of 20 in control; survivors 11, 25, 104
                                            and 111 are release 1.0's 11, 24, 102 and 109, and
                                            ``make eco2-proofs`` proves them with the patched RTL,
                                            each visible variant failing
Model of release 1.2                        pytest 28 of 28 on the patched model
Cone                                        116 changed registers and 18 new, each proved by SAT;
                                            498 cells; 375 of 393 boundary nets proved equal
Own checks on the ECO database              r40: all pass (figures above)
Views                                       ``make eco2-views`` passed, with the pin table equal
                                            to release 1.0's
==========================================  =========================================================

runs/routed-1.2.png is the routed block of release 1.2 (``make eco2-picture``
on r40's database), M3 to M6.


