# The 150 MHz grade of the top, laid out anew on the views of the grade's
# partition in the outline and pins of the 137 MHz top.
include = ["signoff/bukoba_rx_150.limits.toml", "signoff/bukoba_rx.common.toml"]
design = "build/grade_150/designs/bukoba_rx_150.json"

[files]
synth = "build/grade_150/flow/bukoba_rx/synth/bukoba_rx.v"
def = "build/grade_150/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base/6_final.def"
gds = "build/grade_150/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base/6_final.gds"

# A MAC slower than the stream, on the offset cases; it counts for the
# coverage and the mutant draw beside the bench's twelve runs.
[[extra_bench]]
top = "bukoba_rx_slow_mac_tb"
files = ["tb/bukoba_rx_slow_mac_tb.sv"]
plusargs = ["+seed=1 +cases=tests/cases/offset/bukoba_rx"]

[[mode]]
name = "func"
sdc = ["constraints/bukoba_rx_150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bukoba_rx.shift.sdc"]

[[macro]]
name = "ldpc_dec"
lef = "build/grade_150/flow/ldpc_dec/views/ldpc_dec.lef"
gds = "build/grade_150/flow/ldpc_dec/views/ldpc_dec.gds"
lib = { slow = "build/grade_150/flow/ldpc_dec/views/ldpc_dec_slow.lib", typical = "build/grade_150/flow/ldpc_dec/views/ldpc_dec_typ.lib", fast = "build/grade_150/flow/ldpc_dec/views/ldpc_dec_fast.lib" }
report = "build/grade_150/signoff/ldpc_dec_150/report.json"
