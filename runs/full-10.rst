full-10: clock leaves, slew margin and the guarded ECO stage
============================================================

full-10 is ``make signoff`` of commit 77c3634 on the RTL frozen at b846acf.
It carries the fixes for the three misses of full-9 together: register clock
leaves split by their estimated slew after the tree, with a check of every
register clock pin at TT before routing; a 20% slew margin on the repair after
global route; and the ECO stage of eco-2. Synthesis, floorplan and placement
are full-9's (their stage keys are unchanged, so ``make`` took them as built),
and every stage from the clock tree on ran through make at the thread counts
that flow/flow.mk pins. The margins and bounds come from the study of
full-9 in drift-1.rst.

Clock tree
----------

The new leaf rule found the one leaf that had broken the TT limit in full-9
and split it::

   cts_post.tcl: round 1, leaf clkbuf_1_0__f_u_corr.stage2_clock_15 at 61.5 ps
   cts_post.tcl: clknet_1_0__leaf_u_corr.stage2_clock_15 (6 registers over 88.074 um) split at a gap of 21.87 um, 5 to clkbuf_split_1
   cts_post.tcl: 1 clock leaves split for slew
   cts_post.tcl: 12 delay buffers taken out, core_clk registers now 339.2 to 398.4 ps
   [INFO RSZ-0032] Inserted 956 hold buffers.
   clock_slew: 12945 register clock pins at typical, estimated from placement, worst 46.1 ps at u_corr.g_bank[0].data[63]$_DFF_P_/CLK, limit 48 ps
   PASS clock_slew

On full-9's tree the same check read 57.0 ps at u_corr.s2_pixels[134] and
failed on three pins, the three that sign-off failed.

Global route
------------

With the 20% margin, the repair after global route found 82 slew violations
where full-9's had found 44, and buffered 71 nets. net10784, the fanout-71
net that had ended at 339.3 ps, now drives 31 loads and a buffer for the
rest::

   [INFO RSZ-0034] Found 82 slew violations.
   [INFO RSZ-0038] Inserted 190 buffers in 71 nets.
   Took 186 seconds: repair_design -verbose -slew_margin 20
   [INFO GRT-0018] Total wirelength: 777242 um      (0 overflow on every layer)
   repair_timing final: WNS -6.0 ps (full-9 -18.7 ps), 131 hold buffers

Timed again on the global-route estimate at SS after the repair, the worst
net read 270.1 ps (_10979_); three nets were still over the 256 ps target and 18 over 240 ps.

Detailed route took 3 h 35 min at 14 threads (33.8 GB peak), slowed in its
first hour by a CI run and other sessions sharing the machine. It ended with
0 violations after eight passes (24,430, 3,567, 2,361, 81, 13, 11, 11, 0),
655,360 um of wire, 760,370 vias and no antenna violation.

ECO stage
---------

The stage settled in its second pass::

   eco.tcl: fast corner, pass 0, fresh timing: setup 170.21 ps, TNS 0.00 ps, hold -9.57 ps, 0 pins over the slew limit
   eco.tcl: slow corner, pass 1, fresh timing: setup -18.45 ps, TNS -131.32 ps, hold 4.98 ps, 0 pins over the slew limit
   eco.tcl: setup round 1, 52 endpoints under 5.0 ps, 161 cells to SLVT
   eco.tcl: setup round 2, 1 endpoints under 5.0 ps, 8 cells to SLVT
   eco.tcl: 7 launching registers to RVT
   eco.tcl: fast corner, pass 1, fresh timing: setup 173.33 ps, TNS 0.00 ps, hold 0.60 ps, 0 pins over the slew limit
   eco.tcl: slow corner, pass 2, fresh timing: setup 5.18 ps, TNS 0.00 ps, hold 4.98 ps, 0 pins over the slew limit
   eco.tcl: summary, func mode with the scan enable held low, settled in pass 2
   eco.tcl:   corner    setup WNS    setup TNS     hold WNS   pins over slew
   eco.tcl:   SS          5.18 ps      0.00 ps      4.98 ps                0
   eco.tcl:   FF        173.33 ps      0.00 ps      0.60 ps                0

