full-9: the new RTL from an empty build folder
==============================================

full-9 is ``make signoff`` on the RTL frozen at b846acf (one compare-exchange
level a cycle, cleared landing flops) with the outline set again for it,
started from an empty build folder. Synthesis, floorplan and placement ran at
commit c77de42 (place-9 in runs/place-8.rst). The first clock tree, with the
stock balancing, spread the core_clk registers over 95 ps on the placement
estimate (cts-4.rst), so the run was stopped in detailed routing and taken on
from the clock tree with the post-tree hook of commit 4cbb19c: a buffer of its
own for each SRAM clock, and delay buffers taken off the latest branches.
Every stage ran through make at the thread counts that flow/flow.mk pins
(detailed routing now at 14), and the sign-off run wrote runs/signoff.csv
(``SIGNOFF_ARGS=--record``).

Stage lines
-----------

From the logs of the clock tree, routing and ECO stages::

   cts_post.tcl: u_corr.u_bank0.u_macro/clk on clkbuf_sram_4, beside the leaf ... (one line a macro)
   cts_post.tcl: 23 registers moved to a nearer sibling leaf
   cts_post.tcl: 0 clock leaves split
   cts_post.tcl: 17 leaf buffers moved to their registers
   cts_post.tcl: 25 scan ports buffered
   cts_post.tcl: 65 long register nets buffered
   cts_post.tcl: 12 delay buffers taken out, core_clk registers now 339.2 to 398.4 ps
   cts_post.tcl: 12433 of 12938 scan hops meet hold by 5 ps
   [INFO GRT-0018] Total wirelength: 777043 um      (0 overflow on every layer)
   detailed_route: 2:53:26 elapsed at 14 threads, 32.5 GB peak, 0 violations after
                   8 passes (24,595, 3,444, 2,262, 100, 7, 5, 5, 0),
                   655,190 um, 760,356 vias, no antenna violation
   eco.tcl: hold, fast corner, before any swap: worst slack min -8.61
   eco.tcl: 6 launching registers to RVT
   eco.tcl: swap, slow corner, before any swap: worst slack max -14.54, 51 pins over the slew limit
   eco.tcl: setup round 1, 58 endpoints under 5.0 ps, 171 cells to SLVT
   eco.tcl: setup round 2, 0 endpoints under 5.0 ps, 0 cells to SLVT
   eco.tcl: slew round 1, 4 drivers to SLVT
   eco.tcl: check_slow: worst slack max -1.30, worst slack min 6.53, 8 pins over the slew limit
   eco.tcl: check_fast: worst slack max 178.38, worst slack min 0.76, 7 pins over the slew limit

Detailed routing took 2 h 53 min at 14 threads against 2 h 29 min at 12 in
full-8, with about as many violations after each pass; its second pass alone
took 54 min (42 in full-8). The extra threads did not pay here.

What the ECO stage left
-----------------------

Two misses survive the ECO stage, and both stand in signoff/pending:

- Setup at SS misses by 1.3 ps at u_corr.g_bank[0].data[207], a write-back
  register of the offset banks. The hold step had moved it to RVT, because it
  launches a path to an SRAM data input that missed hold at FF. RVT's longer
  setup time then made its own input fail, and the setup step after it did not
  see the endpoint under its 5 ps margin. The stage needs a setup round in the
  session that checks, or hold steps that exclude registers whose own input
  is tight.
- Eight pins are up to 19.3 ps over the 320 ps slew limit at SS, the worst
  at _61585_/B2 behind place10785, which the ECO had already swapped to SLVT.
  Flavour swaps cannot mend these nets; they need a buffer before routing, as
  the long register nets got in the post-tree hook.

Sign-off
--------

The sign-off run of ``make signoff`` (``signoff run signoff/lacebark_cce.toml
--record``) on the final databases took 28 min::

   OPEN  electrical   7 of 13 items passed, 327 s
   OPEN  slack        35 of 36 items passed, 343 s
   FAIL  clocks       20 of 22 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1272 s
   SIGNOFF FAIL lacebark_cce (not signed off): 25 passed; failed: clocks;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Slack and electrical failed only on the rows added to signoff/pending after
the ECO stage. Clocks failed on three register clock pins over the 60 ps
clock slew limit at TT (67.4 ps at u_corr.s2_pixels[134], 61.4 and 61.0 ps at
s2_pixels[180] and [181]), which now stand in signoff/pending too, so the
same run on these databases would read SIGNOFF OPEN. It was not run again.

=====================================  ===================  ===================
Sign-off figure                        full-8               full-9
=====================================  ===================  ===================
Worst setup slack, SS                  +5.9 ps              -1.3 ps (1 endpoint)
Worst hold slack, FF                   +1.9 ps              +0.8 ps
Pins over the slew limit at SS         0                    8 (worst 339.3 ps)
Worst register clock slew at TT        57.4 ps              67.4 ps (3 over 60)
core_clk latency and skew (sign-off)   322.9 ps, 95.7 ps    327.4 ps, 87.2 ps
Static IR drop                         1.44% (10.1 mV)      1.56% (10.9 mV)
Power, workload at TT                  84.5 mW              86.4 mW
Wire length                            671,803 um           655,190 um
Cell area (sign-off)                   10,609.8 um2         10,364.3 um2
Synthesized cells                      57,428               56,451
=====================================  ===================  ===================

DRC (on the windows that the deck samples), LVS, the grid, routing layers,
crossings, equivalence, the bench on the netlist, coverage and mutants all
passed. The run wrote these figures to runs/signoff.csv.

Own checks
----------

===========================  ==============================  ==============================
Check                        full-8                          full-9
===========================  ==============================  ==============================
core_clk insertion, skew     360.3 ps FAIL, 77.4 ps          361.2 ps FAIL, 62.6 ps
rx_clk at SS                 179.1, 0.4, 10.4 ps; setup      187.6, 0.5, 15.7 ps; setup
(insertion, lane skew,       322.9, hold 49.9 ps             325.9, hold 40.8 ps
all-lane skew)
rx_clk at FF                 90.7, 0.5, 8.4 ps; hold 92.1    95.2, 0.6, 13.7 ps; hold 87.2
Utilization, aspect          55.296% FAIL, 1.600             55.288% FAIL, 1.600
SLVT share of cells          15.0%                           12.8%
Reset four-state simulation  PASS                            PASS
Scan shift, 16 chains        PASS                            PASS (1,007 shift cycles)
===========================  ==============================  ==============================

The SRAM clock buffers and the trim took core_clk skew from 77.4 to 62.6 ps,
but insertion stayed at 361 ps. Utilization is unchanged, since the tree,
4,490 hold buffers and the 546 gate copies add the same 2.8 points to the
52.5% placed.

What was not run
----------------

The sign-off run was not repeated with the clocks row in signoff/pending. The
ECO stage was not extended to mend the three misses; each needs a change
ahead of routing or a setup round after the hold step, and so a new routed
build.
