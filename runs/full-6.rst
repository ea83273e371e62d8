full-6: delay cells for hold, and the first routed block
========================================================

full-6 is the flow of commit 6f960d9 from the placement of place-6, at 8
threads. It differs from full-5 in one step: after the tree, setup is repaired
first, and hold is then repaired with the platform's HB delay cells, which the
platform's ``*xp*`` pattern otherwise bars.

Hold buffers
------------

Every SRAM input needs 50 ps of hold at every corner on top of the 10 ps
uncertainty and the flow's 20 ps margin, and it is reached straight from a flop
beside the macro. The repair took BUFx2 chains for this, about five buffers a
pin at the fast corner, and they filled the bank channel (hold-1.rst). The
repair picks the buffer with the most delay per area among those allowed, and
with the HB cells freed it chose HB4xp67 (RVT)::

   cts_post.tcl: 12731 of 13170 scan hops meet hold by 5 ps
   [INFO RSZ-0046] Found 3486 endpoints with hold violations.
   Took 90 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 10 -hold -verbose

==========================================  ===========  ===========
Global-route database                       full-5       full-6
==========================================  ===========  ===========
hold cells                                  11,758       4,611
  of them HB4xp67                           --           4,479
hold cells in the bank channel              7,021        2,287
hottest 10 um bin of the channel            97%          87%
cells (no taps, fill or macros)             --           67,748
utilization                                 56.1%        55.3%
clock-tree stage                            7.5 min      4.9 min
global-route stage                          29.0 min     11.5 min
overflow                                    0            0
wire (GRT-0018)                             856,666 um   --
==========================================  ===========  ===========

Global routing used 34.0% of M2, 30.4% of M3 and 23.7% of M4. Its repair found
1,014 setup endpoints failing with global-route parasitics, repaired the worst
tenth, and ended with none failing on its own count.

Timed again with the sign-off constraints of the func mode and global-route
parasitics, one corner a session:

===========================  =================  ===============
Figure                       SS                 FF
===========================  =================  ===============
setup WNS, TNS               -5.8 ps, -22.7 ps  met (120.8 ps)
failing setup endpoints      14 (core_clk)      0
hold WNS                     -18.9 ps           -10.1 ps
failing hold endpoints       3                  6
===========================  =================  ===============

The setup misses are in the column correction (corrected, s5_step) and the
row counter, and every hold miss is a scan hop (SI pin) that met hold by 5 ps
at the tree and was kept out of repair there. rx_clk setup now meets at SS: the
FIFO entries that missed by 48 ps in full-5 were a placement-parasitic estimate
of a long leaf wire of the rx_clk tree.

The own checks on the global-route database (parasitics estimated from
placement, M5 clock wire for core_clk):

=====================  ==============================================  ======
Check                  Figure                                          Result
=====================  ==============================================  ======
core_clock             insertion 381.2 ps, skew 71.6 ps                FAIL
rx_lanes, SS           insertion 152.6 ps, lane skew 0.3 ps,           PASS
                       all-lane skew 8.6 ps
rx_lanes, FF           insertion 85.6 ps, lane skew 0.3 ps,            PASS
                       all-lane skew 8.4 ps
area                   utilization 55.3%                               FAIL
=====================  ==============================================  ======

Detailed routing
----------------

Detailed routing converged in eight passes and 3 h 7 min at 8 threads (3 h 13
min for the stage, 30.9 GB at its peak), with no violation and no antenna
violation::

   [INFO DRT-0199]   Number of violations = 23613.   (pass 0, 39 min)
   [INFO DRT-0199]   Number of violations = 3317.    (pass 1, 61 min)
   [INFO DRT-0199]   Number of violations = 1978.    (pass 2, 35 min)
   [INFO DRT-0199]   Number of violations = 77.      (pass 3, 18 min)
   [INFO DRT-0199]   Number of violations = 15.      (pass 4, 16 min)
   [INFO DRT-0199]   Number of violations = 9.       (passes 5 and 6)
   [INFO DRT-0199]   Number of violations = 0.       (pass 7, stubborn tiles, 16 min)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

====================================  ==============  ==============
Detailed routing                      full-2          full-6
====================================  ==============  ==============
violations after pass 0               29,171          23,613
violations after pass 1               7,013           3,317
violations after pass 2               5,772           1,978
passes to none                        stopped after   8
                                      3 (3 h 26 min)
wire                                  735,383 um      671,007 um
vias                                  856,957         764,246
====================================  ==============  ==============

full-2 was stopped in its fourth pass with 3,421 violations left at 60% of
it. full-6 differs from it in the scan stitching and the hold cells (a third
as many in the bank channel), and reached none. Neither run's violations were
located by region, so the share of each change is not known.

ECO attempts on the routed block
--------------------------------

Two scripted ECO stages were tried on the routed database (5_3_fillcell.odb)
and neither is in the flow:

