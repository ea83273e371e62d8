# Clock tree, routing and finishing settings of lacebark_cce

# Clock tree
# Port budgets follow the tree, so timing is repaired in the post-tree hook
# once the SDC has been read again with the tree's arrivals.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The stock report after the tree comes before the post-tree hook, so it times
# the design before repair, and it took over eight minutes a stage. Timing is
# read from the repair logs and from sign-off instead.
export SKIP_REPORT_METRICS = 1
# SLVT buffers took 60 ps off the insertion of the LVT tree (runs/cts-3.rst)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# Repair after the tree and at global route
# Most failing endpoints fail by the tree's skew (runs/cts-1.rst), which
# repair cannot remove, and repairing all of them took over half an hour a
# stage. This pass repairs the worst tenth.
export TNS_END_PERCENT = 10

# Repair after global route, with a slew margin (flow/scripts/grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report_pre.tcl
