Lacebark-CCE integration notes
==============================

Lacebark-CCE is a flat hard block of 274.320 x 171.450 um in ASAP7, closed at
1.0 GHz at SS (0.63 V, 100 C). Two of them sit in the frame processor, one for
each half of the sensor. Each takes its half's 16 sensor lanes on the west edge
and sends corrected pixels east to the electron-counting block. This note gives
what the chip team needs to place, clock, power and program the block. The
ports and registers are specified in Lacebark-CCE ports and registers, and the
design in Lacebark-CCE design plan.

The figures come from run release-1.0, the make signoff of release 1.0 from an
empty build folder, whose sign-off run read SIGNOFF PASS and which wrote the
views below (runs/release-1.0.rst). Figures that involve an SRAM rest on the
SRAMs' typical-only views and are estimates.

Release 1.1 corrects two points of the sensor interface (FRAME_TIMEOUT 0 and
1, and the search for a preamble after rx_rst_n). It is a functional ECO on
release 1.0's routed block, so its outline, pins, pin order, grid and clock
trees are release 1.0's, and ``make eco-views`` writes its views by the same
rule into build/eco/views and fails unless its pin table equals release 1.0's.
Its own sign-off configuration reads SIGNOFF PASS (runs/release-1.1.rst), and
its setup and hold margins, clock insertion and skew, and per-lane rx_clk
arrivals equal release 1.0's figures below. The views below are release 1.0's,
and those of release 1.1 are built the same way.

Release 1.2 changes the search once more, so that an end code right after a
row's last pixel and a row code after a false code word in the blanking are
both taken. Lacebark-CCE ports and registers gives the sensor link of release
1.2, and under Earlier releases how releases 1.1 and 1.0 differ. Firmware for
release 1.0 runs unchanged on 1.1 and 1.2.

Placement
---------

The block goes with its west edge against the sensor PHY, so that the 16 lanes
and rx_clk run straight into the capture flops along that edge, and with its
east edge toward the electron-counting block. The APB pins are on the north
edge and core_clk, core_rst_n and the scan pins on the south edge. Each side's
pins are in one group in the order of the pin table (Lacebark-CCE pin order),
which is written from the routed database.

=========  =====  =========================================================================
Edge       Layer  Pins, south to north or west to east
=========  =====  =========================================================================
West       M4     rx_data lane 0 bit 0 up to lane 7 bit 11, rx_clk, rx_rst_n, lanes 8 to 15
East       M4     out_data in bit order, with out_valid, out_ready, the four marks and
                  out_row in the middle
North      M5     apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_clk,
                  apb_rst_n, apb_prdata, apb_pready, apb_pslverr, centred on the block
South      M5     scan_in[7:0], scan_out[7:0], core_rst_n, core_clk (at the centre),
                  scan_en, scan_in[15:8], scan_out[15:8]
=========  =====  =========================================================================

The block uses M1 to M7 for its signals and clocks and M1 to M9 for its grid.
The LEF abstract marks M1 to M7 as occupied over the whole block. M8 and M9
carry only the grid, so the chip may route over the block on them between the
block's straps: the M8 straps stand in the abstract as obstructions, and the
M9 straps are the supply pins, which the chip's grid joins (see Power).

Clocks
------

The three clocks are asynchronous to each other in every mode, so the chip
needs no balancing between them. Each must be balanced against the chip's own
registers that exchange data with the block, using the block's insertion from
its clock pin. The timing models carry that insertion as their clock tree
path, and these are their figures (the earliest and the latest sink):

========  ==========  ====================  ====================  ====================
Clock     Frequency   SS (ps)               TT (ps)               FF (ps)
========  ==========  ====================  ====================  ====================
core_clk  1.0 GHz     261.2 to 333.1        205.2 to 264.5        174.3 to 230.3
rx_clk    1.0 GHz     123.8 to 206.3        86.1 to 173.9         65.1 to 157.4
apb_clk   100 MHz     52.2 to 60.3          40.8 to 47.9          34.6 to 41.4
========  ==========  ====================  ====================  ====================

