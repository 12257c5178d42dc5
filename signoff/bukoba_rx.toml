# The top's settings that the base, the ECO'd design and the 150 MHz grade
# share are in the common file; this file names the base design, its
# constraints and its layout.
include = ["signoff/bukoba_rx.limits.toml", "signoff/bukoba_rx.common.toml"]
design = "design.json"

# the partition's routed views; CI's early run takes the placed ones
[vars]
partition_views = "views"

[files]
synth = "build/flow/bukoba_rx/synth/bukoba_rx.v"
def = "build/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base/6_final.def"
gds = "build/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base/6_final.gds"

# A MAC slower than the stream, with drops between deliveries; it counts for
# the coverage and the mutant draw beside the bench's twelve runs.
[[extra_bench]]
top = "bukoba_rx_slow_mac_tb"
files = ["tb/bukoba_rx_slow_mac_tb.sv"]
plusargs = ["+seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/bukoba_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bukoba_rx.shift.sdc"]

[[macro]]
name = "ldpc_dec"
lef = "build/flow/ldpc_dec/$partition_views/ldpc_dec.lef"
gds = "build/flow/ldpc_dec/$partition_views/ldpc_dec.gds"
lib = { slow = "build/flow/ldpc_dec/$partition_views/ldpc_dec_slow.lib", typical = "build/flow/ldpc_dec/$partition_views/ldpc_dec_typ.lib", fast = "build/flow/ldpc_dec/$partition_views/ldpc_dec_fast.lib" }
