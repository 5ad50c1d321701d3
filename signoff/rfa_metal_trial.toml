# ----------------------------------------------------------------------------
# rfa_metal_trial.toml
# Scratch sign-off of a metal-only change on ECO 2
# ----------------------------------------------------------------------------
include  = ["signoff/rfa_eco2.limits.toml", "signoff/rfa_common.toml", "signoff/rfa_modes.toml"]
design   = "eco/eco2_design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rfa/eco2_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/rfa/eco2_metal_trial/6_final.odb"

# Two spare inverters in series on one register input: cells, places and
# fill stay, and the logic differs by an inverter pair only.
[frozen]
start  = "build/flow/results/asap7/rfa/eco2/6_final.odb"
keep   = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change may only rewire cells that are already placed"
