own-1: the project's own checks on the clock-tree database
==========================================================

The own checks of ``make own-checks`` were run on the databases of run grt-1
(commit 98a6390) that exist so far: 4_cts.odb after the clock tree and repair,
with parasitics estimated from placement, and the synthesized netlist. Each
script was first seen to fail on a bad input: a tighter limit for the clock and
area reports, a reset of 5 ns and a netlist whose output clock gate takes
out_ready as its enable (the DR-6 fault) for the reset simulation, and a
netlist with one SI moved to another chain or one clock gate's SE tied low (the
DR-5 fault) for the scan shift simulation.

=====================  ======================================================  =========================  ======
Check                  Input                                                   Figure                     Result
=====================  ======================================================  =========================  ======
core_clock             4_cts.odb, SS                                           insertion 587.7 ps,        FAIL
                                                                               skew 254.0 ps
rx_lanes, SS           4_cts.odb                                               insertion 273.2 ps, lane   FAIL
                                                                               skew 0.3 ps, all-lane
                                                                               26.6 ps, capture setup
                                                                               292 ps, hold 37 ps
rx_lanes, FF           4_cts.odb                                               insertion 161.5 ps, lane   PASS
                                                                               skew 0.3 ps, all-lane
                                                                               26.5 ps, capture setup
                                                                               333 ps, hold 59 ps
area                   4_cts.odb                                               utilization 56.0%, aspect  FAIL
                                                                               1.600, SLVT 9.4% of cells
reset_xcheck           1_2_yosys.v                                             8 of 8 steps, no control   PASS
                                                                               output unknown
scan_shift             netlist written from 4_cts.odb                          16 chains, 0 wrong,        PASS
                                                                               0 unknown
=====================  ======================================================  =========================  ======

The scan shift simulation ran 16 chains of 620 to 964 flops (91 on apb_clk)
through Icarus in 153 s, the reset simulation in 132 s. Neither has run on a
routed netlist, which does not exist yet. The reset simulation covers the
netlist before scan insertion and holds the data inputs idle.
