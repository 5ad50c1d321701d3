# ----------------------------------------------------------------------------
# frame_length.sby
# Proof of the tracker's frame-start length load
# ----------------------------------------------------------------------------
# registers: in functional mode at the specified clock rates, an unheld line
# word that lands after another unheld word carries the same frame length.
# tracker: under that property alone, in any mode and at any clock rates,
# the patched tracker and the one without the frame-start load hold the same
# state and drive the same outputs at every step. Every register starts at
# zero and every other input, the resets included, is free. The paths are
# those of the project's root, where make runs it.

[tasks]
registers
tracker

[options]
mode prove
multiclock on
tracker: depth 4

[engines]
registers: abc pdr
tracker: smtbmc yices

[script]
registers: read_verilog -formal clock_rates.v
registers: read_slang kit_cells.sv rfa_pkg.sv rfa_sync.sv rfa_reset_sync.sv rfa_clock_gate.sv rfa_clock_mux.sv rfa_clock_controller.sv rfa_clocking.sv rfa_config_link.sv rfa_status_link.sv rfa_regs.sv frame_length_registers.sv --top frame_length_registers
tracker: read_slang kit_cells.sv rfa_pkg.sv rfa_sync.sv rfa_reset_sync.sv rfa_clock_gate.sv rfa_clock_mux.sv rfa_clock_controller.sv rfa_clocking.sv rfa_config_link.sv rfa_ingress.sv rfa_ingress_mutant.sv frame_length_tracker.sv --top frame_length_tracker
# The status reads and the gate hold counters are cut free. They only change
# when a request is served and add gate edges, and the landing property
# holds for every behaviour of them.
registers: opt_clean
registers: cutpoint w:u_regs.line_snapshot_* w:u_regs.core_snapshot_* w:u_clocking.line_hold_count w:u_clocking.core_hold_count
prep
setundef -zero -init

[files]
tests/clock_rates.v
tests/frame_length_registers.sv
tests/frame_length_tracker.sv
tb/models/kit_cells.sv
build/eco3/src/rtl/rfa_pkg.sv
build/eco3/src/rtl/rfa_sync.sv
build/eco3/src/rtl/rfa_reset_sync.sv
build/eco3/src/rtl/rfa_clock_gate.sv
build/eco3/src/rtl/rfa_clock_mux.sv
build/eco3/src/rtl/rfa_clock_controller.sv
build/eco3/src/rtl/rfa_clocking.sv
build/eco3/src/rtl/rfa_config_link.sv
build/eco3/src/rtl/rfa_status_link.sv
build/eco3/src/rtl/rfa_regs.sv
build/eco3/src/rtl/rfa_ingress.sv
build/frame_length/rfa_ingress_mutant.sv
