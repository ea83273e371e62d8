full-7: the post-tree hook of commit c789e4a routed, with the ECO stage
=======================================================================

full-7 is the flow at commit b490dc5 (the post-tree hook of c789e4a, which
buffers the scan ports, keeps the chain heads in hold repair and moves far
leaf buffers to their registers) taken from the placement of place-6 through
the clock tree, global routing, detailed routing, the ECO stage, the finish
stage and the views, then the full sign-off run
(``signoff run signoff/lacebark_cce.toml -j 3``) and the own checks. The
placement stamps and databases were copied from full-6, which the clean build
clean-1 repeated bit for bit. The clock tree and global routing ran at 8
threads, and their databases (4_cts.odb, 5_1_grt.odb) have the same md5 as
those of grt-2, which ran them at 4 threads. The ECO, finish and views ran at
4 threads beside another job.

Stage lines
-----------

From the logs of the clock tree, routing and ECO stages::

   cts_post.tcl: 18 leaf buffers moved to their registers
   cts_post.tcl: 24 scan ports buffered
   cts_post.tcl: 12723 of 13170 scan hops meet hold by 5 ps
   [INFO GRT-0018] Total wirelength: 794476 um
   detailed_route: 3:34:27 elapsed, 31.0 GB peak, 0 violations, 670,918 um
   eco.tcl: hold, fast corner, before any swap: worst slack min -6.50 (TNS -12.73)
   eco.tcl: swap, slow corner, before any swap: worst slack max -6.53 (TNS -28.06),
            47 pins over the slew limit
   eco.tcl: 19 rx_clk spine buffers to RVT
   eco.tcl: setup round 1, 41 endpoints under 5.0 ps, 145 cells to SLVT
   eco.tcl: setup round 2, 0 endpoints under 5.0 ps, 0 cells to SLVT
   eco.tcl: slew round 1, 12 drivers to SLVT
   eco.tcl: 4 launching registers to RVT
   eco.tcl: check_slow: worst slack max 5.47, worst slack min 14.39, 6 pins over the slew limit
   eco.tcl: check_fast: worst slack max 204.69, worst slack min 0.39

No hold miss started at a port: the scan-port buffers gave the chain heads a
cell to repair behind, and all four flop-to-flop misses at FF were mended by
slower launching registers.

Sign-off
--------

::

   PASS  placement, size, structure, design, grid, lvs, equiv, crossings,
         macros, parasitics, corners, coverage, routing, power, bench, ir,
         exceptions, constrained, sdc, gatesim, rtl, drc, mutants, goals, record
   PASS  drc          3 of 3 items passed
         note: the deck ran on 101 of the die's 504 windows; --seed draws others
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst _64525_/A2 0.3352 ns (at most 0.32),
              _64649_/B1 0.3349 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row lacebark_cce:slack:
              remove the row
   OPEN  clocks       20 of 22 items passed
         fail slew/func/TT: 98.295 ps (at most 60),
              u_stat.g_group[0].g_sort.u_sort.stage_valid[2]$_SDFF_PN0_/CLK;
              4 of 13170 pins over
   SIGNOFF FAIL lacebark_cce (not signed off): 26 passed; failed: slack; open:
         clocks, electrical

Setup and hold now meet in both modes at SS, TT and FF; the slack check
failed only because signoff/pending still listed a slack row, which has been
removed. Run again on the same databases with the row gone
(``signoff run signoff/lacebark_cce.toml --only slack``)::

   PASS  slack        36 of 36 items passed, 236 s

With it, 27 checks pass and clocks and electrical stay open. The record
check passed: no recorded figure moved by more than its
tolerance from runs/signoff.csv. The port-buffer item of electrical passes (the 12 scan ports of
eco-1 are buffered). What remains:

- Slew at SS, 6 pins: four scan flops of the band unit's landing words
  (u_band.g_landing[0].word[144], word[178]'s SI, g_landing[2].word[91],
  word[114]'s SI) drive long nets from QN, and the slew round had already
  taken them to SLVT. An SDFHx1 has one drive strength in the library, so the
  net needs a buffer: new cells and new routing.
- Clock slew at TT, 4 pins, worst 98.3 ps: the leaf net below a copy of the
  sort network's gate in u_stat whose 13 registers span 55 by 94 um
  (grt-2 read 104.5 ps there at global route). A second leaf buffer is needed.

Own checks
----------

=======================================  ===============  ===============
Figure                                   eco-1            full-7
=======================================  ===============  ===============
setup WNS at SS (func), sign-off         +5.8 ps          met (check
                                                          session +5.5 ps)
hold, failing endpoints                  2 (scan_in       0
                                         ports)
pins over the slew limit at SS           1                6
clock pins over 60 ps at TT              12               4
core_clk insertion, skew                 362.2, 83.8 ps   362.4, 77.7 ps
rx_clk capture insertion SS, FF          185.4, 95.0 ps   178.0, 89.7 ps
rx_clk lane skew, all-lane skew at SS    0.4, 13.4 ps     0.4, 8.0 ps
rx_clk capture setup, hold at SS         --, 43.4 ps      324.0, 51.0 ps
utilization                              55.3%            55.3%
SLVT share of cells                      15.1%            14.9%
cells swapped by the ECO                 205              180
=======================================  ===============  ===============

core_clk skew meets its 80 ps target for the first time; insertion still
misses 350 ps by 12.4 ps, with 315 sinks over 350 ps on eco-1, so no single
branch change reaches it.
