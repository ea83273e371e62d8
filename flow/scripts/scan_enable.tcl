# The functional SDC holds scan_en low, and the resizer skips a constant net,
# which would leave the enable driving every scan flop from its port buffer.
# It is freed for this stage's repair_design so that it gets a buffer tree.
# The stage writes no SDC, so the later stages still hold it.
unset_case_analysis [get_ports scan_en]
