include = "signoff/peq_eco.limits.toml"
name = "peq_eco"
design = "design_peq_eco.json"

[files]
synth = "build/flow_eco/1_synth/peq_top.v"
def = "build/flow_eco/6_final.def"
gds = "build/flow_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers sit at word addresses, so the two byte-address bits are ignored, and no writable field lies above bit 23"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_apb.request", "u_apb_bridge.u_core.acknowledge", "u_apb_bridge.u_core.armed"]
reason = "the bridge's four-phase request and acknowledge and the core's armed flag each cross through two peq_sync stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
reason = "the core reset port is asserted asynchronously and released through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first", "u_apb_reset.second"]
reason = "the APB reset port is asserted asynchronously and released through the two-stage APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_bridge.u_core.running"]
reason = "the core's running flag is low during a core reset and reaches pclk through a reset-style synchronizer, so the bridge refuses transfers while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_core.response_err", "u_apb_bridge.u_core.response_rdata"]
reason = "read data and error are held in clk from the acknowledge until the request falls, and pclk takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_apb.hold_addr", "u_apb_bridge.u_apb.hold_wdata", "u_apb_bridge.u_apb.hold_write"]
reason = "address, write data and direction are held in pclk from the request until the acknowledge, and the core acts on them only after the synchronized request"

[[rebuilt]]
committed = "views/peq_eco/peq_top.lef"
built = "build/flow_eco/views/peq_top.lef"

[[rebuilt]]
committed = "views/peq_eco/peq_top_*.lib"
built = "build/flow_eco/views/peq_top_*.lib"

[[rebuilt]]
committed = "views/peq_eco/peq_top_*.sdc"
built = "build/flow_eco/views/peq_top_*.sdc"

[[rebuilt]]
committed = "views/peq_eco/pin_order.cfg"
built = "build/flow_eco/views/pin_order.cfg"

[[rebuilt]]
committed = "views/peq_eco/peq_top_spares.txt"
built = "build/flow_eco/views/peq_top_spares.txt"

[[rebuilt]]
committed = "views/peq_eco/peq_top_eco.tsv"
built = "build/flow_eco/views/peq_top_eco.tsv"

# Release 7.1 changes release 7.0's layout in metal alone. Its start is 7.0's final DEF as make
# base lays it out again and checks by its MD5, and every cell, fill cell, pin, the pin order
# and the outline must stay as they are there. The change wires spares on Metal1 to Metal4 and
# the vias between them, so every layer from Via4 up, TopMetal1 with the supply straps among
# them, stays as it is. The clock tree keeps its cells and places and gains one sink, the
# spare flop that holds STATUS.FB_HIGH on an ungated leaf of clk.
[frozen]
start = "build/base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_44_sdfrbpq_1_1"]
reason = "release 7.1 is a metal-only change of the release 7.0 layout made with its spare cells; the spare flop spare_44_sdfrbpq_1_1 becomes the FB_HIGH register and joins the clk tree as its one new sink"

# Goals of the metal-only change on the frozen figures
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Planted faults in the STATUS.FB_HIGH logic and the ID version of release 7.1, which the bench must fail

[[fault]]
patch = "tests/faults/fb_high_at_1023.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_at_minus_1024.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_bits_11_9.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_capturing_next.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_clear_bit11.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_clear_dropped.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_clear_wins.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_lane3_dropped.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_no_reset.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_port_word.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_read_zero.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/fb_high_unqualified.patch"
fails = "bench:run/test=fbhigh,seed=9"

[[fault]]
patch = "tests/faults/version_two.patch"
fails = "bench:run/test=fbhigh,seed=9"
