# ----------------------------------------------------------------------------
# rfa_eco1.toml
# Sign-off configuration of ECO 1 on the rfa block
# ----------------------------------------------------------------------------
include  = ["signoff/rfa_eco1.limits.toml", "signoff/rfa_common.toml"]
design   = "eco/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rfa/eco1_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/rfa/eco1/6_final.odb"
gds   = "build/flow/results/asap7/rfa/eco1/6_final.gds"
