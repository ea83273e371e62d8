full-8: clock leaves and long register nets mended in the post-tree hook
========================================================================

full-7 left two sign-off checks open, and both needed new cells ahead of
routing (runs/full-7.rst, runs/mend-1.rst). full-8 is the flow at commit
2a44579, whose post-tree hook (flow/scripts/cts_post.tcl) now does three
things more before timing repair:

- a register that stands more than 20 um nearer the buffer of a sibling clock
  leaf (same parent net) than its own moves to that sibling;
- a clock leaf whose registers still span more than 100 um (half perimeter)
  is split at the widest gap between them along its longer side, by a copy of
  its buffer on the same parent net, each buffer at the centre of its group;
- a scan flop whose QN net spans 70 um or more drives it through a BUFx4
  beside its pin.

Detailed routing is now pinned at 12 threads (flow/flow.mk), since it is
most of a build's time; the other late stages stay at 8. The run started from
the placement of place-6 (stamps and databases copied from full-7, which a
clean build repeated bit for bit) and went through the clock tree, global
routing, detailed routing, the ECO stage, the finish stage and the views at
the pinned counts, then the full sign-off run and the own checks.

A first try, and why it was stopped
-----------------------------------

The first version of the split cut each wide leaf at its median register. At
global route, with parasitics estimated from placement and the TT libraries
loaded, the wide leaf still read 72.8 ps of clock slew (92.9 ps in full-7 on
the same estimate, against 98.3 ps once routed), and a register that the
tree builder had left on a far leaf read 66.3 ps::

   SLEW u_stat.g_group[0].g_sort.u_sort.stage_valid[2]$_SDFF_PN0_/CLK 72.8 net clknet_split_1
   SLEW u_stat.side_mask[3]$_SDFF_PP0_/CLK 66.3 net clknet_1_1__leaf_u_stat.pipe_clk

The leaf held ten registers at y = 38 um and three at y = 131 um, so the
median cut put four of the ten with the three, and the copy stood at
their centre, between the groups. side_mask[3] stood 80 um from its own leaf
buffer and 13 um from a sibling leaf's. Detailed routing was stopped in its
first pass, and the split was changed to cut at the widest gap, with the
sibling moves added ahead of it. With those, the worst register clock slew
on the same estimate was 52.4 ps.

Stage lines
-----------

From the logs of the clock tree, routing and ECO stages::

   cts_post.tcl: 32 registers moved to a nearer sibling leaf
   cts_post.tcl: clknet_1_1__leaf_u_corr.stage4_clock_15 (11 registers over 113.292 um)
                 split at a gap of 44.28 um, 4 to clkbuf_split_1
   cts_post.tcl: clknet_1_1__leaf_u_stat.g_group\[0\].g_sort.u_sort.network_clk_15
                 (13 registers over 148.932 um) split at a gap of 91.8 um, 3 to clkbuf_split_2
   cts_post.tcl: 17 leaf buffers moved to their registers
   cts_post.tcl: 24 scan ports buffered
   cts_post.tcl: 79 long register nets buffered
   cts_post.tcl: 12655 of 13170 scan hops meet hold by 5 ps
   [INFO GRT-0018] Total wirelength: 795731 um      (0 overflow on every layer)
   detailed_route: 2:29:14 elapsed at 12 threads, 32.9 GB peak, 0 violations,
                   671,803 um, 764,778 vias
   eco.tcl: swap, slow corner, before any swap: worst slack max -18.57, 22 pins over the slew limit
   eco.tcl: setup round 1, 58 endpoints under 5.0 ps, 212 cells to SLVT
   eco.tcl: setup round 2, 1 endpoints under 5.0 ps, 10 cells to SLVT
   eco.tcl: slew round 1, 4 drivers to SLVT
   eco.tcl: hold, fast corner, before any swap: worst slack min -2.94
   eco.tcl: 4 launching registers to RVT
   eco.tcl: check_slow: worst slack max 5.88, worst slack min 12.36, 0 pins over the slew limit
   eco.tcl: check_fast: worst slack max 200.05, worst slack min 1.92

Detailed routing took 2 h 29 min at 12 threads against 3 h 34 min at 8 in
full-7, and peaked 1.9 GB higher.

Sign-off
--------

``make signoff-run`` (``signoff run signoff/lacebark_cce.toml``, all cores)
on the final databases, with the electrical and clocks rows taken out of
signoff/pending::

   PASS  electrical   13 of 13 items passed, 390 s
   PASS  slack        36 of 36 items passed, 406 s
   PASS  clocks       22 of 22 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 1394 s
         note: the deck ran on 101 of the die's 504 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lacebark_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 27 min. Its first attempt, started with the two rows still in
signoff/pending, had already shown electrical and clocks failing only on
those rows ("nothing fails under the pending row ...: remove the row"), and
was stopped once both had reported.

=====================================  ===================  ===================
Sign-off figure                        full-7               full-8
=====================================  ===================  ===================
Pins over the slew limit at SS         6 (worst 335.2 ps)   0
Worst register clock slew at TT        98.3 ps (4 over 60)  57.4 ps
Worst setup slack, SS                  +5.5 ps              +5.9 ps
Worst hold slack, FF                   +0.4 ps              +1.9 ps
Static IR drop                         1.45%                1.44% (10.1 mV)
Wire length                            670,918 um           671,803 um
Placed cells                           67,768               67,849
Utilization                            55.28%               55.30%
=====================================  ===================  ===================

A second full run on the same databases with ``--record`` gave SIGNOFF PASS
(28 checks; record is not applicable while it writes) and wrote these
figures to runs/signoff.csv.

The remaining misses are the project's own targets: core_clk insertion and
utilization, in signoff/pending.

Own checks
----------

===========================  ==============================  ==============================
Check                        full-7                          full-8
===========================  ==============================  ==============================
core_clk insertion, skew     362.4 ps FAIL, 77.7 ps          360.3 ps FAIL, 77.4 ps
rx_clk at SS                 178.0, 0.4, 8.0 ps; setup       179.1, 0.4, 10.4 ps; setup
(insertion, lane skew,       324.0, hold 51.0 ps             322.9, hold 49.9 ps
all-lane skew)
rx_clk at FF                 89.7, 0.5, 5.9 ps; hold 93.2    90.7, 0.5, 8.4 ps; hold 92.1
Utilization, aspect          55.279% FAIL, 1.600             55.296% FAIL, 1.600
SLVT share of cells          14.9%                           15.0%
Reset four-state simulation  PASS                            PASS
Scan shift, 16 chains        PASS                            PASS
===========================  ==============================  ==============================

What was not run
----------------

The clean build from an empty checkout was not repeated for this flow; the
placement databases are those of place-6, and every later stage ran from
them at the thread counts that flow/flow.mk pins.
