# ----------------------------------------------------------------------------
# rfa_eco2.toml
# Sign-off configuration of ECO 2 on the rfa block
# ----------------------------------------------------------------------------
include  = ["signoff/rfa_eco2.limits.toml", "signoff/rfa_common.toml", "signoff/rfa_modes.toml"]
design   = "eco/eco2_design.json"
patience = 4

# The ECO's variant and the variant of ECO 1 that it starts from
[vars]
variant = "eco2"
start   = "eco1"

[files]
synth = "build/flow/results/asap7/rfa/eco2_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/rfa/$variant/6_final.odb"
gds   = "build/flow/results/asap7/rfa/$variant/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start = "build/flow/results/asap7/rfa/$start/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_90713_", "_90715_", "_90716_", "_90717_", "_90718_", "_90719_", "_90720_", "_90721_", "_90722_",
  "_90723_", "_90724_", "_90725_", "_90726_", "_90727_", "_90728_", "_90729_", "_90730_", "_90731_",
  "_90732_", "_90733_", "_90734_", "_90735_", "_90736_", "_90737_", "_90738_", "_90739_", "_90740_",
  "_90741_", "_90742_", "_90743_", "_90744_", "_90745_", "_90746_", "_90747_", "_90748_", "_90749_",
  "_90750_", "_90751_", "_90752_", "_90753_", "_90754_", "_90755_", "_94686_", "_94687_", "_95935_",
  "_95936_", "_95937_", "spare_*_15",
]
reason = "the old next-state gates of the frame-length register, which drive nothing once its new cone is in, and the spare flops (spare_*_15), whose clock pins are tied low and reach no clock tree"

# ============================================================================
# ECO size
# ============================================================================

# The patched netlist's cone of the frame-length register holds 77 cells and
# the released one 47. The spare plan (RFA Specification, section 13.5)
# places 56 clusters of 16 spares and a tie cell. The cone's 121 nets and the
# 56 tie nets are routed again; ECO 1's route moved 2.5 nets for each net it
# was given.
[[goal]]
figure = "cells_added"
max    = 1029

[[goal]]
figure = "cells_removed"
max    = 47

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 450
