# Sign-off configuration of release 1.2, the functional ECO on release 1.1's
# routed block. The limits are the specification's, as for release 1.0.
include = "signoff/lacebark_cce.limits.toml"
name = "lacebark_cce-eco2"
design = "build/eco2/design.json"
patience = 4

[files]
synth = "build/eco2/flow/results/asap7/lacebark_cce/base/1_2_yosys.v"
odb = "build/eco2/flow/results/asap7/lacebark_cce/base/6_final.odb"
gds = "build/eco2/flow/results/asap7/lacebark_cce/base/6_final.gds"

# Everything but the patched cones stays as release 1.1 built it. The except
# list is copied from make eco2-cone's report (cone.json: added_registers,
# then swept_cells): the 18 new registers (the sixteen lane_waiting flops by one
# pattern, since brackets in a name read as a character class), and the 410 gates of the old cones
# that drive nothing after the patch.
[frozen]
start = "build/eco/flow/results/asap7/lacebark_cce/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_sensor.u_window.guard$_SDFFE_PN0P_", "u_sensor.u_window.window_guarded$_SDFFE_PN0P_",
  "u_sensor.u_window.lane_waiting*",
  "_77484_", "_77489_", "_77493_", "_77497_", "_77501_", "_77502_",
  "_77507_", "_77512_", "_77517_", "_77518_", "_77523_", "_77528_",
  "_77533_", "_77538_", "_77539_", "_77540_", "_77545_", "_77547_",
  "_77548_", "_77553_", "_77555_", "_77556_", "_77561_", "_77562_",
  "_77563_", "_77568_", "_77569_", "_77570_", "_77571_", "_77572_",
  "_77573_", "_77574_", "_77575_", "_77576_", "_77577_", "_77578_",
  "_77579_", "_77580_", "_77581_", "_77582_", "_77583_", "_77584_",
  "_77585_", "_77586_", "_77587_", "_77588_", "_77589_", "_77590_",
  "_77591_", "_77592_", "_77593_", "_77594_", "_77595_", "_77596_",
  "_77597_", "_77598_", "_77599_", "_77600_", "_77601_", "_77602_",
  "_77603_", "_77604_", "_77605_", "_77606_", "_77607_", "_77608_",
  "_77610_", "_77611_", "_77612_", "_77613_", "_77615_", "_77616_",
  "_77617_", "_77618_", "_77619_", "_77620_", "_77621_", "_77622_",
  "_77623_", "_77624_", "_77625_", "_77626_", "_77627_", "_77628_",
  "_77629_", "_77630_", "_77631_", "_77633_", "_77634_", "_77635_",
  "_77636_", "_77637_", "_77638_", "_77639_", "_77640_", "_77641_",
  "_77642_", "_77643_", "_77645_", "_77646_", "_77647_", "_77648_",
  "_77649_", "_77650_", "_77651_", "_77652_", "_77653_", "_77654_",
  "_77655_", "_77656_", "_77657_", "_77658_", "_77659_", "_77660_",
  "_77661_", "_77663_", "_77664_", "_77665_", "_77666_", "_77667_",
  "_77668_", "_77669_", "_77670_", "_77671_", "_77672_", "_77673_",
  "_77674_", "_77675_", "_77676_", "_77677_", "_77678_", "_77679_",
  "_77680_", "_77681_", "_77682_", "_77683_", "_77684_", "_77685_",
  "_77686_", "_77687_", "_77688_", "_77689_", "_77690_", "_77691_",
  "_77692_", "_77693_", "_77694_", "_77695_", "_77696_", "_77698_",
  "_77699_", "_77700_", "_77701_", "_77702_", "_77703_", "_77704_",
  "_77705_", "_77706_", "_77707_", "_77708_", "_77712_", "_77713_",
  "_77716_", "_77717_", "_77720_", "_77721_", "_77724_", "_77725_",
  "_77727_", "_77730_", "_77731_", "_77733_", "_77734_", "_77737_",
  "_77740_", "_77743_", "_77744_", "_77747_", "_77748_", "_77751_",
  "_77752_", "_77753_", "_77755_", "_77756_", "_77757_", "_77758_",
  "_77759_", "_77760_", "_77761_", "_77762_", "_77763_", "_77766_",
  "_77767_", "_77771_", "_77772_", "_77773_", "_77774_", "_77775_",
  "_77776_", "_77777_", "_77778_", "_77779_", "_79459_", "_79465_",
  "_79467_", "_79470_", "_79471_", "_79472_", "_79473_", "_79474_",
  "_79475_", "_79476_", "_79482_", "_79484_", "_79487_", "_79488_",
  "_79489_", "_79490_", "_79909_", "_79910_", "_79911_", "_79913_",
  "_79916_", "_79917_", "_79918_", "_79919_", "_80338_", "_80339_",
  "_80340_", "_80342_", "_80345_", "_80346_", "_80347_", "_80348_",
  "_80767_", "_80768_", "_80769_", "_80771_", "_80774_", "_80775_",
  "_80776_", "_80777_", "_81196_", "_81197_", "_81198_", "_81200_",
  "_81203_", "_81204_", "_81205_", "_81206_", "_81625_", "_81626_",
  "_81627_", "_81629_", "_81635_", "_81636_", "_81637_", "_81638_",
  "_82057_", "_82058_", "_82059_", "_82061_", "_82067_", "_82068_",
  "_82069_", "_82070_", "_82489_", "_82490_", "_82491_", "_82493_",
  "_83973_", "_83974_", "_83977_", "_83978_", "_83979_", "_83980_",
  "_83981_", "_83982_", "_83983_", "_83984_", "_83985_", "_83986_",
  "_83987_", "_83988_", "_83989_", "_83990_", "_83991_", "_83992_",
  "_83993_", "_83994_", "_83995_", "_83996_", "_83997_", "_83998_",
  "_83999_", "_84000_", "_84001_", "_84002_", "_84003_", "_84004_",
  "_84005_", "_84006_", "_84007_", "_84010_", "_84011_", "_84012_",
  "_84013_", "_84014_", "_84015_", "_84016_", "_84017_", "_84018_",
  "_84019_", "_84021_", "_84022_", "_84023_", "_84024_", "_84025_",
  "_84026_", "_84028_", "_84029_", "_84030_", "_84031_", "_84032_",
  "_84033_", "_84034_", "_84035_", "_84036_", "_84038_", "_84047_",
  "_84049_", "_84050_", "_84052_", "_84053_", "_84054_", "_84055_",
  "_84056_", "_84058_", "_84059_", "_84060_", "_84061_", "_84062_",
  "_92351_", "_92353_", "_92355_", "_92357_", "_92359_", "_92361_",
  "_92363_", "_92365_", "_92367_", "_92395_", "_92396_", "_92398_",
  "_92399_", "_92400_", "_92401_", "_92402_", "_92403_", "_92404_",
  "_92405_", "_92406_", "_92407_", "_92408_", "_92409_", "_92410_",
  "_92411_", "_92412_", "_92413_", "_92414_", "_92415_", "_92416_",
  "_92417_", "_92418_", "_92419_", "_92420_", "_92421_", "_92422_",
  "_92423_", "_92424_", "_92425_", "_92426_", "_92427_", "_92428_",
  "_92429_", "_92430_", "_92431_", "_92433_", "_92434_", "_92437_",
  "_92438_", "_92439_", "_92441_", "_92442_", "_92444_", "eco__93140_",
  "place10404", "place10602", "place10620", "place10634", "place10645", "place10656",
  "place10676", "place7841", "place8496", "place8565", "place8566", "place8567",
  "place8568", "place8569",
]
reason = "release 1.2 adds the registers u_sensor.u_window.guard, u_sensor.u_window.window_guarded and u_sensor.u_window.lane_waiting[0..15] on rx_clk leaves of the existing tree, and sweeps the 410 gates of the old take, skip and tag cones that drive nothing after the patch; every other cell, and the clock tree, stay where release 1.1 put them; the timing repair before the detailed route adds buffers on nets that reach the cone and gives 43 gates of release 1.1 ahead of the cone a faster Vt in place, with the same pins"

# Bounds from the cone report (make eco2-cone) and the patch stage's global
# route, set before the first detailed route (r40), which the timing repair's
# 65 buffers and 935 nets stay within: 498 cone cells and 18 registers; up to
# three fill cells in each of the 410 gaps that the sweep opens, and up to two
# pieces of fill beside each new cell, where it splits a run of fill; about
# 100 antenna diodes. Removed: the 410 swept gates and up to four fill cells
# under each new cell. Rerouted: the 1,521 nets that the patch stage routes
# again (1,005 whose pins changed and 516 new ones), and as many again for
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 2500

[[goal]]
figure = "nets_rerouted"
max = 3100

# project-written models, since the platform ships only a stub for the banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["build/eco2/src/flow/constraints/lacebark_cce.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/flow/constraints/lacebark_cce.sdc"]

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
patch = "eco/faults/release-1.1-skip.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/release-1.1-guard.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/release-1.0-timeout-1.2.patch"
fails = "bench"
