cts-3: clock gates at the leaves, and the capture spine joined after the tree
=============================================================================

The first run of the flow through the balanced tree of cts-2 (full-1) stopped
in the clock-tree stage::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13671 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most of the buffers went to the write-data pins of the offset banks
(u_corr.u_bank0.u_macro/wd_in), still 16 ps short when the count ran out. The
tree builder had also warned that -balance_levels is obsolete, so the balance
of cts-2 came from building one tree rather than from that option. Reading
the paths of the cts-2 tree showed why the skew stayed at 148 ps: every gate
hung a tree of four levels below its own clock pin, up to 1,337 registers over
half the die, and the builder put five delay buffers ahead of the free
registers to match.

The tree was then built with each clock gate copied once for every cluster of
about 24 of its registers (found by halving the cluster along its longer side),
the copy placed at the cluster's centre (558 gates in all), and with the rx_clk
capture spine kept out of the builder's sight until the tree was built. Each
variant ran the flow's pre-tree hook and clock_tree_synthesis on the placement
of place-6 in a session of its own, and was read by the own clock reports with
parasitics estimated from placement. The reports take the platform's clock
wire (51 ohm/um); the tree is sized for M5 (19 ohm/um), so both readings are
given for core_clk.

=========================================  ==============  ==============  ==========  ========
Variant                                    core_clk        core_clk        rx capture  rx all-
                                           platform wire   M5 wire         SS / FF     lane skew
=========================================  ==============  ==============  ==========  ========
cts-2 tree (whole tree, LVT buffers)       555 / 148 ps    --              263 / 152   13.0 ps
gate copies, spine after, LVT buffers      478 / 96 ps     --              137 / 80    25.7 ps
same, SLVT buffers                         417 / 92 ps     380 / 63 ps     137 / 80    25.7 ps
SLVT, gates driving their registers        462 / 201 ps    404 / 159 ps    137 / 80    25.7 ps
without buffers
same, 32 registers a gate, ICGx3           467 / 206 ps    383 / 138 ps    137 / 80    25.7 ps
=========================================  ==============  ==============  ==========  ========

Core_clk figures are insertion / skew. The variants with the gates driving
their registers directly took the registers off the gated nets during the
tree, so that the gates were the leaves; the builder then sees no load behind
a gate and cannot balance it, and the skew doubled. They were dropped.

The flow now copies the gates (ICGx2, 24 registers each), uses SLVT clock
buffers and joins the capture spine after the tree. The capture insertion
meets the 200 ps target at both corners with 63 ps to spare at SS. The
core_clk insertion is still about 30 ps over 350 ps with the M5 wire; which
reading holds comes only from the routed, extracted block. The all-lane skew
rose from 13 to 26 ps because the spine's own root now drives the 16 lane
buffers over the strip's full height.

Follow-up variants on the same placement, all with SLVT buffers, the gate
copies and the spine joined after the tree, read with the M5 wire:

=============================================  ==============  ===========
Variant                                        core_clk        rx all-lane
                                               ins. / skew     skew
=============================================  ==============  ===========
24 registers a gate, one spine from the pin    380 / 63 ps     25.7 ps
24 registers a gate, spine in two branches     380 / 63 ps     6.1 ps
12 registers a gate (1,113 gates)              439 / 81 ps     6.1 ps
48 registers a gate (279 gates)                361 / 70 ps     6.1 ps
64 registers a gate                            390 / 116 ps    6.1 ps
96 registers a gate                            405 / 103 ps    6.1 ps
macro clustering of 8 gates within 30 um       383 / 96 ps     6.1 ps
macro clustering of 4 gates within 20 um       381 / -- ps     6.1 ps
=============================================  ==============  ===========

The spine now has a branch buffer in the middle of each half of the strip, so
the root drives two equal wires and each branch eight lanes; driven from the
pin along the whole strip, the middle lanes came out 37 ps ahead of the end
lanes once the tree was legalized. Fewer, larger gate groups shorten the tree
above the gates until a group needs a third level of buffers below its gate,
which happens past about 48 registers. With 48, the latest sinks are the SRAM
clock pins on their leaf buffers (352 to 361 ps) while the latest register is
at 351 ps. Through repair and global route (full-3, the placement of place-6, own checks
with the platform's clock wire on 5_1_grt.odb) the two-branch spine gave rx
capture insertion 152.6 ps at SS and 85.6 ps at FF, lane skew 0.3 ps and
all-lane skew 8.6 ps, where full-2 with one spine had 37.0 ps; core_clk read
426.7 / 104.1 ps in both. The 48 variant was then taken through the clock-tree stage with repair (full-4,
SRAM clocks one level above the leaves). Read with the M5 wire on its
4_cts.odb it gave a lower mean arrival (326 ps against 351 ps for full-2), but
the spread grew to 150 ps (284 to 434 ps, the latest being the FIFO's read
side and column-correction registers), against 71.6 ps for full-2, so the
flow keeps 24 registers a gate. full-4 was stopped in global routing.

The platform's global-route settings route clock nets on M4 to M7, so the M5
wire is the nearer of the two readings before extraction: full-2 reads
381.2 ps of insertion and 71.6 ps of skew with it after repair.

Two more changes came from the first pass of the flow through this tree
(full-2, stopped twice in the clock-tree stage and started again):

- The setup repair after the tree found its worst endpoints on the SE pins
  of the copied gates and flops, 123 ps short, fed by scan_en, which the flow
  leaves free. scan_en changes only in shift, at 10 ns, and sign-off holds it
  at 0 in func, so the flow's copy of the constraints now gives its paths ten
  core_clk cycles (cts_post.tcl). The sign-off constraints are unchanged.
- With the SI pins back in hold repair, 13,369 endpoints failed the flow's
  20 ps hold margin, most of them scan hops that meet hold by a few ps. The
  hops that meet hold by 5 ps at both corners (11,127 of 13,170) are now kept
  out of repair and the rest are repaired with the margin, instead of all of
  them being kept out as before.
