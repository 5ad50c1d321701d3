# ----------------------------------------------------------------------------
# rfa_eco1.toml
# Sign-off configuration of ECO 1 on the rfa block
# ----------------------------------------------------------------------------
include  = ["signoff/rfa_eco1.limits.toml", "signoff/rfa_common.toml", "signoff/rfa_modes.toml"]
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
except = [
  "_79342_", "_79343_", "_79346_", "_79347_", "_79348_", "_79352_", "_79353_", "_79354_", "_79355_",
  "_79356_", "_79359_", "_79360_", "_79361_", "_79362_", "_79363_", "_79364_", "_79365_", "_79366_",
  "_79367_", "_79368_", "_79369_", "_95368_", "_95369_", "place8009",
]
reason = "the old next-state gates of the Gray write pointer, which drive nothing once its new cone is in"

# ============================================================================
# ECO size
# ============================================================================

# The patched netlist's cone of the Gray write pointer holds 50 cells, the
# released one 24, and 77 nets gain or lose a pin. The router may also move
# neighbours of those nets to clear its violations.
[[goal]]
figure = "cells_added"
max    = 50

[[goal]]
figure = "cells_removed"
max    = 24

[[goal]]
figure = "nets_rerouted"
max    = 400
