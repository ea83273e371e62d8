grt-1: the first pass through the clock tree and global route
=============================================================

The RTL and flow of commit 98a6390 were run with ``make finish`` from the
placement of place-6 (build folder outside the checkout, 8 threads). This
record covers the clock tree and global route. Detailed routing had not ended
when this record was written, so there is no routed database, GDS or sign-off
run from it.

Clock tree
----------

The tree was built as in cts-1 (each clock net listed to the builder). Repair
after the tree, on the worst tenth of the failing endpoints, logged::

   [INFO RSZ-0094] Found 742 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 74 out of 742 (10.00%) violating endpoints...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3362 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9579 hold buffers.

The hold repair started at the capture flops (-143 ps at
u_sensor.g_lane[15].u_lane.capture[11]/D), whose clock arrives 273 ps after
rx_clk while their data may come 150 ps after it. About 9,800 of the
instances named hold* stand between x = 60 and 100 um, in the bank block and
its channel, where the landing and write-back registers are clocked up to
250 ps apart from the logic around them. The own checks on 4_cts.odb are in
own-1.rst: core_clk 587.7 ps of insertion and 254.0 ps of skew, rx capture
273.2 ps at SS, 0.3 ps within a lane and 26.6 ps across lanes, 56.0%
utilization and 9.4% SLVT cells.

Global route
------------

The first global route needed 30 extra iterations (947 s) and ended with no
overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              839754        293839           34.99%             0 /  0 /  0
   M3             1133662        353760           31.21%             0 /  0 /  0
   M4              874310        229107           26.20%             0 /  0 /  0
   M5              994023        187199           18.83%             0 /  0 /  0
   M6              771445        185355           24.03%             0 /  0 /  0
   M7              827925         55457            6.70%             0 /  0 /  0
   Total          5441119       1304717           23.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 896951 um

The design then held 70,799 cells. After repair_design the incremental route
took another 1,475 s. With global-route parasitics the setup repair went from
a WNS of -215.8 ps to -66.2 ps (TNS -13.1 ns), the worst endpoints being the
write-back entries of bank 3 (u_corr.g_bank[3].data), whose data now pass
through the hold buffers of the channel; 2,383 endpoints had hold violations
before the hold repair of this stage.

Diagnosis
---------

The clock tree's skew drives the rest: it calls for the hold buffers, the hold
buffers crowd the bank channel and slow global routing, and they lengthen the
write-back paths. The next pass builds the tree as one balanced tree (cts-2,
148 ps of skew instead of 244 on the same placement), and the two largest gated
groups still need splitting before the 80 ps target can be met.
