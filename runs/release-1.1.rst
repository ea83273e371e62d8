Run release-1.1: the functional ECO on release 1.0
==================================================

Release 1.1 corrects two points of the sensor interface that release 1.0
listed as known limitations: FRAME_TIMEOUT 0 and 1 now act as 2, and before
the link locks after rx_rst_n a sync-error window is followed by no skip
(Lacebark-CCE ports and registers, Sensor link, Rows and frames and Release
1.0). The change is a functional ECO on release 1.0's routed database, which
make rebuilds unchanged. Its sign-off run reads **SIGNOFF PASS (30 checks)**,
and every own check passes on the ECO database with release 1.0's figures.

The runs
--------

Two runs share one build folder, which was empty at the start of the first.

* r12: ``make signoff`` of 8c7fbee in a fresh clone rebuilt release 1.0 from
  synthesis to the views and the own checks in 3 h 33 min 37 s, and make
  exited 0. Its sign-off run read SIGNOFF PASS (29 checks, the record among
  them), and every own check passed with release-1.0's figures. Detailed
  routing took 131.4 min at 12 threads. The SHA-1 sums of 3_place.odb,
  5_2_route.odb, 6_final.odb (5636ae52872e5bb758cbd122976b5099a3ca7c49),
  6_final.def and 6_final.v (90543819ba0702fd944c2f2faac5c44e7bade1f9) equal
  those in runs/release-1.0.rst.
* r21: ``make -j2 eco-signoff SIGNOFF_ARGS=--record`` in a second clone on the
  same folder, with the content of commit cd72331. Every frozen stage key
  equals 8c7fbee's, so make rebuilt none of them. The ECO stage wrote the
  start database's sums (eco_start_sums.txt), which are the ones above. The
  patch step's database came from an earlier attempt of this run with the same
  eco_patch.tcl, cone and thread count, and its stage mark was set by hand.
  From the detailed route to the own checks the run took 65 min 40 s, and make
  exited 0.

One ``make signoff`` from an empty folder at one commit, which does both in
one run, has not been completed. It takes about 4 h 40 min on the machine of
r12 and r21, and was tried once, on a slower machine of the same kind:

* r30: ``make signoff SIGNOFF_ARGS=--record`` of 768c2f8 in a fresh clone with
  an empty build folder, started at 20:06 UTC. Detailed routing took 3 h 16 min
  53 s at 12 threads (32.0 GB), against 2 h 11 min in r12, with the same
  violation counts after each pass (24,430 down to 0). 1_2_yosys.v,
  3_place.odb, 6_final.odb (5636ae52872e5bb758cbd122976b5099a3ca7c49),
  6_final.def and 6_final.v have the sums in runs/release-1.0.rst. The
  sign-off run read SIGNOFF PASS (27 checks; lock was not applicable, since
  the clone had no locked copy beside it, and record was written, with
  runs/signoff.csv unchanged) at 4 h 41 min, and every own check then passed
  with release-1.0's figures. The ECO half began at 4 h 47 min, and its cone
  came out as below (3 changed registers and 1 new, 14 cells, 5 swept).
  The ECO's patch and detailed route printed r21's lines
  (169, 17, 8 and 0 violations, 760,572 vias, 1,114 of 1,114 clock nets and
  117,155 fill cells kept) in 24 min 44 s of routing, and the ECO database
  was written at 5 h 27 min. The ECO's views followed. The session ended
  before the ECO's sign-off run and its own checks had finished, and its end
  stopped the run. Before that, ``make eco-picture`` on r30's ECO database
  wrote a PNG byte for byte equal to runs/routed-1.1.png (r21's).

* r31: ``make signoff SIGNOFF_ARGS=--record`` of 925adfe, on a machine of
  the same kind, in a fresh clone with an empty build folder, started at
  20:19 UTC. At that commit make built release 1.1's ECO chain beside release
  1.0's: the ECO's synthesis beside release 1.0's flow, and its cone, layout
  and views beside release 1.0's views, sign-off run and own checks. Detailed
  routing took 3 h 39 min 44 s at 12 threads (31.9 GB) with the same
  violation counts. 1_2_yosys.v, 3_place.odb, 6_final.def and 6_final.v have
  the sums in runs/release-1.0.rst. 6_final.odb has SHA-1
  02ea0dcd07ae926197ef5f0a8e654098806836c3, where r30 had 5636ae52…, the
  same value that runs/release-1.0.rst reports for a clean make of 8c7fbee
  on another machine; the difference lies outside the DEF and the netlist
  and was not traced further. The ECO's detailed route began at 4 h 57 min
  and was killed by the kernel's OOM killer after its first pass (169
  violations, as in r21) at 5 h 22 min: the router held 30.6 GB, and release
  1.0's sign-off run beside it brought the machine's 47 GB to 210 MB free.
  The next commit puts the sequential order back.

