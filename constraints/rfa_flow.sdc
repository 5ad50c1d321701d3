# ----------------------------------------------------------------------------
# rfa_flow.sdc
# Implementation constraints read by the flow
# ----------------------------------------------------------------------------

# During synthesis ORFS reads a copy of this file from its results folder,
# with SDC_FILE naming the original, so the shared files are found there.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/rfa_clocks.sdc]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/rfa_clocks.sdc

# ============================================================================
# Mode
# ============================================================================

# test_mode is held at 0 and scan_en is left free. The PLL clocks then reach
# every domain as in functional mode and the scan paths stay timed on them,
# so they get hold repair, while shift mode uses the same trees below the
# muxes. With SE free the root and lane gates also pass rising edges, which
# OpenSTA stops when SE is held at 1.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl

# ingress on clk_line
# The minimum is shift mode's 0 ps, tighter than the functional 40 ps, so
# that the lane capture registers get the hold repair of both modes.
set line_arrival [at_mean_arrival clk_line]
set ingress      [get_ports {ing_data[*] ing_valid[*] ing_sof}]
set_input_delay {*}$line_arrival -max 480.0 $ingress
set_input_delay {*}$line_arrival -min 0.0   $ingress

# egress on clk_core
set core_arrival [at_mean_arrival clk_core]
set egress       [get_ports {egr_data[*] egr_valid egr_sof egr_client[*]}]
set_output_delay {*}$core_arrival -max 400.0 $egress
set_output_delay {*}$core_arrival -min 0.0   $egress
set_input_delay  {*}$core_arrival -max 450.0 [get_ports egr_ready]
set_input_delay  {*}$core_arrival -min 0.0   [get_ports egr_ready]

# register port on clk_cfg
set cfg_arrival      [at_mean_arrival clk_cfg]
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
set_output_delay {*}$scan_arrival -max 4000.0 [get_ports {scan_out[31]}]
set_output_delay {*}$scan_arrival -min 0.0    [get_ports {scan_out[31]}]

# chains 0 to 30
# The chains are timed flop to flop on the functional clocks. Their ports
# are clocked by tck_scan at 0 ps for the maximum, so that the timer counts
# their endpoints as constrained, and bounded by one core period. Their hold
# is checked as in shift mode, at 0 ps from the mean arrival, here of the
# chain's own domain, once the chain list exists.
set chain_inputs  {}
set chain_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend chain_inputs  [get_ports "scan_in\[$chain\]"]
  lappend chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$scan_arrival -max 0.0 $chain_inputs
set_output_delay {*}$scan_arrival -max 0.0 $chain_outputs
set_max_delay 1000.0 -ignore_clock_latency -from $chain_inputs
set_max_delay 1000.0 -ignore_clock_latency -to   $chain_outputs

set domain_arrival [dict create line $line_arrival core $core_arrival cfg $cfg_arrival]
if {[info exists ::env(RESULTS_DIR)] && [file exists $::env(RESULTS_DIR)/scan_chains.txt]} {
  set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt]
  foreach line [split [read $chain_list] "\n"] {
    if {[regexp {^chain (\d+) domain (\w+)} $line -> chain domain] && $chain < 31} {
      set_input_delay  {*}[dict get $domain_arrival $domain] -min 0.0 -add_delay [get_ports "scan_in\[$chain\]"]
      set_output_delay {*}[dict get $domain_arrival $domain] -min 0.0 -add_delay [get_ports "scan_out\[$chain\]"]
    }
  }
  close $chain_list
}

# scan enable
# scan_en must settle at every scan flop and gate before the launch pulse,
# which comes three PLL edges after the controller's synchronizer sees it
# fall. Bound it by two core periods and drop its hold check, because the
# tester moves it only while the pulses are stopped.
set_input_delay {*}$scan_arrival 0.0 [get_ports scan_en]
set_max_delay 2000.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold                       -from [get_ports scan_en]

# ============================================================================
# Resets
# ============================================================================

# Bound each asynchronous reset by its domain's period and drop its hold and
# removal checks. The reset synchronizers release it.
set_max_delay 1064.0 -ignore_clock_latency -from [get_ports rst_line_n]
set_false_path -hold                       -from [get_ports rst_line_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold                       -from [get_ports rst_core_n]
set_max_delay 8000.0 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold                       -from [get_ports rst_cfg_n]

# ============================================================================
# Crossings
# ============================================================================

# The flow keeps the hold checks of the crossings. In shift mode both ends of
# each crossing run on tck_scan through trees of different latency and
# sign-off times their hold there, so the flow repairs it here. The timer
# finds no common period for these clocks (STA-1010) and checks hold between
# edges at 0 ps, as in shift mode.
set ::crossing_hold_checks 1
source $constraints/rfa_crossings.sdc