No pin was over the slew limit on the extracted block before any swap, so the
global-route margin had done its work. The seven hold swaps all kept their
setup margin on both sides.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` then ran the finishing stage, the views,
the sign-off command and the own checks. The sign-off command passed every
check, and failed only on the three rows of signoff/pending that full-9 had
left (slack, electrical and clocks), because nothing failed under them any
more::

   FAIL  electrical   13 of 14 items passed, 318 s
           fail pending/*: nothing fails under the pending row lacebark_cce:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 332 s
           fail pending/*: nothing fails under the pending row lacebark_cce:slack: remove the row
   FAIL  clocks       22 of 23 items passed, 901 s
           fail pending/*: nothing fails under the pending row lacebark_cce:clocks: remove the row
   SIGNOFF FAIL lacebark_cce (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows were removed, which left signoff/pending empty, and the command was
run again with ``--record`` on the same databases (``signoff run
signoff/lacebark_cce.toml --record``), which wrote runs/signoff.csv::

   PASS  electrical   13 of 13 items passed, 253 s
   PASS  slack        36 of 36 items passed, 261 s
   PASS  clocks       22 of 22 items passed, 828 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1116 s
   SIGNOFF PASS lacebark_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 19 minutes. The other 23 checks passed as in the first run.

The own checks of the same ``make signoff``::

   PASS core_clock from the driver, insertion 360.3 ps skew 63.6 ps
   PASS core_clock from the pin, insertion 333.1 ps skew 63.6 ps
   PASS rx_lanes slow insertion 189.1 ps lane skew 0.5 ps all-lane skew 16.6 ps setup 326.3 ps hold 39.2 ps
   PASS rx_lanes fast insertion 96.2 ps lane skew 0.5 ps all-lane skew 14.4 ps setup 324.8 ps hold 86.2 ps
   PASS area utilization 52.5% placed, 55.3% routed, aspect 1.600 slvt 12.7%
   PASS reset_xcheck 8 steps, reset 40 ns, no control output unknown
   scan_shift: 1007 shift cycles in 114 s
   PASS

``make signoff`` itself exited with an error, because its sign-off run had
read FAIL.

Before and after
----------------

===============================  ====================  ====================
Figure (sign-off unless named)   full-9                full-10
===============================  ====================  ====================
Setup at SS (func)               -1.3 ps               +5.2 ps
Hold at FF                       +0.8 ps               +0.6 ps
Pins over the slew limit at SS   8 (worst 339.3 ps)    0 (worst 300.5 ps)
Clock slew at TT, worst          67.4 ps, 3 over 60    50.7 ps
core_clk insertion, own check    361.2 ps (driver)     333.1 ps (pin), 360.3 ps (driver)
core_clk skew, own check         62.6 ps               63.6 ps
Utilization, own check           55.3% (routed)        52.5% (placed), 55.3% routed
Cell area                        10,364.3 um2          10,376.9 um2
Static IR, power                 1.56%, 86.4 mW        1.55%, 86.5 mW
Verdict                          SIGNOFF FAIL          SIGNOFF PASS after the
                                                       stale rows were removed
===============================  ====================  ====================

Sign-off also reports figures of 325.7 ps of clock latency (the mean arrival
at the core_clk registers) and 82.9 ps of clock skew (87.2 ps in full-9),
which it holds to no limit. The skew target is read by the own check, as the
latest minus the earliest late arrival without the OCV derate, and it reads
63.6 ps. How sign-off derives its figure was not examined.

Not done: the trunk of the core_clk tree was not rebuilt (an own H-tree or
spine from the south pin), because insertion counted from the pin meets its
target by 17 ps. The hold buffers were not reduced; 956 were inserted after
the tree here against 960 in full-9.
