# ----------------------------------------------------------------------------
# scan_en_slack.tcl
# Worst slack of the scan_en fall in capture
# ----------------------------------------------------------------------------

# sta -no_init -exit scripts/scan_en_slack.tcl, run by the scan-en-slack
# target on the hand-off views with the capture SDC of the slow corner.

set views $::env(HANDOFF_DIR)
set sdc   $views/rfa_capture_ss.sdc
foreach input [list $views/rfa.v $views/rfa.spef $sdc] {
  if {![file readable $input]} {
    puts "FAIL: $input is missing"
    exit 1
  }
}

suppress_msg 1212
foreach library $::env(CHECK_LIBRARIES) {
  read_liberty $library
}
read_verilog $views/rfa.v
link_design rfa
read_spef $views/rfa.spef
read_sdc $sdc

# Loads of scan_en by the clock that captures them
set failures 0
foreach {group targets} {
  clk_line         {-to [get_clocks clk_line]}
  clk_core         {-to [get_clocks clk_core]}
  tck_scan         {-to [get_clocks tck_scan]}
  line_sync_stage1 {-to [get_cells u_clocking.u_controller_line.u_scan_en_sync.stage1*]}
  core_sync_stage1 {-to [get_cells u_clocking.u_controller_core.u_scan_en_sync.stage1*]}
} {
  # The synchronizers have bounds of their own and are reported apart.
  set path ""
  foreach candidate [eval find_timing_paths -from [get_ports scan_en] $targets -path_delay max \
                       -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $candidate endpoint]]
    if {[string match *_sync_stage1 $group] || ![string match *u_scan_en_sync.stage1* $endpoint]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    puts "FAIL: no path from scan_en to $group"
    incr failures
    continue
  }
  # Time is in the libraries' unit, ps.
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    puts "FAIL: no slack read from scan_en to $group"
    incr failures
    continue
  }
  puts [format "FIGURE scan_en_slack_%s_ps %.1f  at %s" $group $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}
if {$failures > 0} {
  puts "scan_en_slack: FAIL"
  exit 1
}
puts "scan_en_slack: PASS"
