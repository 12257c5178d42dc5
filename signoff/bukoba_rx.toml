include = "signoff/bukoba_rx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/bukoba_rx/synth/bukoba_rx.v"
def = "build/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base/6_final.def"
gds = "build/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base/6_final.gds"

# the locked budgets hold in functional mode; shift mode keeps them, and the
# scan ports take the MAC stream's budget
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/bukoba_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bukoba_rx.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ldpc_dec"
lef = "build/flow/ldpc_dec/views/ldpc_dec.lef"
gds = "build/flow/ldpc_dec/views/ldpc_dec.gds"
lib = { slow = "build/flow/ldpc_dec/views/ldpc_dec_slow.lib", typical = "build/flow/ldpc_dec/views/ldpc_dec_typ.lib", fast = "build/flow/ldpc_dec/views/ldpc_dec_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
