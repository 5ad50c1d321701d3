# ----------------------------------------------------------------------------
# handoff_sdc_check.tcl
# Hand-off SDC in plain OpenSTA against sign-off slack
# ----------------------------------------------------------------------------

# sta -no_init -exit scripts/handoff_sdc_check.tcl, run by the
# handoff-sdc-check target once for each mode and corner.

set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set views     $::env(HANDOFF_DIR)
set sdc       $::env(CHECK_SDC_DIR)/rfa_${mode}_[string tolower $corner].sdc
set reference $::env(CHECK_SIGNOFF)/timing/$mode/$corner/sta.tsv
set tolerance 0.5

foreach input [list $views/rfa.v $views/rfa.spef $sdc $reference] {
  if {![file readable $input]} {
    puts "FAIL: $input is missing"
    exit 1
  }
}

# ============================================================================
# Design
# ============================================================================

suppress_msg 1212
foreach library $::env(CHECK_LIBRARIES) {
  read_liberty $library
}
read_verilog $views/rfa.v
link_design rfa
read_spef $views/rfa.spef

# Sign-off also checks recovery, removal and clock gating.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Constraints
# ============================================================================

# A pattern that matches nothing is only a warning in OpenSTA, so the
# messages of the read are kept and searched.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  puts "FAIL: $sdc does not load: $message"
  exit 1
}
if {[regexp -line {^(Warning|Error).*} $messages unmatched]} {
  puts "FAIL: $sdc gives '$unmatched'"
  exit 1
}

# ============================================================================
# Slack against sign-off
# ============================================================================

# Worst slack by side, over all endpoints and at each endpoint. A wrong port
# delay can hide behind the worst slack, but not behind the slack of the
# registers and ports that it reaches.
proc keep {worst_name side pin slack} {
  upvar 1 $worst_name worst
  foreach key [list all "at $pin"] {
    if {![dict exists $worst $side $key] || $slack < [dict get $worst $side $key]} {
      dict set worst $side $key $slack
    }
  }
}

set signoff [dict create]
set stream [open $reference]
foreach line [split [read $stream] \n] {
  lassign [split $line \t] kind side role port slack pin start
  if {$kind eq "slack"} {
    keep signoff $side $pin [expr {$slack * 1000.0}]
  }
}
close $stream

set handoff [dict create]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    keep handoff $side [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
}

set row [format "%-8s %-3s" $mode $corner]
set failed 0
foreach side {max min} {
  set keys [lsort -unique [concat [dict keys [dict get $signoff $side]] [dict keys [dict get $handoff $side]]]]
  set worst_key ""
  set worst_difference 0.0
  set one_sided 0
  set differing {}
  foreach key $keys {
    if {![dict exists $signoff $side $key] || ![dict exists $handoff $side $key]} {
      if {[incr one_sided] <= 5} {
        puts "FAIL: $side slack '$key' is only in one of sign-off and this session"
      }
      set failed 1
      continue
    }
    set difference [expr {[dict get $handoff $side $key] - [dict get $signoff $side $key]}]
    if {abs($difference) > $tolerance} {
      lappend differing [list $key $difference [expr {abs($difference)}]]
    }
    if {abs($difference) > abs($worst_difference) || $worst_key eq ""} {
      set worst_key $key
      set worst_difference $difference
    }
  }
  if {[llength $differing]} {
    set failed 1
    foreach entry [lrange [lsort -real -decreasing -index 2 $differing] 0 9] {
      puts [format "FAIL: %s slack %s differs by %.1f ps" $side {*}[lrange $entry 0 1]]
    }
  }
  puts [format "%s: worst %.1f ps against sign-off %.1f ps, largest difference %.1f ps '%s', %d of %d over %.1f ps, %d in one only" \
          $side [dict get $handoff $side all] [dict get $signoff $side all] $worst_difference $worst_key \
          [llength $differing] [llength $keys] $tolerance $one_sided]
  append row [format "  %9.1f %9.1f %6.1f" [dict get $handoff $side all] [dict get $signoff $side all] $worst_difference]
}

puts "HANDOFF SDC $row"
if {$failed} {
  puts "FAIL: $sdc gives a slack more than $tolerance ps from sign-off"
  exit 1
}
