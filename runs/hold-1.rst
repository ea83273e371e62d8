hold-1: where the hold buffers go
=================================

The hold repair's RSZ-0032 line counts repairs, not buffers. Counting the
instances named hold* in the databases (all BUFx2) gives:

==========================================  =============  ===========
Database                                    RSZ-0032 line  hold* cells
==========================================  =============  ===========
grt-1, 4_cts.odb (tree of cts-1)            9,579          15,330
full-2, 4_cts.odb (gate copies, 24 a gate)  2,699          14,457
full-2, 5_1_grt.odb                         +7             15,417
full-3, 4_cts.odb (two-branch spine)        1,756          14,469
full-4, 4_cts.odb (48 a gate, SRAM clocks   69             18,050
one level up)
==========================================  =============  ===========

Following each chain of hold buffers in full-2's 4_cts.odb to the first cell
that is not a hold buffer, and counting the chain's buffers against every kind
of cell it reaches:

==========================================  ===========
Chain ends at                               hold* cells
==========================================  ===========
a gate (then on to flops or SRAM pins)      7,873
a scan flop's SI pin                        6,075
an SRAM input pin                           3,049
a flop's D pin                              525
==========================================  ===========

(A chain that fans out to several kinds counts for each.) 7,667 of the
buffers stand in the bank channel, which the global-route database fills to
80 to 97% in 10 um bins between y = 40 and 130 um, with the landing and
write-back flops (1,894 cells, 37% of the channel's cell area) and the clock
tree (9%). It is the densest part of the block and the likely place of full-2's
detailed-routing violations, which were not located.

Two causes stand out:

- The 2,043 scan hops that missed hold by more than 5 ps took about three
  buffers each, because the chains are stitched by location before the tree,
  so neighbouring flops often sit under different gate copies. Stitching
  again after the tree, in leaf order, would leave most hops within one leaf.
- The SRAM inputs need 50 ps of hold at every corner on top of the 20 ps
  margin, and they are clocked from a leaf of the register tree at the same
  time as the flops that launch into them. full-4 clocked them one level
  earlier and needed 3,600 more buffers; clocking them later than their
  launching flops is the direction to try.

The first was then taken up (full-5, the clock-tree
stage alone on the placement of place-6). After the tree, before any repair,
flow/scripts/scan_restitch.tcl stitches every chain again in leaf order: the
flops of one leaf net are brought together in the order in which the chain
first reached that leaf, and each chain keeps its flops, its ends and its
falling-edge tail. Estimated at FF on the tree of cts-3 before repair, the
scan hops failing hold fell from 1,311 to 281 and those within 10 ps of
failing from 2,555 to 488::

   scan_restitch.tcl: scan hops between leaf nets 7666 before, 1906 after
   cts_post.tcl: 12731 of 13170 scan hops meet hold by 5 ps

==========================================  ===========  ===========
After the clock-tree stage                  full-2       full-5
==========================================  ===========  ===========
hold endpoints before repair                5,174        3,486
hold* cells                                 14,457       11,049
of them in chains to SI pins                6,075        1,298
utilization                                 56.5%        55.9%
core_clk insertion, skew (M5 wire)          381, 72 ps   381, 72 ps
==========================================  ===========  ===========

The scan shift simulation passes on all 16 chains of full-5's netlist. Writing
that netlist showed that the branch buffers of the two-branch spine had the
names of their own nets (rx_spine_north, rx_spine_south), which Verilog does
not allow; the buffers are now named rx_spine_branch_north and
rx_spine_branch_south. full-3's database has the same fault and was not used
beyond global route. The SRAM inputs, the second cause, are untouched.

full-5 was then taken through global route (29 minutes, no overflow, 856,666 um
of wire). It holds 11,758 hold* cells, and the bank channel is as full as in
full-2: 7,021 hold buffers there (7,667 in full-2) and 95 to 97% in the fullest
10 um bins. The buffers that leaf-order stitching saved stood outside the
channel, so it does not relieve detailed routing there; the channel's hold
buffers serve the banks' paths, and those are the next work. Walking forward
from each of the channel's 7,021 buffers to the first cells that are not hold
buffers: 2,981 reach the banks' write-data pins (wd_in), 3,807 reach gates,
412 scan SI pins, 36 flop D pins and 30 the banks' address and control pins. Timed at SS with
placement parasitics, full-5's global-route database fails setup only on 9
rx_clk FIFO entries (-48.1 ps, TNS -415 ps), core_clk meets, and hold meets at
SS (22.4 ps); utilization 56.1%, SLVT 13.8% of cells.
