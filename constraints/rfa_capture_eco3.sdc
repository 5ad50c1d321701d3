# ----------------------------------------------------------------------------
# rfa_capture_eco3.sdc
# At-speed capture mode constraints from ECO 3
# ----------------------------------------------------------------------------

set constraints [file dirname [file normalize [info script]]]
source $constraints/rfa_clocks.sdc

# ============================================================================
# Mode
# ============================================================================

# Capture mode: each controller passes two PLL pulses and cfg runs on tck_scan.
set_case_analysis 1 [get_ports test_mode]

# scan_en is timed to its loads below, so it is not held at its port. The
# controller muxes are held on their PLL inputs at their select pins instead.
set_case_analysis 0 [get_pins {u_clocking.u_controller_line.u_scan_mux.u_mux/B2 u_clocking.u_controller_core.u_scan_mux.u_mux/B2}]
set_case_analysis 1 [get_pins {u_clocking.u_controller_line.u_scan_mux.u_mux/A2 u_clocking.u_controller_core.u_scan_mux.u_mux/A2}]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl

# ingress on clk_line
set line_arrival [at_mean_arrival clk_line]
set ingress      [get_ports {ing_data[*] ing_valid[*] ing_sof}]
set_input_delay {*}$line_arrival -max 480.0 $ingress
set_input_delay {*}$line_arrival -min 40.0  $ingress

# egress on clk_core
set core_arrival [at_mean_arrival clk_core]
set egress       [get_ports {egr_data[*] egr_valid egr_sof egr_client[*]}]
set_output_delay {*}$core_arrival -max 400.0 $egress
set_output_delay {*}$core_arrival -min 0.0   $egress
set_input_delay  {*}$core_arrival -max 450.0 [get_ports egr_ready]
set_input_delay  {*}$core_arrival -min 0.0   [get_ports egr_ready]

# register port on tck_scan, which clocks the cfg domain in both test modes
set cfg_arrival      [at_mean_arrival tck_scan]
set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay  {*}$cfg_arrival -max 4000.0 $register_inputs
set_input_delay  {*}$cfg_arrival -min 0.0    $register_inputs
set_output_delay {*}$cfg_arrival -max 4000.0 $register_outputs
set_output_delay {*}$cfg_arrival -min 0.0    $register_outputs

# controller configuration chain on tck_scan
set scan_arrival [at_mean_arrival tck_scan]
set_input_delay  {*}$scan_arrival -max 4000.0 [get_ports {scan_in[31]}]
set_input_delay  {*}$scan_arrival -min 0.0    [get_ports {scan_in[31]}]

# With scan_en free, scan_in[31] reaches the at-speed bits through their
# load mux, which takes it only while scan_en is high, in shift, where shift
# mode times its hold. In capture scan_en is low at every tck_scan pulse and
# the bits hold, which the controller simulation checks at every such pulse.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {scan_in[31]}] -to [get_cells {u_clocking.at_speed_line* u_clocking.at_speed_core*}]
set_false_path -hold                        -from [get_ports {scan_in[31]}] -to [get_cells {u_clocking.at_speed_line* u_clocking.at_speed_core*}]
set_output_delay {*}$scan_arrival -max 4000.0 [get_ports {scan_out[31]}]
set_output_delay {*}$scan_arrival -min 0.0    [get_ports {scan_out[31]}]

# chains 0 to 30
# The tester holds these ports through the capture window. With scan_en
# free, each chain input reaches the SI pin of its first flop, which takes it
# only in shift. Bound them by one tck_scan period and drop their hold checks.
set chain_inputs  {}
set chain_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend chain_inputs  [get_ports "scan_in\[$chain\]"]
  lappend chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_max_delay 10000.0 -ignore_clock_latency -from $chain_inputs
set_false_path -hold                        -from $chain_inputs
set_max_delay 10000.0 -ignore_clock_latency -to   $chain_outputs
set_false_path -hold                        -to   $chain_outputs

# ============================================================================
# Scan enable
# ============================================================================

# The fall of scan_en must reach every SE pin of a domain before its launch
# edge. A controller's synchronizer takes the fall on PLL edge E1, and its
# pulse gate passes E1+3 (launch) and E1+4 (capture). With no credit for the
# path to the synchronizer or for the insertion delay after it, that leaves
# three PLL periods less the setup uncertainty:
#   line      3 x 1064 - 32        = 3160 ps
#   core      3 x 1000 - 30        = 2970 ps
# cfg and chain 31 capture on the first tck_scan pulse of the next tester
# cycle, with the fall applied up to 4.0 ns into this one:
#   tck_scan  10000 - 4000 - 300   = 5700 ps
# The input delay only clocks the port, so that its loads count as
# constrained. It sits at the mean arrival of tck_scan, which only tightens
# the bounds.
set_input_delay {*}$scan_arrival -max 0.0 [get_ports scan_en]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports scan_en]
set_max_delay 3160.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_line]
set_max_delay 2970.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_core]
set_max_delay 5700.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks tck_scan]

# The tester moves scan_en only in cycles without a pulse, and the PLL
# clocks are asynchronous to it, so its hold checks into line and core are
# dropped. Those into the tck_scan domain stay.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_line clk_core}]

# controller synchronizers
# Each first stage is a crossing from the tester, bounded by its PLL period.
# A later arrival only moves E1, from which the bounds above count.
set_max_delay 1064.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_cells u_clocking.u_controller_line.u_scan_en_sync.stage1*]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_cells u_clocking.u_controller_core.u_scan_en_sync.stage1*]

# ============================================================================
# Resets
# ============================================================================

# test_mode bypasses the reset synchronizers, so each reset port acts on its
# domain as an ordinary pattern input. The tester changes the reset ports
# only in shift cycles and holds them through the capture. Bound them by one
# tck_scan period and drop their hold and removal checks.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {rst_line_n rst_core_n rst_cfg_n}]
set_false_path -hold                        -from [get_ports {rst_line_n rst_core_n rst_cfg_n}]

# ============================================================================
# Crossings
# ============================================================================

set ::crossing_hold_checks 0
source $constraints/rfa_crossings.sdc

# at-speed bits into the pulse counters
# Bound each at-speed bit by its PLL period and drop its hold check. The bits
# are loaded in shift mode and stay still while the counters read them.
set_max_delay 1064.0 -ignore_clock_latency -from [get_cells u_clocking.at_speed_line*] -to [get_cells {u_clocking.u_controller_line.pulse_first* u_clocking.u_controller_line.pulse_enable*}]
set_false_path -hold                       -from [get_cells u_clocking.at_speed_line*] -to [get_cells {u_clocking.u_controller_line.pulse_first* u_clocking.u_controller_line.pulse_enable*}]
set_max_delay 1000.0 -ignore_clock_latency -from [get_cells u_clocking.at_speed_core*] -to [get_cells {u_clocking.u_controller_core.pulse_first* u_clocking.u_controller_core.pulse_enable*}]
set_false_path -hold                       -from [get_cells u_clocking.at_speed_core*] -to [get_cells {u_clocking.u_controller_core.pulse_first* u_clocking.u_controller_core.pulse_enable*}]
