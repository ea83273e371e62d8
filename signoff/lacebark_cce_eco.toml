# Sign-off configuration of release 1.1, the functional ECO on release 1.0's
# routed block. The limits are the specification's, as for release 1.0.
include = "signoff/lacebark_cce.limits.toml"
name = "lacebark_cce-eco"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/lacebark_cce/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/lacebark_cce/base/6_final.odb"
gds = "build/eco/flow/results/asap7/lacebark_cce/base/6_final.gds"

# Everything but the patched cones stays as release 1.0 built it
[frozen]
start = "build/flow/results/asap7/lacebark_cce/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_sensor.u_window.locked$_SDFFE_PN0P_", "_88803_", "_88804_", "_88807_", "_88812_", "_88813_"]
reason = "release 1.1 adds the register u_sensor.u_window.locked on the rx_clk leaf clknet_leaf_13_rx_clk, and sweeps the five gates of the old FRAME_TIMEOUT cones that drive nothing after the patch; every other cell, and the clock tree, stay where release 1.0 put them"

# Bounds from the cone report (make eco-cone), set before the layout run:
# 14 cone cells and one register, each with up to three fill cells in the gap
# it opens; the five gates that the sweep removes, and up to three fill cells
# under each new cell; the 43 nets that the patch connects, and as many again
# for neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 100

# project-written models, since the platform ships only a stub for the banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lacebark_cce.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lacebark_cce.sdc"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# ports that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are whole 32-bit words, so the byte address is not decoded; the slave takes a transfer on PSEL in its setup phase and holds PREADY low until the core answers, so PENABLE adds nothing"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.core_ack", "u_sensor.u_fifo.overflow_toggle", "u_sensor.u_fifo.read_gray", "u_sensor.u_fifo.write_gray", "u_sensor.u_fifo.read_count[3]", "u_sensor.u_fifo.write_count[3]"]
reason = "APB request and acknowledge, the FIFO's Gray pointers and its overflow toggle; synthesis shares each pointer's top Gray bit with the binary count's top bit, which is equal"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_sync_core_rx_rst.meta", "u_sync_rx_rst.meta"]
reason = "reset pin into a two-flop synchronizer in each domain that reacts to it"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_sync_apb_rst.meta", "u_sync_core_apb_rst.meta"]
reason = "reset pin into a two-flop synchronizer in each domain that reacts to it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_sync_apb_core_rst.meta", "u_sync_core_rst.meta", "u_sync_rx_core_rst.meta"]
reason = "reset pin into a two-flop synchronizer in each domain that reacts to it"

[[crossing]]
scheme = "qualified"
from = ["u_sensor.u_fifo.storage"]
to = ["u_sensor.u_fifo.read_entry"]
reason = "an entry is read only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
to = ["u_regs.tbl_write", "u_regs.tbl_wdata", "u_regs.cmd_addr"]
reason = "held from before the request rises until the acknowledge, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_err", "u_regs.core_rdata"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held from before the acknowledge rises until the request falls, and taken on the synchronized acknowledge"

# Each fix undone in the patched copy, which the bench must catch
[[fault]]
patch = "eco/faults/release-1.0-timeout.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/release-1.0-search.patch"
fails = "bench"
