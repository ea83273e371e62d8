full-1 and full-2: the flow from placement towards the GDS
==========================================================

Both runs started from the placement of place-6 (commit 98a6390, whose RTL is
the frozen one), with ``make signoff`` at 8 threads, and differ only in the
clock-tree hooks.

full-1 (commit aa0f528)
-----------------------

The balanced tree of cts-2 stopped the clock-tree stage in hold repair::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13671 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The buffers went mostly to the offset banks' write-data pins. The cause and the
new tree are in cts-3.rst.

full-2 (commit b362be1)
-----------------------

The tree with the gates copied to the leaves, SLVT clock buffers and the
capture spine joined after the tree. The clock-tree stage took 13 minutes::

   cts_post.tcl: 11127 of 13170 scan hops meet hold by 5 ps
   [INFO RSZ-0094] Found 1080 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 108 out of 1080 (10.00%) violating endpoints...
   [INFO RSZ-0046] Found 5174 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2699 hold buffers.

The figure in RSZ-0032 is not the number of buffers: the database holds
14,457 instances named hold*, all BUFx2, and the repair's own table shows the
area growing 4.2%. Counted the same way, the tree of grt-1 (whose log read
9,579) left 15,330, so the new tree did not reduce the hold buffers; where they
go is in hold-1.rst.

Global routing took 28 minutes and ended with no overflow (852,271 um of wire,
M2 at 34.5%, M3 at 31.1%). Its repair found 1,096 setup endpoints failing with
the global-route parasitics and 708 hold endpoints, and added 9 buffers, 1,134
resizings (1,074 of them Vt swaps) and 7 hold buffers. Timed again with
parasitics estimated from placement (the flow's constraints copy, SS), the
global-route database has 15 failing setup endpoints: core_clk -17.2 ps at the
enables of the stage-2 clock gate copies, and rx_clk -46.8 ps at the FIFO
entries, which the placer spread 40 to 140 um east of the strip (strip-1.rst).
Hold is met at SS (11.8 ps).

The own checks on the global-route database, with the platform's clock wire:

=====================  =====================================  ======
Check                  Figure                                 Result
=====================  =====================================  ======
core_clock             insertion 426.7 ps, skew 104.1 ps      FAIL
                       (381.2 ps, 71.6 ps with the M5 wire)
rx_lanes, SS           insertion 146.2 ps, lane skew 0.3 ps,  FAIL
                       all-lane skew 37.0 ps
rx_lanes, FF           all-lane skew 36.3 ps                  FAIL
area                   utilization 56.7%, aspect 1.600,       FAIL
                       SLVT 13.4% of cells
scan_shift             16 chains shift through, netlist       PASS
                       written from 5_1_grt.odb with the 558
                       gate copies (1,028 cycles, 104 s)
=====================  =====================================  ======

The all-lane skew came from driving the spine along the whole strip from one
root; full-3 (commit f5c5bdc) took the same placement through global route
with the two-branch spine and read 8.6 ps (cts-3.rst). It was stopped before
detailed routing, because two detailed routes of this block do not fit in the
machine's memory together (full-2's took 30 GB at 8 threads).

Detailed routing of full-2 started with 29,171 violations after its first
pass (54 minutes), most of them on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing      115    743      0   2235      0    674
   Short                0   2691    112   1030     34    752
   eolKeepOut           0   6384      0   1512      0   1531

The router's passes came slowly and converged slowly, and the run was stopped
in its fourth pass, about 3 hours 15 minutes into detailed routing, as not
converging:

=====  ==========  ==========  ===================
Pass   Time        Violations  Peak memory
=====  ==========  ==========  ===================
0      54 min      29,171      29.4 GB
1      78 min      7,013       32.2 GB
2      47 min      5,772       32.2 GB
=====  ==========  ==========  ===================

After the third pass (pass 2) the violations were still spread over M2 to M5::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing        4    138      0    649      0    183      0     54
   Short                0    247     15    294      4    242      5     71
   eolKeepOut           0    849      0    492      0    807      0    258

The bank channel held 7,667 hold buffers and was 80 to 97% full in 10 um bins
(hold-1.rst), the densest part of the block; the violations themselves were
not located. The leaf-order scan stitching (full-5) takes off about 3,400 hold
buffers, but outside the channel, so the channel's own hold buffers are the
first thing to remove before the next detailed route. No routed database,
GDS, view or sign-off run came from full-2.
