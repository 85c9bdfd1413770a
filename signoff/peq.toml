include = "signoff/peq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/peq_top.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
committed = "views/peq_top.lef"
built = "build/flow/views/peq_top.lef"

[[rebuilt]]
committed = "views/peq_top_*.lib"
built = "build/flow/views/peq_top_*.lib"

[[rebuilt]]
committed = "views/peq_top_*.sdc"
built = "build/flow/views/peq_top_*.sdc"

[[rebuilt]]
committed = "views/pin_order.cfg"
built = "build/flow/views/pin_order.cfg"

[[rebuilt]]
committed = "views/peq_top_spares.txt"
built = "build/flow/views/peq_top_spares.txt"

# Planted faults in the STATUS.CLIPPED logic of release 2.2, which the bench must fail

[[fault]]
patch = "tests/faults/clipped_clear_dropped.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_clear_wins.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_clear_bit10.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clipped_read_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/version_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clipped_unqualified.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_valid_next.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_valid_previous.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_phase0_only.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_late.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_at_511.patch"
fails = "bench:run/test=clip,seed=8"

[[fault]]
patch = "tests/faults/clipped_at_minus_512.patch"
fails = "bench:run/test=clip,seed=8"
