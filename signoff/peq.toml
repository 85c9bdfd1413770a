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
