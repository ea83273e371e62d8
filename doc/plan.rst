Lacebark-CCE design plan
========================

Lacebark-CCE removes column offsets and row banding from one half of a
direct-electron sensor, 4096 columns by 4096 rows at about 900 frames/s. Pixels
arrive on 16 source-synchronous lanes at the west edge, are corrected on
core_clk, and leave at the east edge as 16 signed pixels a cycle. The block is
flat, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with seven SRAMs and about
50,000 instances. The top module is ``lacebark_cce``.

This document is the specification of the implementation: units, pipeline,
memories, clocks, resets, floorplan and the sizes that follow from them. What
is seen at the ports and registers, including the number formats, the link
codes, the frame rules and the arithmetic, is given in Lacebark-CCE ports and
registers and is not repeated here.

Rates
-----

A row is 4096 pixels, which is 256 words of 16 pixels. Lane L carries column
16k+L in word k, so a word holds 16 adjacent columns and a 256-column segment
is 16 consecutive words. A row takes 256 cycles and is followed by at least 16
cycles of blanking, so the row period is at least 272 cycles. A frame of 4096
rows then takes 4096 x 272 ns = 1.114 ms, which is 897 frames/s.

rx_clk may run 100 ppm fast. A row then arrives every 272 x 0.9999 = 271.97
core cycles. The east port needs 256 cycles a row, so with the sink always
ready the block has 16 cycles a row to spare.

Units
-----

==========================  ===========  ==============================================================
Unit (instance)             Clock        Work
==========================  ===========  ==============================================================
Sensor port (u_sensor)      rx_clk,      capture flop at each pin, preamble and code search per lane,
                            core_clk     code window, deskew of up to three words, 8-entry asynchronous
                                         FIFO to core_clk
Frame control (u_frame)     core_clk     frame and row rules, settings sampled at frame start, row
                                         numbering, send or drop decision, frame timeout
Column correction (u_corr)  core_clk     four 64x256 offset banks read in rotation, subtract, hit test,
                                         offset update and write-back, offset-table access
Segment statistic (u_stat)  core_clk     two 8-input sort networks, middle-half sum and count per
                                         segment, divider
Row banding (u_band)        core_clk     three 256x256 row buffers, median of the 16 segment means from
                                         a second sort network, readout
Output (u_band/u_out)       core_clk     read mux, median subtract, saturation, skid FIFO, output flops
APB slave (u_apb)           apb_clk      APB3 slave, request and acknowledge handshake
Register file (u_regs)      core_clk     registers, counters, status, table access sequencing
==========================  ===========  ==============================================================

Sensor port
~~~~~~~~~~~

Each rx_data pin goes straight into its capture flop, since the 150 ps to 650 ps
input window leaves room for nothing else. Each lane then looks for the
preamble and code word, and after a good row code stops looking until its own
256 pixel words have passed. The first lane's code word opens a four-cycle code
window; every lane must report within it. A lane's words are delayed by three
words less its own offset in the window, so all lanes leave the deskew aligned
and at a fixed time after the window opens. Once the link is locked, the lanes
go on looking after a sync-error window, because its row is unknown, and for
the next 259 cycles only a good window is taken. The others are written to the
FIFO as dropped windows, which frame control ignores, so that the verdict stays
off the FIFO's write enable.

The FIFO carries one entry per aligned word, tagged as a code, the first word,
a middle word, the last word, a frame end, a sync error or a dropped window.
It is 8 entries of 195 bits. Its pointers cross in Gray code through two-flop synchronizers, and
an entry is read only once the synchronized write pointer shows it written. The
core reads an entry in every cycle that one is present, so the FIFO holds only
the pointer-synchronizer delay and the 100 ppm surplus, which the row blanking
drains.

Column correction
~~~~~~~~~~~~~~~~~

