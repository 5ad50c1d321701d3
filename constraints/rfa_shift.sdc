# ----------------------------------------------------------------------------
# rfa_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

set constraints [file dirname [file normalize [info script]]]
source $constraints/rfa_clocks.sdc

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every domain runs on tck_scan through its mux.
set_case_analysis 1 [get_ports test_mode]
if {[info exists ::scan_en_at_scan_pins] && $::scan_en_at_scan_pins} {
  # Repair sessions hold scan_en at the scan flops and the controller muxes
  # instead of the port, because OpenSTA passes no edge through a clock gate
  # whose SE is held at 1 and would leave the gated registers untimed.
  set scan_enables {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins "[get_full_name $cell]/SE"]
  }
  set_case_analysis 1 $scan_enables
  set_case_analysis 1 [get_pins {u_clocking.u_controller_line.u_scan_mux.u_mux/B2 u_clocking.u_controller_core.u_scan_mux.u_mux/B2}]
  set_case_analysis 0 [get_pins {u_clocking.u_controller_line.u_scan_mux.u_mux/A2 u_clocking.u_controller_core.u_scan_mux.u_mux/A2}]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# With SE held at 1, the kit's Liberty lets OpenSTA pass no rising edge
# through the root and lane capture gates, so a plain session shows the
# registers behind them as unclocked. Sign-off reads the gates without that
# condition and times them.

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl

# Every port is timed against tck_scan, as the tester drives and strobes it.
set scan_arrival [at_mean_arrival tck_scan]
set inputs       [get_ports {ing_data[*] ing_valid[*] ing_sof egr_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set outputs      [get_ports {egr_data[*] egr_valid egr_sof egr_client[*] cfg_rdata[*] cfg_ack scan_out[*]}]
set_input_delay  {*}$scan_arrival -max 4000.0 $inputs
set_input_delay  {*}$scan_arrival -min 0.0    $inputs
set_output_delay {*}$scan_arrival -max 4000.0 $outputs
set_output_delay {*}$scan_arrival -min 0.0    $outputs

# ============================================================================
# Resets
# ============================================================================

# test_mode bypasses the reset synchronizers, so each reset port acts on its
# domain as an ordinary pattern input. The tester changes the reset ports
# only in shift cycles, with the other pattern inputs. Bound them by one
# tck_scan period and drop their hold and removal checks.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {rst_line_n rst_core_n rst_cfg_n}]
set_false_path -hold                        -from [get_ports {rst_line_n rst_core_n rst_cfg_n}]

# ============================================================================
# Crossings
# ============================================================================

# at-speed bits into the pulse counters
# The pulse counters stay on the PLL clocks while everything else shifts.
# Bound each at-speed bit by its PLL period and drop its hold check, because
# the counters only use the bits after scan_en falls.
set_max_delay 1064.0 -ignore_clock_latency -from [get_cells u_clocking.at_speed_line*] -to [get_cells {u_clocking.u_controller_line.pulse_first* u_clocking.u_controller_line.pulse_enable*}]
set_false_path -hold                       -from [get_cells u_clocking.at_speed_line*] -to [get_cells {u_clocking.u_controller_line.pulse_first* u_clocking.u_controller_line.pulse_enable*}]
set_max_delay 1000.0 -ignore_clock_latency -from [get_cells u_clocking.at_speed_core*] -to [get_cells {u_clocking.u_controller_core.pulse_first* u_clocking.u_controller_core.pulse_enable*}]
set_false_path -hold                       -from [get_cells u_clocking.at_speed_core*] -to [get_cells {u_clocking.u_controller_core.pulse_first* u_clocking.u_controller_core.pulse_enable*}]
