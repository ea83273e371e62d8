Runs r41 and r42: timing repair of release 1.2's cone
=====================================================

Release 1.2's first layout (r40, runs/release-1.2.rst) missed setup at SS by
459.6 ps and the slew limit on 42 pins, because the ECO stage copied the cone
as synthesis mapped it and repaired nothing. Two stages were added to the
ECO flow for a release with ECO_REPAIR set (release 1.2; release 1.1's keys
and database are unchanged). With them release 1.2 was laid out again (r41)
and mended on the routed block (r42). Both ran on the content of the
commits named below, in the build folder of r40, on the same machine.

Repair before the detailed route
--------------------------------

``make eco2-patch`` now runs flow/scripts/eco_hold_survey.tcl and
flow/scripts/eco_repair.tcl after the patch (commit 53cda4f). The survey
reads release 1.1's routed block with its SPEF at FF and writes the hold
slack at each gate output. The repair works at SS on parasitics estimated
from placement, with the patched func constraints (scan_en held low, as in
sign-off):

* every cone gate goes to the SLVT cell of its footprint (450 of 498 were
  RVT or LVT);
* repair_design with 25 ps of slew and 10 ps of cap margin, on the nets that
  reach the cone only (the others held, since a held load on a buffered net
  stops it with RSZ-3006);
* repair_timing with sizing, pin swaps and buffering, release 1.1's cells
  held by dont_touch (buffer removal and gate cloning stop with ODB-0370 on a
  held cell, so they are left out);
* gates of release 1.1 up to four levels ahead of the cone may change Vt in
  place (vt_swap, no pin swap, no last-gasp sizing) if their hold slack in
  the survey is at least 30 ps, and the script checks that their pins are
  the same, so their wires stay;
* legalization with release 1.1's cells locked, and new global routes for the
  nets of new, resized or moved cells only.

The stage's log on the patch database::

   before: setup WNS -426.6 ps, TNS -12937.8 ps, 47 slew and 0 capacitance violations
   eco_repair: 450 gates of the cone to SLVT
   after the Vt swap: setup WNS -176.7 ps, TNS -2798.9 ps, 47 slew ...
   after repair_design: setup WNS -176.7 ps, TNS -2798.9 ps, 12 slew ...
   after repair_timing: setup WNS -11.6 ps, TNS -17.8 ps, 12 slew ...
   eco_repair: 65 cells added, 459 gates of the cone resized or moved, 43 gates of the
     routed block Vt swapped, 935 nets routed again
   eco_repair: 116582 fill cells back in their places, 58 left out

The block's worst after the repair (-11.6 ps at u_stat.pick_sum[0][15]) is
a path of release 1.1 that this estimate reads low and sign-off passes. A
separate session on the repaired database read the cone's worst endpoint,
u_sensor.u_fifo.storage[1362], at +33.2 ps on the same estimate. The 12
slew misses left are clock leaf inputs, which the estimate reads high and
sign-off passes. Without the Vt pass on release 1.1's gates the cone's worst
was +4.3 ps; with it but without the hold guard, paths through eight of the
swapped gates lost 7 to 12 ps of hold on the placement estimate, which led
to the survey. The survey's figures come from the routed block's SPEF: the
placement estimate reads the rx_clk domain's hold about 40 ps low, so it
cannot serve as the guard.

Before this stage was found, the trial sessions on the patch database
(runs/release-1.2.rst, Not run, and open) and ten more tried other sequences: unbuffer
or clone with held cells stops the resizer, and sizing alone reached
-61.7 ps. The sequence above reached -11.6 ps first in a trial at a 40 ps
margin; the stage runs at 80 ps, which gave the same cone and more sizing.

r41: route and sign-off
-----------------------

``make eco2-layout`` at 53cda4f took 48 min 46 s. The two pins that r40's
route found without an access point (DRT-1231) now lose their nets' wires
before the first attempt (eco/release-1.2.access-pins), and the route ended
clean in one attempt::

   violations 2892, 223, 162, 14, 0      35 min 25 s, peak 30.0 GB, 12 threads
   eco_route: 1114 of 1114 clock nets keep release 1.0's wires
   eco_route: 116582 fill cells back in their places, 0 left out under new cells
   Total wire length = 666360 um   Total number of vias = 766753