Word k of a row uses bank k mod 4 at address k div 4, so consecutive words read
different banks and each bank is idle three cycles in four. The read is issued
from the frame-control output register and lands in a flop beside its bank.
The bank select and the subtract take the next stage, and the hit test the one
after. The offset update runs beside this path and is not on the latency path.
A bank's landing flops hold its word only in the cycle after the read and are
cleared in the next, so the bank select is an OR of the four landing words. A
select mask at the landing outputs put a buffer tree of about 200 ps, driving
256 gates, ahead of the subtract.

The banks have no write mask, so the whole 256-bit word is written back. A gap
in the FIFO stream can put a read on the cycle that a write-back wanted, so each
bank has a one-entry write-back register, and a read always wins. A bank is read
at most once in any four cycles, so the entry always drains before the next
update of that bank. The same word is read again only in the next row.

The rounding term of the update is the bit-reversed low w bits of a row count.
This replaces the fixed half-LSB of the first plan, which left a dead band of
almost 2^(w-1) offset LSBs around the column mean (see the design review table).

Segment statistic
~~~~~~~~~~~~~~~~~

Each word splits into two trim groups of eight pixels, lanes 0 to 7 and 8 to 15.
The plan allowed a trim group of 16 or 8, to be chosen from the first synthesis,
and 8 came nearer the size estimate (runs/size.rst). A corrected pixel at or
above HIT_THRESHOLD sorts above every non-hit, because the 17-bit sort key has
the hit bit on top and the sign bit of the value inverted below it. An 8-input
network has 6 compare-exchange levels. One level of a 17-bit key costs about
360 ps in LVT at SS. Two levels fit a cycle before placement, but after
placement they came out 40 to 150 ps past the period, depending on where the
placer put the stage (runs/place-2.rst). Each level is therefore a pipeline
stage of its own, and each network has six stages. The middle-half sum of the two groups takes two stages. The mean
of a segment is computed by a restoring divider with two quotient bits a cycle,
which takes 9 cycles and is free again long before the next segment ends 16
cycles later. A row's hits go to HIT_COUNT once its last word has arrived.

Row banding and output
~~~~~~~~~~~~~~~~~~~~~~

At a row's end the 16 segment means enter a second 16-input sort network, with
empty segments forced to the top. Its ten levels take a cycle each, like those
of the trim-group networks. The means come only once a row, so a single set of
registers takes them through the ten levels in turn, which saves the 2,448
registers of a network with a stage for each level. The median is the mean of the two middle
valid ranks. Column-corrected pixels go into the row buffer whose turn it is,
one row a buffer. A row is read out in word order once its median is ready,
and the median is subtracted from all 16 pixels. The first word is read ahead
while the median is computed.

Each read lands in a flop beside its row buffer. The output strip holds the
read mux, the subtract, the saturation and a skid FIFO that takes the words
still in the read pipeline when the sink stalls. The readout is throttled by
credits, so the FIFO never overflows and an unstalled row leaves at one beat a
cycle.

Latency budget
--------------

The bound is measured from the rx_clk edge that captures a row's last pixel at
the west pins to the core_clk edge that launches the row's first word east,
with no stalls. The median waits for the row's last pixel, so this path sets
the depth of the statistic and median pipelines.

==================================================  ======
Stage                                               Cycles
==================================================  ======
Capture, code window, deskew, FIFO write (rx_clk)   4
Pointer synchronizer at its worst phase, FIFO read  4
Frame control register                              1
Offset read (issued ahead), subtract, hit test      4
Sort networks of the trim groups                    6
Middle-half select and accumulate                   2
Divider                                             9
Median sort network                                 10
Median rank select and average                      2
Subtract on the pre-read first word, output flop    1
Planned total (limit 48)                            43
==================================================  ======

The bench's workload run measures 42 cycles (FIGURE row_latency_cycles), since
the synchronizer does not always take its worst phase. The first four words of
a row are read ahead while the median is computed, because a read takes three
cycles to reach the skid FIFO and a single pre-read word would leave a bubble.

