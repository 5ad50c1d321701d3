# ----------------------------------------------------------------------------
# rfa.toml
# Sign-off configuration of the rfa block
# ----------------------------------------------------------------------------
include  = ["signoff/rfa.limits.toml", "signoff/rfa_common.toml", "signoff/rfa_modes.toml"]
design   = "design.json"
patience = 4

# The flow variant under judgement: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/rfa/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/rfa/$variant/6_final.odb"
gds   = "build/flow/results/asap7/rfa/$variant/6_final.gds"