Sign-off of r41 (``signoff run signoff/lacebark_cce_eco2.toml --record``,
with r40's two pending rows still in place)::

   OPEN  slack        fail setup/func/SS: -0.007752 ns, u_sensor.g_lane[0].u_lane.capture[11]$_DFF_P_/QN
                      to u_sensor.u_fifo.storage[192]$_DFFE_PP_/D; 2 of 28312 endpoints miss, by 0.01128 ns in all
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row ...: remove the row
   setup  func SS -7.8 ps   TT +120.6 ps   FF +172.6 ps;   shift SS +532.4 ps
   hold   func SS +5.0 ps   TT +2.4 ps     FF +0.4 ps
   cells_added 581   cells_removed 410   cells_resized 43   cells_moved 0   nets_rerouted 1631

Every other check passed (28), frozen with the 43 in-place Vt swaps among
them. The two failing paths start at lane 0's capture flop, pass two hold
buffers of release 1.0 (120 and 139 ps) and 18 SLVT gates of the cone. The
flow's own SPEF read the same -7.8 ps. Its figures were not kept in
runs/signoff.csv.

r42: Vt swaps on the routed block
---------------------------------

``make eco2-fix`` (flow/scripts/eco_fix.tcl, commit 617ca72) keeps the
routed database and its SPEF as eco_2_routed.*, surveys hold at FF on it, and
then takes the worst path through the cone's gates one round at a time and
swaps its slowest gate whose survey slack is at least 30 ps to SLVT in
place. Nothing is rerouted; fill, the final report and the GDS are made
again (8 min 53 s in all)::

   before: setup WNS -7.8 ps, TNS -34.5 ps
   Vt swapped hold11541: HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL (138.6 ps on the path
     to u_sensor.u_fifo.storage[192]$_DFFE_PP_/D at -7.8 ps)
   no gate left to swap on the path to u_sensor.u_fifo.storage[192]$_DFFE_PP_/D (5.1 ps)
   ...
   worst path through the ECO's gates: 5.1 ps to u_sensor.u_fifo.storage[192]$_DFFE_PP_/D

The SLVT hold buffer is only 13 ps faster at SS. The path that is now the
worst starts at u_sensor.u_window.skipping and is SLVT throughout, so the
stage stops at +5.1 ps, short of its 20 ps margin. The block's WNS on the
flow's SPEF (-5.8 ps at u_band.u_out.head[7]) is release 1.1's own path,
which sign-off passes, as in r40. With one gate changed, r41's slack
(-7.75 ps against -7.8 ps on the flow's SPEF) suggests that sign-off
reads r42 close to +5 ps.

Sign-off of r42 (``signoff run signoff/lacebark_cce_eco2.toml --record``,
commit 617ca72 with release 1.2's two rows removed from signoff/pending)
reads **SIGNOFF PASS** in 28 min 12 s::

   SIGNOFF PASS lacebark_cce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   setup  func SS +5.1 ps   TT +120.6 ps   FF +172.6 ps;   shift SS +532.4 ps   TT +662.3 ps   FF +738.0 ps
   hold   func SS +5.0 ps   TT +2.4 ps     FF +0.4 ps;     shift the same
   cells_added 581   cells_removed 410   cells_resized 44   cells_moved 0   nets_rerouted 1631
   mutants 28 of 30, control 18 of 20; IR drop 1.55% (10.9 mV); power 86.6 mW

The figures went to runs/signoff.csv. Hold is release 1.1's (+0.4 ps at FF
on a path that the ECO does not touch; r40 read +0.6 ps there). The run
before it, on the same database with the setup row still pending, failed
only on that row ("nothing fails under the pending row") and was stopped.

Own checks, views and scan_en on r42's database::

   PASS core_clock from the pin, insertion 334.2 ps skew 64.6 ps
   PASS rx_lanes slow insertion 184.5 ps lane skew 0.5 ps all-lane skew 5.6 ps setup 332.4 ps hold 44.1 ps
   PASS rx_lanes fast insertion 92.7 ps lane skew 0.6 ps all-lane skew 6.6 ps setup 328.8 ps hold 90.0 ps
   PASS area utilization 52.5% placed, 55.4% routed, aspect 1.600 slvt 13.4%
   PASS reset_xcheck 8 steps, reset 40 ns, no control output unknown
   scan shift through all 16 chains: PASS
   PASS pin table of release-1.2 equals release 1.0's   (make eco2-views)
   scan_en SS max: +5345.3 ps at u_sensor.g_lane[15].u_lane.capture[11]/SE, 1375.5 ps from the port
   scan_en FF min: +25.2 ps at u_stat.g_group[0].g_sort.u_sort.g_stage[1].keys[33]/SE

The scan_en lines come from flow/scripts/eco_report.tcl in the shift mode
with the flow's SPEF, one session a corner, as for r40. runs/routed-1.2.png
is r42's block (``make eco2-picture``).

Not run, and open
-----------------

* Sizing the cone's gates on the routed block (``eco_r12_76962_``, an AO21x1
  driving 13 fF with 140 ps of slew, is the largest gate delay left on the
  worst path) would need legalization and a new detailed route; it was not
  tried, since Vt swaps closed setup.
* The repair's margins (80 ps setup, 30 ps hold floor, 20 ps after the
  route) were set from r40's and this session's estimate-to-sign-off gaps,
  not swept.
* eco_repair.tcl and eco_fix.tcl read the hold survey with the same lines,
  and eco_repair.tcl and eco_route.tcl put the fill back with the same lines;
  they were left as they are, since a change to either script changes the
  layout's stage key and costs a new route.
* ``make eco2-paths`` was not run. ``signoff run --release`` on r42's
  database, at commit 0eb9eed, reads SIGNOFF PASS (31 checks, the record
  among them, which compares the figures with runs/signoff.csv).