Memories
--------

===========================  ================  ===========  =====================================================
Instance                     Macro             Size         Holds
===========================  ================  ===========  =====================================================
u_corr/u_bank0 to u_bank3    fakeram7_64x256   64 x 256     offsets, bank k mod 4, address k div 4,
                                                            column 16k+j in bits 16j+15:16j
u_band/u_rowbuf0 to 2        fakeram7_256x256  256 x 256    one row each, word k at address k
===========================  ================  ===========  =====================================================

Each macro sits behind a wrapper (``cce_sram_64x256``, ``cce_sram_256x256``).
The project writes both simulation models (rtl/models), because the platform
ships only a stub for the 64x256. The SRAMs have only a typical Liberty view,
so their paths carry a 10% derate and every figure that rests on them is an
estimate. Their setup and hold are 50 ps and their clock-to-output is 218 ps,
so every read lands in a flop beside the macro before any logic.

Row buffer slack
~~~~~~~~~~~~~~~~

With three row buffers a row's buffer is needed again three row periods after
its first write, 816 cycles at minimum blanking. Filling takes 256 cycles, the
median about 40 more and the readout 256, so about 260 cycles remain for sink
stalls. At nominal rates 16 stall cycles in every row never use that slack.
At rx_clk +100 ppm the same stalls build a backlog of 272 - 271.97 = 0.027
cycles a row, 111 cycles in a 4096-row frame. No buffer depth cures a rate
shortfall, so each frame must contain at least one shielded row, which is not
sent east and repays 272 cycles, or else leave a frame gap 128 cycles longer
than the row blanking. The occupancy study (model/occupancy.py) runs three full
frames at +100 ppm with 16 stall cycles in every row and shows no drop in either
case.

Clocks and modes
----------------

========  =====================  ===========  ===========  ==================================================
Clock     Pin                    func         shift        Drives
========  =====================  ===========  ===========  ==================================================
core_clk  south, centre          1.000 ns     10 ns        all core logic and the seven SRAMs
rx_clk    west, lanes 7 and 8    0.9999 ns    10 ns        capture, code search, deskew, FIFO write side
apb_clk   north                  10 ns        10 ns        APB slave and its handshake
========  =====================  ===========  ===========  ==================================================

The three clocks are asynchronous in every mode. rx_clk is constrained at
0.9999 ns, its fastest (1 GHz + 100 ppm). The modes are ``func`` and ``shift``.
In shift, scan_en is 1, every clock pin runs at 100 MHz, and the chains shift
through every flop. No chain mixes clocks, so no lockup latches are needed.
Uncertainty is 30 ps for setup and 10 ps for hold in both modes.

The crossings are the FIFO pointers, the FIFO entries, the overflow toggle, the
APB request and acknowledge with their held address, data and response, and
the reset synchronizers. All are bounded by set_max_delay of 1.0 ns with
-ignore_clock_latency and have their hold checks removed. The reset pins carry
no input delay and are bounded the same way from the pin to each
synchronizer's first stage. In shift the reset pins are held inactive by case
analysis.

Clock trees
~~~~~~~~~~~

The rx_clk tree starts at the west pin and runs a spine along the sensor strip,
with a branch buffer in the middle of each half of the strip and one leaf
buffer per lane cluster. Insertion to the capture flops must stay
under 200 ps at SS, with skew under 15 ps within a lane and 30 ps across lanes.
The spine is built by hand and joined to the pin only after the tree builder
has given the rest of the rx domain its own tree, because the builder would
otherwise buffer the spine again and balance it to the 2,290 other rx_clk
registers. Only the capture flops are port registers, so the rest of the
domain may arrive later than them. The capture flops' outputs then need hold
margin, which repair gives them.

