# ----------------------------------------------------------------------------
# rfa_eco1.toml
# Sign-off configuration of ECO 1 on the rfa block
# ----------------------------------------------------------------------------
include  = ["signoff/rfa_eco1.limits.toml", "signoff/rfa_common.toml"]
design   = "eco/design.json"
patience = 4

# The ECO's variant and the released variant that it starts from
[vars]
variant = "eco1"
start   = "base_eco"

[files]
synth = "build/flow/results/asap7/rfa/eco1_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/rfa/$variant/6_final.odb"
gds   = "build/flow/results/asap7/rfa/$variant/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start = "build/flow/results/asap7/rfa/$start/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
