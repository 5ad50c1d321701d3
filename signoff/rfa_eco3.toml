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
# Frozen layout
# ============================================================================

# Placement is held by the goals below: no released cell moved, and no more
# removed than the released cones hold.
[frozen]
start  = "build/flow/results/asap7/rfa/$start/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*core_map_in_flight*", "*config_copy*20*"]
reason = "the two registers that the ECO adds, which hang on leaf nets of the released clock tree"

# ============================================================================
# ECO size
# ============================================================================

# The patched netlist's cones of the changed registers and gate enables hold
# 776 cells, two of them new registers, and the released ones 782, the most
# that can fall dead. Hold repair on the new cones adds buffers: 93 in a trial
# on release 1.1's final database, and up to 124 are allowed. ECO 2's route
# moved 2.4 nets for each net it was given; the trial gave about 1,330.
[[goal]]
figure = "cells_added"
max    = 900

[[goal]]
figure = "cells_removed"
max    = 782

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3500
