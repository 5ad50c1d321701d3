# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew of the fast domains
# ----------------------------------------------------------------------------

# Run through the flow's `make run` so that RESULTS_DIR, REPORTS_DIR and the
# corner's library list are set; CLOCK_CORNER is slow or fast. One corner is
# loaded per session, because clock latencies mix when several are loaded.

set corner          $::env(CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit      80.0
set design          [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
set constraints     [file rootname $design].sdc

# ============================================================================
# Design and corner
# ============================================================================

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $design
read_sdc $constraints

# Functional mode: the controllers pass their PLL clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# A routed database is read with the SPEF that the flow extracted beside it.
set parasitics [file rootname $design].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
  set parasitics_note "extracted ([file tail $parasitics])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics_note "estimated from placement, clock wires on M5"
}

# ============================================================================
# Arrival at every register and SRAM clock pin
# ============================================================================

set sram_pins [get_pins {*/wclk */rclk}]
set report [open $::env(REPORTS_DIR)/clock_report_${corner}.rpt w]
puts $report "Clock insertion from the port and skew, corner $corner, functional mode (ps)"
puts $report "Arrivals are late (setup) arrivals of the rising edge with the SDC's derates."
puts $report "Design [file tail $design], parasitics $parasitics_note."
set failed 0

foreach clock {clk_line clk_core} {
  set sinks [list]
  foreach pin [concat [all_registers -clock $clock -edge_triggered -clock_pins] $sram_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      continue
    }
    set clocks [get_name [get_property $pin clocks]]
    if {[lsearch -exact $clocks $clock] < 0} {
      continue
    }
    lappend sinks [list $arrival [get_full_name $pin]]
  }
  if {[llength $sinks] == 0} {
    puts "ERROR: no clock sinks found for $clock"
    exit 1
  }
  set sinks     [lsort -real -index 0 $sinks]
  set earliest  [lindex $sinks 0 0]
  set latest    [lindex $sinks end 0]
  set skew      [expr {$latest - $earliest}]
  set verdict   [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "met" : "missed"}]
  if {$verdict eq "missed"} {
    set failed 1
  }

  set summary [format "%-8s %-4s sinks %6d  insertion %6.1f (limit %.0f)  earliest %6.1f  skew %6.1f (limit %.0f)  %s" \
    $clock $corner [llength $sinks] $latest $insertion_limit $earliest $skew $skew_limit $verdict]
  puts $summary
  puts $report ""
  puts $report $summary
  puts $report "  latest sinks"
  foreach sink [lrange [lreverse $sinks] 0 9] {
    puts $report [format "    %7.1f  %s" {*}$sink]
  }
  puts $report "  earliest sinks"
  foreach sink [lrange $sinks 0 9] {
    puts $report [format "    %7.1f  %s" {*}$sink]
  }
  puts $report "  SRAM clock pins"
  foreach sink $sinks {
    if {[string match */?clk [lindex $sink 1]]} {
      puts $report [format "    %7.1f  %s" {*}$sink]
    }
  }
}
close $report

if {$failed} {
  puts "Clock report: a limit was missed at the $corner corner"
  exit 1
}