The core_clk tree starts at the south pin, and the SRAM clock pins are hung on
the register tree after the tree is built, each from a buffer of its own beside
the pin that is driven from the input of the nearest leaf buffer. An SRAM
clock pin on the leaf itself loaded it enough to make the SRAM and the leaf's
registers the latest sinks of the clock. The targets are 350 ps of insertion
and 80 ps of skew. Nearly every core_clk register sits behind one of the 30
clock gates, and the largest gate drives 1,337 registers spread over half the
die. Before the tree is built, each gate is therefore copied once for every
cluster of about 24 of its registers and placed at the cluster's centre. The
copies share the gate's enable and test enable, so the function is unchanged,
and the gates become sinks at the leaf level of one tree whose branches the
builder can balance. The clock buffers are SLVT.

The builder's leaves are then tidied before timing repair, because sign-off
holds every register clock pin to 60 ps of slew at TT. A register that stands
more than 20 um nearer the buffer of a sibling leaf (one on the same parent
net, so at the same depth) than its own moves to that sibling, and a leaf
buffer more than 20 um from the centre of its registers is moved there.

The leaves are then sized for slew at SS on the placement estimate. In
full-9, at the register clock pins that the estimate put above 35 ps, the
extracted slew came out at most 1.18 times the estimate, and the TT slew was
at most 0.94 of the SS slew. A pin at 51 ps at SS on the estimate thus reads
at most 51 x 0.94 x 1.18 = 57 ps at TT once routed. A leaf with a register over
51 ps is split at the widest gap between its registers by a copy of its
buffer, each buffer at the centre of its group, until none is over. A
BUFx12 leaf meets this up to about 85 um of wire (full-9's worst leaf, six
registers over 88 um, read 61.5 ps). After the clock-tree stage a separate
check reads every register clock pin at TT on the same estimate and stops the
flow before routing if any is over 48 ps (60 / 1.18 is 51, less 3 ps).

The builder balances the gated branches against the ungated register tree
with delay buffers, and it overshoots: branches with three to five of them
came out up to 50 ps later than the latest branch with none. Before repair,
the tree is therefore timed on the M5 clock wire, and a delay buffer above the
latest registers is taken out whenever every register below it would still
arrive after the earliest register of the clock. On the placement of the
current RTL this took 12 of the 75 delay buffers out, and the estimate of
skew fell from 95 to 56 ps (runs/cts-4.rst).

Insertion is counted from the core_clk pin, with the pin switching as the
hand-off timing model has it (the views are written without the driving cell
that the constraints put on every input). That is the point at which the
chip's tree balances the block against its neighbours, and the figure is held
to 350 ps at SS without OCV derate. The same check also reports insertion from
the input of the BUFx4 that the constraints drive the pin with, which is how
sign-off's clock latency counts it. On full-9 the two read 333.9 and 361.2 ps:
the driving cell adds 21.1 ps, and its 58 ps edge slows the first tree buffer
by a further 6 ps.

Clock gates are explicit ``cce_clock_gate`` instances (an ICG cell with its
test enable on scan_en) on the sort networks, the accumulators, the output
group and the register file. Synthesis infers none, because its gates would tie
the test enable low and stop the shift. Each gate's enable includes its group's
synchronous reset, so a reset always reaches the gated flops.

Resets
------

Every flop has a synchronous reset or none, because ASAP7's scan flops have no
asynchronous reset. The raw reset pins go only into their synchronizers, two
flops each, one for every domain that reacts to the pin.

===========  ==========================  ==================================================
Pin          Synchronized into           Used for
===========  ==========================  ==================================================
rx_rst_n     rx_clk, core_clk            sensor-port logic; core drops the partial row
core_rst_n   core_clk, rx_clk, apb_clk   core logic; FIFO write side held flushed; APB
                                         accesses end with PSLVERR
apb_rst_n    apb_clk, core_clk           APB slave; core side of the handshake to idle
===========  ==========================  ==================================================

