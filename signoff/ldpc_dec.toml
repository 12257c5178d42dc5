include = ["signoff/ldpc_dec.limits.toml", "signoff/ldpc_dec.budgets.toml"]
design = "designs/ldpc_dec.json"

[files]
synth = "build/flow/ldpc_dec/synth/ldpc_dec.v"
def = "build/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base/6_final.def"
gds = "build/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
