cts-1: first clock trees
========================

The clock trees were built on the placement of run place-3, in a session that
ran the flow's pre-tree hook (flow/scripts/cts_pre.tcl of commit 357f482) and
clock_tree_synthesis without the repair that follows it in the flow. The hook takes the seven SRAM clock pins off core_clk, to be hung on the
nearest leaf of the core_clk register tree afterwards, sizes the clock wire
for M5 with BUFx12, BUFx8 and BUFx4 as tree buffers, and builds a spine for
the rx_clk capture flops (a root buffer at the pin and one BUFx6f leaf among
each lane's twelve flops). The tree builder then built every other
clock net: core_clk, apb_clk, the rest of rx_clk and the 30 gated nets.
flow/scripts/report_core_clock.tcl and report_rx_lanes.tcl read the result
with parasitics estimated from placement, late rise arrivals, no derate.

==============================  ==========  =========================
Figure                          Limit       cts-1
==============================  ==========  =========================
core_clk insertion              350 ps      647 ps
core_clk skew                   80 ps       256 ps (391 to 647 ps)
rx_clk capture insertion, SS    200 ps      269 ps
rx_clk capture insertion, FF    --          159 ps
rx_clk skew within a lane       15 ps       0.3 ps
rx_clk skew across lanes        30 ps       26 ps
==============================  ==========  =========================

The rx lanes meet their skew targets. The spine's root was balanced by the
tree builder against the tree of the other 2,290 rx_clk registers (four delay
buffers), which keeps the capture flops within signoff's window around the
domain's mean arrival, but puts their insertion 69 ps over the limit. The
tree of the rest of the rx domain has four to five levels over the 32 um wide
sensor strip.

core_clk misses both targets by far. Grouped by register, the earliest sinks
are the small gated groups of the segment statistic and register file (391 to
420 ps), and the latest the column-correction stage clocks and the offset
landing flops (540 to 647 ps)::

   391    392    392     8 u_stat.segment_count[]
   ...
   570    609    631   288 u_corr.s4_dithered[]
   590    615    634   256 u_corr.s4_offset[]

Every path starts with about 70 ps from the pin driver to the tree root at the
die centre, three levels to the 30 clock gates (313 um of wire to each on
average), the ICGx1 itself (37 to 70 ps) and two to five levels below it. The
gated trees are built one by one and are not balanced against each other:
-balance_levels changed nothing, because each gated net is built as a root of
its own. The fix is structural and was not attempted here: a buffer at the
core_clk pin driving a trunk to the centre, the clock gates placed at the
trunk's taps, and the two largest groups (u_band.u_median_sort, 1,444 sinks,
and u_corr.stage4_clock, 978) split into one gate per region so that every
gated tree has the same depth.

Hold
----

In the flow's own tree on the placement of place-4, with scan_en free, repair
found 13,446 endpoints with hold violations after
the tree, nearly all at SI pins of the scan flops (worst -127 ps at
u_corr.s4_dithered[57]/SI), and had inserted 2,948 hold buffers when it was
stopped. Each scan hop is a direct QN to SI connection between flops whose
clocks differ by up to 256 ps. The next pass of the flow therefore holds
scan_en at 0 from the tree on, which leaves shift-mode hold unrepaired; it is
listed in signoff/pending. Shift hold needs the balanced tree above first, and
then chains ordered within one gated group where possible.