The own clock check reads core_clk insertion from the pin as 333.1 ps at SS
with 63.6 ps of skew over the registers, which agrees with the slow model. The
rx_clk figures cover the whole rx domain. The 192 capture flops, which are the
only registers on the rx_data paths, see rx_clk between 172.4 and 189.1 ps at
SS and between 81.8 and 96.2 ps at FF, counted from the input of the pin's
driving cell (BUFx4). The later rx registers only talk to the capture flops
and the FIFO inside the block. This early capture is why the sign-off
report's clock skew, which spans every register of a clock, reads 82.9 ps
for rx_clk at FF. The spread of core_clk over its registers is 62.3 ps at SS.

rx_clk is forwarded by the PHY with the data and must not be balanced to
anything else on the chip. In shift mode all three clock pins run at 100 MHz
from the tester.

Port budgets
------------

The block was closed against these budgets, which the chip must meet at the
pins. They are in the hand-off SDC of each mode. Every input was driven by a
BUFx4_ASAP7_75t_R and every output loaded with 10 fF.

==============================  ==============================================================
Ports                           Budget in func mode
==============================  ==============================================================
rx_data                         input delay 150 ps min and 650 ps max after rx_clk rises at its
                                pin
out_data, out_valid, marks,     output delay 450 ps at core_clk
out_row
out_ready                       input delay 500 ps at core_clk
APB inputs and outputs          4 ns at apb_clk, each way
scan_in, scan_out               30% of the clock period
scan_en                         0 in func mode; in shift, 3 ns after core_clk (see below)
rx_rst_n, core_rst_n,           asynchronous, no input delay; 1.0 ns from the pin to each
apb_rst_n                       synchronizer
==============================  ==============================================================

In shift mode every timed port's budget is 30% of the 10 ns period.

scan_en must reach every scan flop and clock gate before the capture pulse that
follows the shift, and again before the first shift pulse after it. Release
1.2 times it in the shift mode, where it is no longer held by case analysis,
from the same core_clk edge for the flops of all three clocks, so the tester
must pulse the three clock pins together. Releases 1.0 and 1.1 hold scan_en at
1 in shift and at 0 in func, so their sign-off times no path from it. The
timing models of every release are written in func mode, with scan_en at 0, so
they have no scan_en arc. On release 1.2's routed block (run r42), with the
shift mode's 3 ns input delay, scan_en reaches its latest pin,
u_sensor.g_lane[15].u_lane.capture[11]/SE, 1,375.5 ps after the port at SS,
with 5,345.3 ps of setup slack, and its least hold slack is 25.2 ps at FF
(u_stat.g_group[0].g_sort.u_sort.g_stage[1].keys[33]/SE).

The rx_data window is what the PHY must meet at the block's pins. A lane's
data may change only between 150 and 650 ps after each rising edge of rx_clk
at the rx_clk pin, so each word is stable from 650 ps after one edge until
150 ps after the next. At that window the capture flops kept 326.3 ps of setup
and 39.2 ps of hold slack at SS, and 324.8 ps and 86.2 ps at FF. The per-lane
figures are in the views (rx_lanes_slow.txt and rx_lanes_fast.txt).

Resets
------

Each reset pin must be held low for at least 40 ns with all three clocks
running. The resets may come alone or together, in any order, and no order is
required at power-up. Each reset pin feeds only two-flop synchronizers, one in
every domain that reacts to it.

==========  ========  ==============================================================
Reset       Edge      Clears
==========  ========  ==============================================================
rx_rst_n    west      the sensor port; the core drops the row in progress
core_rst_n  south     the core, registers and counters; APB accesses end with PSLVERR
apb_rst_n   north     the APB slave; registers keep their values
==========  ========  ==============================================================

After rx_rst_n or core_rst_n the engine waits for a frame-start code from the
sensor, so no partial frame is sent. apb_rst_n leaves an open frame running,
and its rows are sent. SRAM contents, and with them the offset table, survive
every reset.

