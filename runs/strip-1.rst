strip-1: a placement region for the sensor port (failed)
========================================================

Reading the rx_clk tree of full-2 after the clock-tree stage showed leaf
buffers 117 ps slow at FF, fed by branches that run from x = 68 um back into
the sensor strip. The tree builder centres the rx_clk tree on its sinks, and
the placer had spread the FIFO's 1,536 entry flops over x = 40 to 140 um,
towards the column-correction logic that reads them::

   rx_clk register clock pins by x (um):  0-20: 1049  20-40: 722  40-60: 161
                                          60-80: 153  80-100: 164  100-140: 205

The plan puts the FIFO in the sensor strip. A placement region over the strip
(x = 1.08 to 30.5 um, one macro halo short of the banks) was given the sensor
port's 2,701 registers and the 7,473 gates that feed only them, 1,706 um2 in
4,942 um2 (35%), in the floorplan hook that already places the two offset-update
regions. Global placement kept them inside, but detailed placement failed::

   Rip-up and replace Failure:      360
   [INFO DPL-0035]  u_sync_rx_rst.meta$_DFF_P_
   [INFO DPL-0035]  load_slew13709
   [ERROR DPL-0036] Detailed placement failed.

The detailed placer keeps every cell that is not a member out of a region, and
moves a cell at most 500 sites (27 um), less than the strip's width. The
rx_rst_n synchronizer, the port buffers and the repair buffers that the global
placer left inside the strip therefore had nowhere to go. The same would hold
for every clock and hold buffer that later stages put in the strip.

The region was taken out again and the run (full-3) went on from the placement
of place-6. A region for the FIFO entries alone, clear of the pins, or a hook
that adds the cells found inside the strip to its group before each
legalization, are the candidates for the next attempt; neither has been run.
