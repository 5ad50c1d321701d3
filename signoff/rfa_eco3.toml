# ----------------------------------------------------------------------------
# rfa_eco3.toml
# Sign-off configuration of ECO 3 on the rfa block
# ----------------------------------------------------------------------------
include  = ["signoff/rfa_eco3.limits.toml", "signoff/rfa_common.toml"]
design   = "eco/eco3_design.json"
patience = 4

# The ECO's variant and the variant of ECO 2 that it starts from
[vars]
variant = "eco3"
start   = "eco2"

[files]
synth = "build/flow/results/asap7/rfa/eco3_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/rfa/$variant/6_final.odb"
gds   = "build/flow/results/asap7/rfa/$variant/6_final.gds"
