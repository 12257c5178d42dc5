# The 150 MHz grade of the partition: the offset min-sum RTL, laid out anew in
# the outline, pins and SRAM places of the 137 MHz partition.
include = ["signoff/ldpc_dec_150.limits.toml", "signoff/ldpc_dec_150.budgets.toml"]
design = "build/grade_150/designs/ldpc_dec_150.json"

[files]
synth = "build/grade_150/flow/ldpc_dec/synth/ldpc_dec.v"
def = "build/grade_150/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base/6_final.def"
gds = "build/grade_150/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec_150.func.sdc"]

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
