full-11: one make signoff from an empty build folder
====================================================

full-11 is ``make signoff SIGNOFF_ARGS=--record`` of commit d35ff65, run once
in a fresh clone with an empty build folder. It is the first build in which
every stage, from synthesis to the sign-off command and the own checks, ran in
one make from nothing. The only change of d35ff65 against full-10's flow is
detailed routing at 12 threads in place of 14. The RTL is the one frozen at
b846acf.

The make ended with exit status 0 after 3 h 35 min::

   SIGNOFF PASS lacebark_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS core_clock from the driver, insertion 360.3 ps skew 63.6 ps
   PASS core_clock from the pin, insertion 333.1 ps skew 63.6 ps
   PASS rx_lanes slow insertion 189.1 ps lane skew 0.5 ps all-lane skew 16.6 ps setup 326.3 ps hold 39.2 ps
   PASS rx_lanes fast insertion 96.2 ps lane skew 0.5 ps all-lane skew 14.4 ps setup 324.8 ps hold 86.2 ps
   PASS area utilization 52.5% placed, 55.3% routed, aspect 1.600 slvt 12.7%
   PASS reset_xcheck 8 steps, reset 40 ns, no control output unknown
   scan_shift: 1007 shift cycles in 88 s
   PASS

Stages
------

Times are from the stage stamps and the tools' logs, with the machine
otherwise running a CI run (niced) and short proof and bench sessions.

=========================================  ==========  =======
Stage                                      Threads     Time
=========================================  ==========  =======
Yosys and synthesis                        6           3 min
Floorplan, macros, taps, grid              6           5 min
Placement and scan stitching               6           13 min
Clock tree, leaf split, hold repair,       8           10 min
clock-slew check
Global route and repair                    8           13 min
Detailed route                             12          2 h 10 min
ECO stage                                  8           5 min
Fill, final report, GDS                    8           8 min
Views                                      --          4 min
Sign-off command                           --          17 min
Own checks                                 --          6 min
Total                                                  3 h 35 min
=========================================  ==========  =======

Global route had 0 overflow on every layer (777,242 um), and its repair
found 82 slew violations at the 20% margin and inserted 190 buffers in 71
nets and 131 hold buffers, as in full-10.

Detailed routing took 2 h 05 min of router time (32.2 GB peak) and ended with
0 violations after passes of 24,430, 3,567, 2,361, 81, 13, 11, 11 and 0. That is
against 3 h 35 min at 14 threads in full-10, which shared the machine with a
CI run in its first hour.

Same result as full-10
----------------------

Every database of full-11 is identical to full-10's, byte for byte, from the
placement to the routed block: 3_place.odb, 4_cts.odb, 5_1_grt.odb,
5_2_route.odb, 6_final.def and 6_final.v have the same SHA-1 sums, and
6_final.spef differs only in its date line. The detailed router thus gave the
same wires at 12 threads as at 14, and the sign-off figures are full-10's
to the last digit. The clock tree split the same leaf and the clock-slew check
read the same pin::

   cts_post.tcl: clknet_1_0__leaf_u_corr.stage2_clock_15 (6 registers over 88.074 um) split at a gap of 21.87 um, 5 to clkbuf_split_1
   clock_slew: 12945 register clock pins at typical, estimated from placement, worst 46.1 ps at u_corr.g_bank[0].data[63]$_DFF_P_/CLK, limit 48 ps

and the ECO stage settled in its second pass with the same summary::

   eco.tcl:   corner    setup WNS    setup TNS     hold WNS   pins over slew
   eco.tcl:   SS          5.18 ps      0.00 ps      4.98 ps                0
   eco.tcl:   FF        173.33 ps      0.00 ps      0.60 ps                0

Sign-off
--------

The sign-off command passed all 28 checks in 1,024 s and wrote
runs/signoff.csv, which came out the same as full-10's record::

   PASS  electrical   13 of 13 items passed, 263 s
   PASS  slack        36 of 36 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 389 s
   PASS  clocks       22 of 22 items passed, 763 s
   PASS  ir           2 of 2 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1024 s
   SIGNOFF PASS lacebark_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===========================================
Figure                                 full-11 (sign-off unless named)
=====================================  ===========================================
Setup, func                            +5.2 ps SS, +120.7 ps TT, +173.3 ps FF
Setup, shift                           +565.0 ps SS, +693.9 ps TT, +755.1 ps FF
Hold, both modes                       +5.0 ps SS, +2.4 ps TT, +0.6 ps FF
Worst slew at SS                       300.5 ps against 320
Worst clock slew at TT                 50.7 ps against 60
Static IR drop                         1.55% (10.9 mV)
Power of the workload at TT            86.5 mW (49.8 mW in the SRAMs)
Cell area, utilization                 10,376.9 um2; 52.5% placed, 55.3% routed
Wire, vias, router violations          655,360 um, 760,370, 0
DRC, LVS                               pass, pass
=====================================  ===========================================

The views of d35ff65's rule (the LEF abstract and a Liberty model at each
corner, the GDS, netlist, SPEF and SDC) were written. The views that later
commits add (SDC per mode, pin table, per-lane report and their checks) were
not part of this run. They were run on full-10's identical databases, as
their commit records.

At commit 84d7285
-----------------

``make signoff`` was then run again in the same clone at commit 84d7285,
which adds the bench cases of the settled interface points, the new views and
their checks. Every flow stage up to the finished block kept its stage key,
so make took full-11's databases as built and ran the views, the sign-off
command and the own checks, in 35 minutes::

   PASS view_clocks every model's clock insertion agrees with the reports from the pin
   PASS pin_order 589 pins on the sides and in the order of pins.tcl
   PASS  bench        17 of 17 items passed, 99 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lacebark_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed with the figures above. The record check compared the
run's figures with runs/signoff.csv and found them equal. Its first try had
stopped in the views, because the abstract's rewrite of M8 and M9 ended the
typical and fast sessions with a top-level return. 84d7285 is that fix.

Not checked here: the run at 84d7285 reused full-11's stages, so it is not a
build from an empty folder. A release run from a fresh clone at one commit
would repeat the whole of it.
