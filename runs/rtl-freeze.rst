RTL freeze
==========

The RTL is frozen at commit b846acf. The first freeze, at 98a6390, left the
trial netlist's placed slack at -79.9 ps against -50 (place-2.rst), and b846acf
gives every compare-exchange level of the sort networks a cycle and removes
the bank select's buffer tree from column correction (place-8.rst). The
outline was set again with it, since the outline is fixed at RTL freeze. From
here on an RTL change needs a reason from a report, a review or a failing test.

Size at freeze
--------------

Synthesis of the frozen RTL (``make synth``, slow corner, synth_stat.txt of
run full-9):

==============================  ==============
Item                            Figure
==============================  ==============
Cells                           56,458
Cell area after synthesis       8,018 um2
Cell area after placement       9,082 um2 and 181 um2 of taps (scan flops, port buffers, repair)
SRAM area (LEF outlines)        14,603 um2
==============================  ==============

The outline comes from flow/floorplan.py, which solves for the die of 1.6 to 1
whose core holds the given cell area and the SRAMs at 53%, with the core's
margins of 20 sites and 8 rows. It takes 9,487 um2 of cells, a little above
the placed area, so that the placed design fills 52.5%. That keeps the
placement inside the floorplan's 53 +- 1% and leaves the least room for the
routed block's growth:

==============================  ==============
Die                             274.320 x 171.450 um (1.600 to 1)
Core                            45,486 um2
Utilization after placement     52.5% (place-9)
==============================  ==============

The clock tree, timing repair and hold repair add to the placed area; their
figures are in the runs table. On the first freeze they took the routed block
from 52.6% to 55.3%.

Coverage
--------

From freeze on, CI runs ``signoff run --only coverage`` (``make coverage``).
On the frozen RTL the bench's runs together cover 99.6% of the lines (1,094 of
1,098) and 99.3% of the branches (399 of 402), against 90% for each. The
uncovered lines are the APB slave's default state arm, which no state code
reaches, and the frame controller's timeout falling in a cycle in which a code
or row words arrive. The third uncovered branch is the APB slave waiting in its
hold state with core_rst_n high before it may raise a request.
