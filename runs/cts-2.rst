cts-2: balancing the gated trees
================================

Three ways of building the trees were compared on the placement of place-6
(commit 98a6390), each in a session that ran the flow's pre-tree hook and
clock_tree_synthesis without repair, and was read by the own clock reports
with parasitics estimated from placement.

==================================================  ===========  ========  ==========  ===========
Tree builder's nets and options                     core_clk     core_clk  rx capture  rx all-lane
                                                    insertion    skew      insertion   skew
==================================================  ===========  ========  ==========  ===========
each clock net listed (-clk_nets), as in grt-1      616 ps       244 ps    --          --
whole tree, -balance_levels                         555 ps       148 ps    263 ps      13.0 ps
whole tree, -balance_levels, BUFx16f at the pin     681 ps       191 ps    --          --
==================================================  ===========  ========  ==========  ===========

Listed one by one, every gated net is a root of its own, and -balance_levels
has nothing to balance (cts-1). Built as one tree, the levels below the 30
clock gates are matched against the free registers, which cut the skew by
96 ps. The tree builder then buffers the rx_clk spine and the lane nets again,
but the lanes stay within 0.2 ps and the lanes' spread fell from 26 to 13 ps.
A BUFx16f at the core_clk pin, meant to take the long wire from the pin to the
tree's root off the pin's driver, made the builder treat the buffer's net as a
new root and add 50 delay buffers, so it was dropped.

The flow now builds the whole tree with -balance_levels. Neither target is met
yet: the latest sinks are still the column-correction stages, whose gates sit
at the far end of a 313 um average wire from the root.
