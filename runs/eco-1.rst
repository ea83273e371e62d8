eco-1: flavour swaps on the routed block
=========================================

eco-1 is the flow's ECO stage (``make eco``, flow/scripts/eco.tcl) run on the
routed database of full-6 (5_3_fillcell.odb, same stamps), followed by the
flow's finish stage, the views, the own checks and the full sign-off run.
The stage swaps cells to another threshold-voltage flavour of the same cell.
In the platform's libraries the three flavours of a cell have the same size
and the same pin shapes and differ only in the implant layer
(``RVTN``/``LVTN``/``SLVTN`` obstructions), so no cell moves and no wire
changes: the routing of full-6 stands as it was.

Why this kind of ECO
--------------------

Two ECO stages that changed the netlist had failed on full-6: a buffer ECO
whose detailed route in a new session walked the whole block again (stopped
after 8 minutes at 10% of its first pass), and ``repair_timing -sequence
vt_swap``, which crashed with a segmentation fault (runs/full-6.rst). The
misses that sign-off listed on full-6 were small: setup by 23.6 ps at 14
endpoints, slew by up to 50 ps at 21 pins, the rx_clk port-register window by
2.4 ps, and hold at four scan hops by 1.4 to 3.2 ps besides two scan-in ports.
A flavour is worth 5 to 15 ps a cell at SS, which covers all of them except
the two ports.

The stage
---------

Three steps, one corner a session (with two corners loaded, a session of the
earlier trials read -118.5 ps of setup where sign-off read -23.6). Each
reads the project's SDC as sign-off does, func mode with the scan enable held
low, and the parasitics that the first step extracts with the platform's
rules. Timed with these parasitics, the block before the stage read exactly
sign-off's figures: setup -23.63 ps, TNS -108.05 ps, hold -16.57 ps at SS and
-17.96 ps at FF.

1. ``hold`` (FF): extract, and list the registers that launch a failing hold
   path. Paths that start at a port are reported and left.
2. ``swap`` (SS): the 19 buffers of the rx_clk capture spine to RVT; then, in
   rounds, SLVT for the combinational cells of every path that meets setup by
   less than 5 ps; SLVT for the drivers of nets with a pin over the slew
   limit; RVT for the registers of the hold list whose every path keeps 25 ps
   of setup slack. Writes 5_route.odb.
3. ``check_slow``, ``check_fast``: a fresh session at each corner. After a
   register was swapped, the timing that the same session updated in place
   read -679 ps of setup; the fresh session read +5.8 ps on the same
   database.

The stage's own lines (logs 5_4_eco_*.log)::

   eco.tcl: 19 rx_clk spine buffers to RVT
   eco.tcl: setup round 1, 45 endpoints under 5.0 ps, 168 cells to SLVT
   eco.tcl: setup round 2, 2 endpoints under 5.0 ps, 7 cells to SLVT
   eco.tcl: setup round 3, 0 endpoints under 5.0 ps, 0 cells to SLVT
   eco.tcl: slew round 1, 7 drivers to SLVT
   eco.tcl: 4 launching registers to RVT
   eco.tcl: hold miss of -18.0 ps from port scan_in[14], left as it is
   eco.tcl: hold miss of -5.9 ps from port scan_in[3], left as it is

The RVT spine delays the capture flops' launch as well, and the paths from
them to the lane's preamble and found registers then missed setup by up to
34 ps; the first setup round took those paths' hold buffers (HB4xp67) to
SLVT, and the fast-corner check found no new hold miss.

Figures
-------

From the stage's check sessions and the own checks (make own-checks) on the
finished block:

=======================================  ===============  ===============
Figure                                   full-6           eco-1
=======================================  ===============  ===============
setup WNS, TNS at SS (func)              -23.6, -108 ps   +5.8 ps, 0
hold WNS at SS, FF                       -16.6, -18.0 ps  -16.6, -18.0 ps
failing hold endpoints at FF             6                2 (scan_in
                                                          ports)
pins over the 320 ps slew limit at SS    21               1 (323.4 ps at
                                                          _64659_/B1)
cells swapped                            --               205
SLVT share of cells                      14.9%            15.1%
rx_clk capture insertion SS, FF          148.5, 81.9 ps   185.4, 95.0 ps
rx_clk lane skew, all-lane skew at SS    0.4, 12.4 ps     0.4, 13.4 ps
rx_clk capture hold slack at SS, FF      --, 97.7 ps      43.4, 87.7 ps
core_clk insertion, skew                 362.2, 83.8 ps   362.2, 83.8 ps
utilization                              55.3%            55.3%
=======================================  ===============  ===============

Sign-off
--------

The full sign-off run on eco-1 (``signoff run signoff/lacebark_cce.toml -j 4``;
the first try, with all cores, was stopped by the kernel's out-of-memory
killer while the detailed route of another build held 30 GB) gave::

   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _64659_/B1 0.3234 ns (at most 0.32)
         fail port_buffers: 12 ports meet logic with no buffer or pad between
   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.016571 ns (at least 0), scan_in[14] to
              u_band.u_out.head[5]$_DFFE_PP_/SI; 2 of 28687 endpoints miss
   OPEN  clocks       20 of 22 items passed
         fail slew/func/TT: 103.79 ps (at most 60), u_corr.s4_dithered[55]$_DFF_P_/CLK;
              12 of 13170 pins over
   FAIL  record       16 of 17 items passed
         fail setup_slack_ns: 0.005757, recorded as -0.023634 (within 0.02)

Setup passes in both modes at every corner (+5.8 ps at SS), and the rx_clk
port-register window passes at SS, TT and FF. The same 25 other checks as on
full-6 pass, DRC (on the 101 of 504 windows that it samples) and LVS (traced
only) among them. The record failed because setup moved by more than 2% of
the period from the figure recorded on full-6; the slack figures were then
recorded again (``signoff run --only slack --record``).

Left open
---------

- Hold at scan_in[14] and scan_in[3] (-18.0 and -5.9 ps at FF) and the
  12 unbuffered scan ports: both need a buffer at the port, so a change of
  the netlist and new routing.
- One pin over the slew limit (323.4 ps at _64659_/B1), whose driver is
  already SLVT.
- Clock slew at TT on two leaf nets of gate copies (12 pins, up to 103.8 ps
  against 60): the leaf buffer stands 40 um from its ten sinks, which span
  60 um. Needs the tree, not a flavour.
- core_clk insertion and skew: the tree builder put 72 delay buffers in the
  core_clk tree to balance the gated branches with the register tree that
  carries the SRAM clocks; the latest sinks sit behind two of them
  (delaybuf_66 and delaybuf_67, 35 ps each). No flavour swap reaches 12 ps
  there, since the clock buffers are SLVT already.