The FIFO write pointer is reset only while the core is in reset, because the
read side is then in reset too and cannot see the pointer jump. rx_rst_n alone
stops the writes and leaves the pointer where it is. After any reset, and after
an access that ended with PSLVERR, each side of the APB handshake waits to see
the other's signal low before it starts or accepts a new request, so a request
raised before a reset is never carried out after it.

Each reset must be held for at least 40 ns (four apb_clk cycles). This covers
the slowest synchronizer that any reset crosses (two apb_clk cycles plus one
for the flop it drives) and the return of the handshake to idle. Datapath flops
without a reset are allowed where a valid bit covers them. SRAM contents survive
every reset.

Floorplan
---------

Data flow west to east, and every 256-bit bus crosses a macro edge straight
into the logic that it feeds. The outline is 1.6 wide to 1 tall and is set from
the first synthesis for 53% utilization, counting cells, taps and macros over
the core area of the placed database, before the clock tree. That is the
figure against which the outline was sized at RTL freeze, and the target is
read there. The clock tree, the hold buffers and the clock-gate copies come on
top, and the routed figure is reported beside it (55.3% on full-9, against
52.5% placed). The first outline, 270 x 169 um, holds the 14,603 um2 of SRAM
(four 33.25 x 46.8 um banks and three 33.25 x 84 um row buffers) and about
9,600 um2 of cells at 53%.

==============  ===========  ====================================================================
Region          x (um)       Contents
==============  ===========  ====================================================================
Sensor strip    0 to 32      16 lane clusters of 12 capture flops at their pins, code search,
                             deskew, FIFO
Bank block      32 to 130    u_bank0 and u_bank1 stacked and mirrored (MY) so their pins face
                             east, u_bank2 and u_bank3 stacked in R0 so their pins face west. The
                             29 um channel between them holds only the read landing flops, the
                             bank select, the subtract, the write-back registers and hold
                             buffers. The update arithmetic stands above and below the stacks.
Row-buffer row  135 to 255   u_rowbuf0 to u_rowbuf2 side by side at mid-height, all MY with pins
                             east, 10 um channels. Each read lands in a flop in its own channel.
Output strip    255 to 270   read mux, subtract, output flops and skid FIFO beside the east pins
North, south                 segment statistic and median south of the row buffers, APB slave
                             and register file north of centre
==============  ===========  ====================================================================

Reads from u_rowbuf0 and u_rowbuf1 and the row-buffer write bus cross the
neighbouring buffers on M6, above the macros' M1 to M4 obstructions. This is
the main congestion risk of the floorplan and is judged at global route.

West pins run south to north as lane 0 bit 0 up to lane 7 bit 11, then rx_clk
and rx_rst_n, then lanes 8 to 15. East pins run south to north in out_data bit
order, with the control pins in the middle. APB pins are on the north edge, and
core_clk, core_rst_n and the scan pins on the south edge.

Signals and clocks route on M2 to M7. The grid uses M1 and M2 rails, M5 and M6
straps over the core and the SRAMs' M4 straps, narrow vertical M7 straps, and M8
and M9 straps whose M9 straps are the block's supply pins. M6 and M8 are both
horizontal, so the M7 straps are what join them, and the vias between M6 and
M7 use a cut pitch that meets V6 spacing. The SRAMs draw 6 mW (256x256) and
3 mW (64x256) each. The static drop limit is 3% per rail.

Scan and Vt
-----------

Every flop becomes a scan flop. The 16 chains are stitched by location after
global placement and split by domain: one for apb_clk, about a quarter for
rx_clk and the rest for core_clk. After the clock tree, each chain is stitched
again with the flops of one clock leaf kept together, so that most scan hops
see no skew and need no hold buffer. No chain ends on a synchronizer's first
stage. LVT is the main flavour, RVT serves the APB domain and the FIFO storage,
and SLVT goes only to paths that need it, at most 32% of cells.

Repair margins
--------------

