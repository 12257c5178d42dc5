# The top of the ECO'd design: the patched RTL, the base top's routed
# database itself (not a copy, so its layout cannot differ), and the GDS
# merged again with the ECO'd partition. A frozen table cannot stand here,
# because the final layout is its own start.
include = ["signoff/bukoba_rx.limits.toml", "signoff/bukoba_rx.common.toml"]
design = "build/eco/designs/bukoba_rx_eco.json"

[files]
synth = "build/flow/bukoba_rx/synth/bukoba_rx.v"
def = "build/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base/6_final.def"
gds = "build/eco/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/eco/6_final.gds"

# A MAC slower than the stream, on the offset cases; it counts for the
# coverage and the mutant draw beside the bench's twelve runs.
[[extra_bench]]
top = "bukoba_rx_slow_mac_tb"
files = ["tb/bukoba_rx_slow_mac_tb.sv"]
plusargs = ["+seed=1 +cases=tests/cases/offset/bukoba_rx"]

[[mode]]
name = "func"
sdc = ["constraints/bukoba_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bukoba_rx.shift.sdc"]

[[macro]]
name = "ldpc_dec"
lef = "build/eco/flow/ldpc_dec/views/ldpc_dec.lef"
gds = "build/eco/flow/ldpc_dec/views/ldpc_dec.gds"
lib = { slow = "build/eco/flow/ldpc_dec/views/ldpc_dec_slow.lib", typical = "build/eco/flow/ldpc_dec/views/ldpc_dec_typ.lib", fast = "build/eco/flow/ldpc_dec/views/ldpc_dec_fast.lib" }
report = "build/signoff/ldpc_dec_eco/report.json"
