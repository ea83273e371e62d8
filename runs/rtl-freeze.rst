RTL freeze
==========

The RTL is frozen at commit 98a6390, the last commit that changed rtl/ or
tb/. The runs since then (grt-1, cts-2, cts-3, full-1 and full-2) changed only
the clock tree and the flow's hooks, and none of them called for an RTL change
that the latency budget allows. From here on an RTL change needs a reason from
a report, a review or a failing test.

Size at freeze
--------------

Synthesis of the frozen RTL (``make synth``, slow corner, synth_stat.txt of
the run that placed place-6):

==============================  ==============
Item                            Figure
==============================  ==============
Cells                           57,435
Cell area after synthesis       8,131 um2
Cell area after placement       9,488 um2 (scan flops, taps, port buffers, repair)
SRAM area (LEF outlines)        14,603 um2
==============================  ==============

The outline comes from flow/floorplan.py, which solves for the die of 1.6 to 1
whose core holds the placed cell area and the SRAMs at 53%, with the core's
margins of 20 sites and 8 rows. It takes 9,750 um2 of cells, the placed area
of the trial netlist, so the frozen placement fills 52.6% of the core:

==============================  ==============
Die                             275.616 x 172.260 um (1.600 to 1)
Core                            45,924 um2
Utilization after placement     52.6% (place-6)
==============================  ==============

The synthesized area alone would give a die of 266.544 x 166.590 um
(``python3 flow/floorplan.py --synth-stat``), but scan flops, taps and port
buffers come before any routing, so the outline is set from the placed area.
The clock tree and hold repair add to it; their figures are in the runs
table.

Coverage
--------

From freeze on, CI runs ``signoff run --only coverage`` (``make coverage``).
On the frozen RTL the bench's runs together cover 99.6% of the lines (1,079 of
1,083) and 99.2% of the branches (386 of 389), against 90% for each. The
uncovered lines are the APB slave's default state arm, which no state code
reaches, and the frame controller's timeout falling in a cycle in which a code
or row words arrive. The third uncovered branch is the APB slave waiting in its
hold state with core_rst_n high before it may raise a request.