Hold is repaired after the clock tree and again after global route, to a
margin of 20 ps on top of the 10 ps hold uncertainty and the derates. The
margin comes from how far hold moved between global route and sign-off in
full-9, endpoint by endpoint, with the sign-off constraints at each corner.
The move grows with the path's delay, so what matters is the move of the
endpoints that repair leaves near the margin. Those at 10 to 30 ps at global
route lost at most 16.6 ps at FF and 11.3 ps at SS, and 20 ps covers that
with 3 ps to spare. Endpoints with more slack moved further (up to 31.5 ps at
FF from 44 ps) but kept it. The misses that the ECO stage mended in full-9 were
scan hops, which the flow keeps out of hold repair once they meet hold by 5 ps
after the tree, and not endpoints repaired to the margin.

Most hold buffers come from the repair after the tree, on the placement
estimate, and most of them are more than is needed by sign-off. Of full-9's
4,490, 4,369 were inserted after the tree and 121 after global route. 3,921
of them have more than 40 ps of hold slack at both SS and FF on the extracted
block. By the endpoint that they serve:

====================================  =======
Endpoint                              Buffers
====================================  =======
Bank SRAM write data                    1,984
Registers of the sensor port              662
Registers of column correction            606
Registers of the segment statistic        396
Scan hops (SI)                            467
Row-buffer SRAM write data                187
Other registers and SRAM pins             188
====================================  =======

Every SRAM input needs 50 ps of hold, and the placement estimate sees the
bank write data too early, so these chains are the first candidates for a
repair that waits for global route.

The repair of slew and capacitance after global route runs with a 20% slew
margin, so it buffers every net whose estimated slew is over 256 ps at SS
against the 320 ps limit. In full-9 it ran without a margin and left one net
(fanout 71) at 309.7 ps, which came out at 339.3 ps once extracted. Among
the nets that global route put at 256 ps or more, the extracted slew was at
most 1.10 times the estimate, so the margin covers them. Shorter nets rose
more (at most 1.29 times among nets from 200 ps up), and a net left just
under 256 ps that rose as much would end at 330 ps. The ECO stage's slew
round is there for such a net. In full-10, with the margin, no pin was over
the limit on the extracted block, and the worst read 300.5 ps.

The routed block then goes through an ECO stage that only swaps cells between
flavours of the same footprint, so nothing moves and no wire changes. It
extracts the block once and times it with the sign-off constraints in the
func mode, one corner a session. A fast session lists the registers that
launch failing hold paths. A slow session repairs setup with SLVT on the
data cells of paths under 5 ps, drives nets over the slew limit with SLVT,
and moves each listed register to RVT. A hold swap is kept only if the
register's own inputs and outputs keep 5 ps of setup, after the cells ahead
of its inputs have been given SLVT where that is all they need. Slow and fast
sessions alternate until a slow session changes nothing, and every earlier
hold swap is checked again in each fresh slow session. The stage ends with
the worst setup, TNS, hold and the count of pins over the slew limit at SS
and FF, read as sign-off reads them. On full-9's routed block it ended at
+6.0 ps of setup at SS and +0.8 ps of hold at FF, where the earlier stage had
left -1.3 ps at the register that its hold step had moved to RVT. In full-10
it settled in two passes at +5.2 ps and +0.6 ps, which sign-off read alike.

A functional ECO copies the changed registers' cones into the routed block as
synthesis mapped them, with every other cell locked. Release 1.1's cone met
timing that way. Release 1.2's did not, since its 16 levels of RVT gates sit
behind the rx capture flops' hold buffers, so its ECO stage repairs the cone
on placement estimates before the detailed route. The cone's gates go to
SLVT and are sized and buffered with release 1.1's cells held, and the gates
of release 1.1 just ahead of the cone may take a faster Vt in place where a
hold survey of the routed block at FF leaves them 30 ps. After the route, the
same in-place Vt swap mends what is left, one gate a round on the worst path
(runs/release-1.2-repair.rst).
