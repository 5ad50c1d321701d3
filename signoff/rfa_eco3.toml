# ----------------------------------------------------------------------------
# rfa_eco3.toml
# Sign-off configuration of ECO 3 on the rfa block
# ----------------------------------------------------------------------------
include  = ["signoff/rfa_eco3.limits.toml", "signoff/rfa_common.toml", "signoff/rfa_eco3_modes.toml"]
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

# ============================================================================
# ECO size
# ============================================================================

# The patched netlist's cones of the changed registers and gate enables hold
# 808 cells, two of them new registers, and the released ones 814, the most
# that can fall dead. ECO 2's route moved 2.4 nets for each net it was given;
# the ECO gives about 1,200 (the new cells' nets, the leaf nets and two clock
# leaf nets).
[[goal]]
figure = "cells_added"
max    = 808

[[goal]]
figure = "cells_removed"
max    = 814

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3000