Programming
-----------

The register map is in Lacebark-CCE ports and registers. A typical sequence:

1. Release all three resets. CTRL.ENABLE is 0 after core_rst_n.
2. Write HIT_THRESHOLD, CLIP_LIMIT, UPDATE_WEIGHTS and FRAME_TIMEOUT. Their
   reset values suit a first frame, except HIT_THRESHOLD (0x7FFF, so no pixel
   is a hit).
3. Load the offset table at 0x2000 to 0x3FFC, two columns a word, or leave the
   offsets to settle from the shielded rows. Read it back to check it.
4. Set CTRL.ENABLE with UPDATE_ENABLE and BANDING_ENABLE as needed. The next
   frame-start code opens the first frame.
5. Between frames, read the counters and STATUS, and clear the sticky STATUS
   flags by writing 1 to them.

Register writes take effect at the next frame start. An offset-table access is
allowed only while CTRL.ENABLE is 0 and STATUS.IDLE is 1. Otherwise it ends
with PSLVERR and changes nothing. To reach the table between frames, clear
ENABLE, poll STATUS until IDLE reads 1, access the table, and set ENABLE again.
Each access holds apb_pready low for about five to seven apb_clk cycles while
it crosses to core_clk and back.

Power
-----

The supply pins are the M9 straps VDD and VSS, 1.6 um wide at a pitch of
21.6 um, running the full height of the block. The chip's grid must feed each strap
from its bumps or from its own M9 or M10 straps above them.

=================================================  =============================
Quantity                                           Value
=================================================  =============================
Supply                                             0.63 V at SS, 0.70 V at TT
Power of the bench's workload at TT                86.5 mW (estimate)
SRAM power assumed                                 6 mW for each 256x256, 3 mW for
                                                   each 64x256 (30 mW in all)
Static IR drop, worst rail, fed at the M9 pins     1.55% (10.9 mV), limit 3%
=================================================  =============================

The drop was read with every M9 strap end as a source, so the chip's own drop
from the bumps to those pins comes on top and must fit in what remains of the
chip's budget. The power figure rests on the SRAMs' typical views and on the
activity of one workload run, so it is an estimate.

Hand-off views
--------------

`make views` writes these into build/views from the routed database:

==========================  ============================================================
File                        Contents
==========================  ============================================================
lacebark_cce.odb            routed database that sign-off read
lacebark_cce.gds            layout that sign-off read
lacebark_cce.v              netlist with the power pins
lacebark_cce.spef           extracted parasitics, for every corner (ASAP7's extraction
                            rules hold one RC corner)
lacebark_cce_func.sdc,      constraints of each mode, written from the routed block with
lacebark_cce_shift.sdc      the clock tree propagated
lacebark_cce.sdc            the constraints as committed, both modes
lacebark_cce.lef            abstract: pins on their layers, M1 to M7 occupied, the M8
                            straps as obstructions, the M9 supply pins
lacebark_cce_CORNER.lib     timing model at slow, typical and fast, with the clock
                            insertion from each clock pin
pin_order.csv, .rst         every pin, edge by edge (also Lacebark-CCE pin order)
rx_lanes_slow.txt,          rx_clk arrival at every capture flop and capture slack,
rx_lanes_fast.txt           lane by lane, at SS and FF
==========================  ============================================================

The rule checks each model's clock insertion against the block's own clock
reports counted from the pins, and each pin against the side, layer and place
that the pin script gives it.

Not signed off
--------------

Sign-off judged the block alone. The SRAM timing and power rest on typical-only
views with a 10% derate, so every path through an SRAM is an estimate. Hold
inside the block has +0.6 ps of margin at FF and setup +5.2 ps at SS, so the
chip's flat timing should be run with the block's parasitics rather than its
models wherever the chip adds noise or a different extraction. IR drop was read
for the block alone, fed at its own pins.