On this machine the whole sequential run takes about 6 h 40 min, and even
with the ECO's detailed route kept apart from every sign-off run it would
take about 6 h 10 min. The item therefore stays open in signoff/pending as
release-1.1-one-run. On a machine as fast as r12's the sequential run takes
about 4 h 40 min.

The cone
--------

``make eco-cone`` resynthesizes the patched copy with the frozen synthesis
script and compares it with the routed block's netlist before any layout.
Flat ABC maps the whole design afresh for any change of its input, so the two
netlists share almost no cell names or structure. The changed registers are
therefore found on Yosys's generic netlists of the two designs, before ABC,
where 17 registers differ in structure. A SAT miter of each register's next
state proves 14 of them unchanged (the upper 14 bits of the sampled
FRAME_TIMEOUT) and shows that the other three differ::

   registers whose generic logic differs: 17, proved unchanged: 14
   changed registers: 3
     u_frame.frame_timeout[0]$_SDFFCE_PN0P_
     u_frame.frame_timeout[1]$_SDFFCE_PN1P_
     u_sensor.u_window.skipping$_DFF_P_
   added registers: 1
     u_sensor.u_window.locked$_SDFFE_PN0P_ DFFHQNx1_ASAP7_75t_L
   cone cells to add: 14
   boundary nets: 23, each proved equal to its routed net: 22
   signature matches refused by the proof: 2
   of these, left without a load and swept: 5
   nets the patch connects, new ones included: 43

The cone of each changed register is then followed back through the
resynthesized netlist until a net computes the same function as a net of the
routed block. Candidates come from random simulation of both netlists, and
each is kept only once a SAT miter proves it equal. The first search copied
92 cells for skipping, back to the outputs of the rx capture flops, because ABC had
decomposed the window's verdict differently. The patch therefore keeps
release 1.0's next state of skipping as a named net (skip_hold, with the keep
attribute), and the new rule is one gate ahead of the flop. The cone then
came to 14 cells: two and three for the FRAME_TIMEOUT bits, one for the new
register, and eight for skipping's cancel term. None of them loads an rx
capture flop or a clock net.

One register of the routed block, u_corr.row_sequence[15], has no counterpart
in the resynthesized netlist. Its only use is the dither's lowest bit, which a
shift of at least one always drops, and this synthesis removed it while
release 1.0's kept it. It stays in the layout, unchanged.

The ECO stage
-------------

``make eco-layout`` works on release 1.0's 6_final.odb. The patch session
(flow/scripts/eco_patch.tcl) starts an incremental global route, adds the 14
cells and the new flop by name, moves the three D pins, and sweeps the five
gates of the old FRAME_TIMEOUT cones that no longer drive anything. The new
flop hangs on clknet_leaf_13_rx_clk, the rx_clk leaf nearest its target, and
joins the rx scan chain in front of u_sensor.u_deskew.history[636]. Each new
cell goes into the nearest run of fill wide enough for it, so only the 20 fill
cells under the new cells are removed. A full refill of the block renamed 438
fill cells, because the names number the fill cells along each row, so the
route below puts the old fill back by name. Every
other cell keeps its place. The 41 nets whose pins changed lose their wires,
and the incremental global route gives them new guides.

Detailed routing
----------------

The ECO's detailed route (flow/scripts/eco_route.tcl) runs on the whole
routed block, so each of its first two passes visits every region, about 8
minutes each at 12 threads and 29 GB. Three earlier attempts on this database
show what it needs.

* Release 1.0's clock nets carry the tree's non-default rule (double spacing).
  Read back from the database with their wires, their pins' access shapes
  were checked at that spacing: the first pass reported 2,891 violations, of
  which 2,722 were between clock nets and other shapes, 2,366 of them the
  supply rails, on M1 and M2. The third pass stopped with DRT-1231 (a pin
  without an access point) on a net that the patch had not touched. The held
  clock nets therefore lose their rule for the route. With every clock wire
  rewritten without it, sign-off counted 1,163 nets rerouted (at most 100),
  although the geometry was the same, so a copy of each held clock wire is
  kept and goes back wherever the net's path comes out unchanged: 1,114 of
  1,114 did.
* Release 1.0 routed before its fill was placed, so the fill comes out for the
  route and goes back afterwards under its own names and in its own places
  (117,155 cells, none of them covered by a new cell). The 37 gaps of the swept
  gates get new fill. With the fill out and the rule kept, the first pass read
  the same 2,891 violations, so the fill was not their cause.
* A stop on DRT-1231 is run again with that pin's net unrouted, up to four
  times. This run did not need it.

