cts-4: the core_clk tree on the new RTL's placement
===================================================

Trees without a tree below the gates
------------------------------------

On full-8 the latest core_clk registers sit behind a clock-gate copy with two
buffer levels of its own below it, and the tree builder adds delay buffers
above the ungated registers to match them. The gated branches therefore set
the insertion. These runs took the clock-tree stage alone (``make cts``) on
full-8's placement and removed the levels below the gates in two ways. Every
figure is the own core_clk report on 4_cts.odb, at SS with parasitics
estimated from placement and the clock wire on M5, the harness that read
381.2 ps for full-8's tree before routing (360.3 ps routed).

x1. The tree builder was given only the clock roots (``-clk_nets {core_clk
rx_clk apb_clk}``), so the gated nets got no tree, and the gate copies were
ICGx4 in SLVT so that each drives its 24 registers directly.

x2. The stock tree was built, and the post-tree hook then removed every buffer
below the gates (1,985) and the 72 delay buffers, with ICGx4 gates.

x3. As x2, but the first buffer below each gate stayed (1,427 buffers removed),
with the stock ICGx2 gates.

=========  ==============  =========  =================================  ==============
Tree       Insertion (ps)  Skew (ps)  Where most sinks arrive            Hold buffers
                                                                         in the stage
=========  ==============  =========  =================================  ==============
full-8     381.2           71.2       340 to 360 ps (7,218 of 10,604)    20
x1         361.3           117.0      260 to 300 ps (8,551)              493
x2         373.2           128.5      280 to 340 ps                      7
x3         395.2           150.5      280 to 320 ps (8,976)              370
=========  ==============  =========  =================================  ==============

Each variant moved most arrivals 50 to 60 ps earlier, but none met the 80 ps
skew. In x1 the 916 sinks over 320 ps hang on two branches of one quarter of
the tree (clkbuf_4_10 and clkbuf_4_11), the second behind a buffer that the
builder's clock-net repair put on a long branch; the builder balanced the gate
pins as if they were registers, so the gates' own delay is not allowed for. In
x2 and x3 the tree above the gates had been balanced for the removed levels,
and its branches came out 60 to 150 ps apart once they were gone. Neither was
kept. A tree that reaches the target would need the builder to balance gate
pins with their delay, or a hand-built trunk to the gate copies, which the
post-tree hook cannot give after the fact.

Trimmed delay buffers and SRAM clock buffers
--------------------------------------------

The stock tree on the placement of the new RTL (place-9) came out worse than
on full-8's: 418.4 ps of insertion and 95.3 ps of skew on the same harness, and
1,988 hold buffers in the tree stage. The latest registers sat below three to
five of the builder's delay buffers (about 25 ps each), while the latest
registers with none arrived at 366 ps. Next came the ungated register tree,
below a chain of five delay buffers at its root, and in it an SRAM whose clock
pin hung on a leaf 16 um away: the leaf carried 61 fF, and the SRAM arrived 50
ps after the leaf's registers.

The post-tree hook now gives each SRAM a buffer of its own beside its clock
pin, driven from the input of the nearest leaf, and takes a delay buffer out
when it sits above the latest registers and no register below it would come
earlier than 2 ps after the earliest register of the clock
(flow/scripts/cts_trim.tcl). Both were tried on place-9's placement with the
clock-tree stage alone:

=========================  ==============  =========  ==============  ===========================
Tree                       Insertion (ps)  Skew (ps)  Hold buffers    Delay buffers taken out
                                                      in the stage
=========================  ==============  =========  ==============  ===========================
stock (full-9's first      418.4           95.3       1,988           --
try)
trim only                  --              --         --              4 (in-session range 339 to
                                                                      412 ps, derated)
SRAM buffers and trim      379.4           56.3       960             12 (339 to 398 ps, derated)
=========================  ==============  =========  ==============  ===========================

The second is in the flow from commit 4cbb19c, and full-9 was restarted from
the clock tree with it. Insertion is still about 30 ps over the target on
this harness, which read 21 ps more than the routed block on full-8.
