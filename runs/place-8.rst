place-8 and place-9: one compare-exchange level a cycle
=======================================================

place-2 to place-7 left the trial netlist 28 to 96 ps short of the -50 ps
target after placement, with the sort networks' two levels a stage and the
bank select of column correction taking turns at the top of the list. Commit
b846acf changed three things in the RTL:

* the two 8-input networks of the segment statistic register every level, six
  stages each;
* the median network takes its ten levels one a cycle through a single register
  set, since it sorts once a row;
* a landing flop of column correction is cleared in the cycle after it has been
  used, so the four banks join by OR and the 256-load select tree is gone.

The latency budget grows from 35 to 43 cycles (limit 48), and the bench's
workload run measures 42 (34 before). The whole bench, coverage and mutants
pass on the new RTL (mutants-3.rst).

Slack is from ``make placed-timing`` (flow/scripts/report_placed_timing.tcl):
SS, parasitics estimated from placement, ideal clocks, 5% derates and 30 ps of
setup uncertainty. On place-6's database the same script reads the recorded
-79.9 ps and TNS -1,647 ps, and fails.

==========  ==============================  =========  ==========  =========  ===========
Run         Change                          core_clk   TNS (ps)    rx_clk     Utilization
                                            WNS (ps)               WNS (ps)
==========  ==============================  =========  ==========  =========  ===========
place-6     RTL of 98a6390                  -79.9      -1,647      +19.2      52.6%
place-8     RTL of b846acf, old outline     -30.2      -490        +87.5      51.96%
place-9     outline set again (c77de42)     -19.9      -513        +93.3      52.5%
==========  ==============================  =========  ==========  =========  ===========

Synthesis of the new RTL gives 56,458 cells and 8,018 um2 (57,435 and 8,131 at
the last freeze). The trim-group networks add 816 registers, and the stepped
median network has 272 instead of 1,360. On the old outline the placed design
filled 51.96%, under the floorplan's 53 +- 1%, so flow/floorplan.py now sizes
the core for 9,487 um2 of cells (274.320 x 171.450 um, core 45,486 um2).

In place-9 the worst endpoints are six bits of the offset step of column
correction (u_corr.s5_step, -19.9 ps), 44 output data flops (-15.2 ps) and 25
bits of the output skid FIFO's head (-6.6 ps); 75 endpoints fail in all. No
sort network is on the list.

The placed slack of the trial netlist now meets its -50 ps target, and
``make placed-timing`` holds it there in CI.