- Hold and setup repair with buffers, then ``global_route -end_incremental``
  and ``detailed_route`` in a new session. On a small test design the router
  failed with unvisited pins (DRT-0206) on nets that the ECO had not touched,
  unless the routed block had first been passed through ``detailed_route`` in
  the same session. On this block that first pass routed the whole block
  again (10% of its pass 0 after 8 minutes, slower than the original route),
  and it was stopped.
- Setup repair by flavour swaps only (``repair_timing -setup -sequence
  vt_swap``), which needs no routing. It crashed with a segmentation fault
  right after ``Repairing 139 out of 139 (100.00%) violating endpoints``. Its
  own timing before the repair (both corners loaded, one SPEF read for each)
  read -118.5 ps of setup and -34.2 ps of hold, against sign-off's -23.6 ps
  and -18.0 ps on the same database; the difference was not traced.

The ECO that is left to build runs inside the routing session (a
POST_DETAIL_ROUTE_TCL hook, where the antenna repair already routes changed
nets incrementally), so that it costs no second full route.

Final report, views and the own checks
--------------------------------------

The flow's final report extracted 69,015 nets. Its drop analysis, with the
flow's default activity (153 mW), read 4.25% on VDD and 3.28% on VSS; sign-off
reads the drop at the workload's power instead (below). The LEF abstract and
the Liberty models of the slow, typical and fast corners were written by
flow/scripts/views.tcl, one corner a session, run by hand on the final
database and its SPEF.

The own checks ran by hand on a copy of the final database, its SPEF and
netlists:

=====================  ==============================================  ======
Check                  Figure                                          Result
=====================  ==============================================  ======
core_clock (SS)        insertion 362.2 ps, skew 83.8 ps                FAIL
rx_lanes, SS           insertion 148.5 ps, lane skew 0.4 ps,           PASS
                       all-lane skew 12.4 ps, setup 292.8 ps,
                       hold 82.3 ps
rx_lanes, FF           insertion 81.9 ps, lane skew 0.5 ps,            PASS
                       all-lane skew 10.5 ps, hold 101.7 ps
area                   utilization 55.3%, aspect 1.600,                FAIL
                       SLVT 14.9% of cells
reset_xcheck           8 steps, no control output unknown              PASS
scan_shift             16 chains, 1,028 shift cycles                   PASS
=====================  ==============================================  ======

The core_clk figures on the extracted block are better in insertion and worse
in skew than the estimates at global route (381.2 ps and 71.6 ps with the M5
wire). Two more tree variants were tried on the placement of place-6 with the
clock-tree stage alone, timed with the M5 wire: sink clusters of up to 30
registers and 80 um (insertion 377.6 ps, skew 62.8 ps, against 379.5 ps and
63.3 ps for the same harness with the stock clusters), and the two root buffers
moved to the clock pin after the tree (370.2 ps, 83.6 ps). Neither was kept.

Sign-off
--------

``signoff run signoff/lacebark_cce.toml`` on a copy of the final database, GDS
and synthesized netlist took 25 minutes::

   SIGNOFF FAIL lacebark_cce (not signed off): 22 passed; failed: structure,
   crossings, slack, clocks, electrical, record

====================  ==================================================
Check                 Result
====================  ==================================================
slack                 setup/func/SS -23.6 ps, 14 endpoints; hold -16.6 ps
                      at SS and TT (2 endpoints) and -18.0 ps at FF (6),
                      in both modes, at scan-in pins
electrical            21 pins over the 320 ps slew limit at SS; 12 scan
                      ports with no buffer between port and flop
clocks                rx_clk port registers: 43 of 200 more than 50 ps from
                      their mean at SS; 12 clock pins over 60 ps of slew
                      at TT
structure             3 unread inputs (apb_paddr[1:0], apb_penable)
crossings             1,688 crossings with no [[crossing]] entry
record                no runs/signoff.csv yet
ir                    pass, 1.44% (10.1 mV) at 84.5 mW
drc                   pass, on 101 of the die's 504 windows; 45,764
                      markers in 18 rules that stock blocks break too
lvs                   pass, metal and vias traced to the cells' pins
                      (the kit has no LVS deck)
rtl                   pass; 30 of 41,673 compare points rest on random
                      cycles
others                placement, size, design, grid, bench, macros,
                      equiv, coverage, parasitics, corners, power,
                      routing, exceptions, constrained, sdc, gatesim,
                      mutants and goals pass
====================  ==================================================

Structure and crossings were then configured (commit 688d699), the open items
were listed in signoff/pending, and the whole run was made again on the same
copy with ``--record``, which wrote runs/signoff.csv (20 minutes)::

   SIGNOFF OPEN lacebark_cce (not signed off): 24 passed; open: slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record

The lock check was not applicable because the copy stood outside the
project's checkout; CI runs it on every landing.
