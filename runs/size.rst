Cell count at the first synthesis
=================================

The plan estimated about 50,000 instances and let the trim group of the segment
statistic, 16 or 8 pixels, be chosen from the first synthesis. Both figures below
are Yosys cell counts of the flat netlist, mapped to the ASAP7 LVT, RVT and SLVT
libraries at the slow corner by the flow's synthesis step (``make synth``).

=============  ===========  ==================  ===========================
Trim group     Cells        Area (um2)          Of which SRAM macros (um2)
=============  ===========  ==================  ===========================
16             66,720       23,343              14,603
8              58,888       22,606              14,603
=============  ===========  ==================  ===========================

Eight is nearer the estimate, so the trim group is 8 from this point on. Neither
count is near 50,000, so the plan's size is corrected to about 59,000 cells at
synthesis. The two sort networks and the 16-pixel offset update are what the
first estimate underrated.

By unit, from a hierarchical Yosys run of the RTL (generic gates before mapping,
trim group 16 unless noted):

===============================  ========
Unit                             Cells
===============================  ========
Column correction                18,401
Median sort network (16 inputs)  9,532
Statistic sort network, 16       9,532
Statistic sort networks, 2 x 8   5,522
Output port and skid FIFO        6,744
Sensor-port FIFO                 4,765
Segment statistic (rest)         2,843
Deskew                           1,922
Row banding (rest)               1,662
Register file                    1,580
===============================  ========

The generic total with a trim group of 16 was 60,057 gates. The two 8-input
networks come from the statistic's own synthesis check of each configuration.
