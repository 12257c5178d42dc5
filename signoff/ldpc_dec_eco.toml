# The frozen table keeps the ports, pin shapes and order, the outline, the
# clock tree and every kept cell's place against the signed-off base layout.
include = ["signoff/ldpc_dec.limits.toml", "signoff/ldpc_dec.budgets.toml", "signoff/ldpc_dec_eco.frozen.toml"]
design = "build/eco/designs/ldpc_dec_eco.json"

# the ECO'd partition: patched RTL and its synthesis, the layout of make eco
[files]
synth = "build/eco/flow/ldpc_dec/synth/ldpc_dec.v"
def = "build/eco/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/eco/6_final.def"
gds = "build/eco/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/eco/6_final.gds"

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
