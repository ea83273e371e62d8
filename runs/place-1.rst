place-1: first placement of the full design
===========================================

The full RTL (trim group 8) was synthesized at the slow corner and taken through
the floorplan generator, macro placement, pin placement, the power grid, taps and
global and detailed placement (``make place``). The die is 274.3 x 171.5 um, 1.6
to 1, sized by flow/floorplan.py for 53% utilization. After placement repair the
cell and macro area is 24,360 um2, which the flow reports as 54%.

Timing at SS after detailed placement, ideal clocks, 5% derates and 30 ps of
setup uncertainty, from reports/3_detailed_place.rpt::

   tns max -6788.90
   wns max -100.12
   core_clk period_min = 1100.12 fmax = 909.00
   rx_clk period_min = 934.55 fmax = 1070.03
   apb_clk period_min = 4409.80 fmax = 226.77

The worst core_clk path after global placement runs from the sensor FIFO's
output register through frame control's tag decode into the row descriptor
(u_frame.row_frame_start), eleven cells deep with RVT cells driving fanouts of
five to eight at slews of 220 to 340 ps::

   Startpoint: u_sensor.u_fifo.read_entry[194]
   Endpoint: u_frame.row_frame_start
   -132.25   slack (VIOLATED)

Second is the offset-bank write data at the SRAM's input pins (u_corr.u_bank3,
-14 ps), where the write-back register must cross the 29 um channel.

The target for this stage, WNS within 50 ps of the period, is not met. The
cause is logic depth in frame control, which decodes the FIFO tag, the link
state and the send decision in the same cycle. The fix is to register the
decoded tag before the row decision, which adds one cycle to the 34-cycle row
latency. It has not been made yet. The global-route overflow and the congestion
of the row-buffer bus were not measured in this run.