::

   first pass:   Number of violations = 169    elapsed 00:08:27   memory 25944 MB
   second pass:  Number of violations = 17     elapsed 00:08:38
   third pass:   Number of violations = 8
   fourth pass:  Number of violations = 0
   detailed route, total                        elapsed 00:17:19   peak 29811 MB
   eco_route: 1114 of 1114 clock nets keep release 1.0's wires
   eco_route: 117155 fill cells back in their places, 0 left out under new cells
   Total wire length = 655538 um   Total number of vias = 760572   (release 1.0: 655360 um, 760370)

The antenna check found nothing to repair. Sign-off's figures of the change
are within the goals set from the cone before the layout run::

   cells_added 15 (at most 60)   cells_removed 5 (at most 50)   nets_rerouted 50 (at most 100)
   cells_resized 0   cells_moved 0

Release 1.0's base layers have no spare cells, so this ECO changes every
layer, from the new cells' diffusion up. A metal-only ECO would need spare
cells in a later base.

Timing before and after
-----------------------

``make eco-paths`` times release 1.0 and release 1.1 with the sign-off
constraints, one corner and mode a session, on each database's own SPEF. It
reads the worst path through each of the 15 new cells and the 45 nets whose
wires differ from release 1.0's by its own count (sign-off counts 50)::

   through the new cells and rerouted nets     release 1.0   release 1.1
   setup, SS func (skipping's D pin)              105.5 ps      85.3 ps
   hold, FF func (scan link at history[636])        5.1 ps       5.6 ps  (now at locked's SI)
   clock of locked on clknet_leaf_13_rx_clk: 149.5 ps at FF, 226.0 ps at SS;
   the leaf's 12 other sinks 149.3 to 150.4 ps and 225.9 to 226.8 ps

Over the whole block sign-off reads setup +5.18 ps at SS and hold +0.60 ps
at FF, as for release 1.0 (+5.183 and +0.601 ps; release 1.1 +5.180 and
+0.601 ps). The same sessions read -5.8 ps of setup at
SS on both databases, at u_band.u_out.head[7], far from the change, where
sign-off's own extraction reads the margin above, so the reports are compared
only with each other. The views of release 1.1 come from the same rule
(``make eco-views``), and their pin table equals release 1.0's line for line.

What was checked, and what was not
----------------------------------

==========================================  =========================================================
Check                                       Result
==========================================  =========================================================
Release 1.0 rebuilt from an empty folder    r12: SIGNOFF PASS (29 checks), own checks pass,
                                            databases equal release 1.0's
Sign-off of release 1.1                     r21: SIGNOFF PASS (30 checks; antenna, rebuilt, levels
                                            and record not applicable); frozen passes with the
                                            new flop and the five swept gates under except
Release bars on release 1.1                 ``signoff run --release`` on r21's build: SIGNOFF PASS
                                            (31 checks, the record among them), run before
                                            signoff/pending gained its row release-1.1-one-run
Own checks on the ECO database              r21: core_clk 333.1 ps insertion from the pin and
                                            63.6 ps skew; rx_clk 189.1 ps (SS) and 96.2 ps (FF),
                                            lane skew 0.5 ps, across lanes 16.6 and 14.4 ps;
                                            utilization 52.5% (read on release 1.0's placed
                                            database); SLVT 12.7%; reset X pass; scan shift through
                                            all 16 chains pass (chain 3 now 621 flops)
Bench of the patched copy                   17 of 17 items (in CI as ``make eco-bench``)
Each fix undone in the patched copy         [[fault]] entries: the bench fails on both (2 of 2)
Mutants of the patched copy                 28 of 30 caught, 18 of 20 in control (sign-off's own
                                            draw for this RTL). Survivors 11 and 25, and 100 and
                                            104 in control, are release 1.0's 11, 24, 98 and 102;
                                            ``make eco-proofs`` runs their proofs (mutants-4) with
                                            the patched RTL: each proves, and each visible
                                            variant fails, in 3 min 57 s. Release 1.0's survivor
                                            109 is caught
New bench cases on release 1.0's RTL        sync_errors and reset_rx fail, the other ten runs pass
                                            (a copy of the checkout with release 1.0's RTL)
Model of release 1.1                        pytest 24 of 24 on the patched model
Cone                                        3 changed registers and 1 new, each proved by SAT; 14
                                            cells; 22 boundary nets proved equal
One run from an empty folder at one commit  not completed: r30 of 768c2f8 rebuilt release 1.0
                                            and read SIGNOFF PASS, and was stopped in its ECO
                                            half; r31 of 925adfe lost its ECO route to the
                                            OOM killer (see The runs)
==========================================  =========================================================

runs/routed-1.1.png is the routed block of release 1.1 (``make eco-picture``
on r21's database), M3 to M6, and r30's ECO database gives the same file. At this scale it cannot be told from release
1.0's picture.

The pin-table comparison of ``make eco-views`` passed in r21. Run by hand on
a copy of the table with one character changed in its third line, the same
``cmp`` failed (exit 1). DRC ran on 101 of the die's 504 windows, as
for release 1.0.
