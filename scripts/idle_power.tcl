# ----------------------------------------------------------------------------
# idle_power.tcl
# Standard-cell power at full load and with the line down
# ----------------------------------------------------------------------------

# Run by scripts/idle_power.sh, which sets POWER_ODB, POWER_LOAD_VCD,
# POWER_LOAD_WINDOW (start and end, ns) and POWER_IDLE_WINDOWS (name, dump,
# start and end of each line-down window). POWER_CORNER is typical (default),
# slow or fast.

set root          [file normalize [file dirname [info script]]/..]
set design        $::env(POWER_ODB)
set corner        [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typical"}]
set scope         rfa_activity_tb/bench/dut
set limit_pct     15.0
set annotated_min 95.0

set corners {
  typical {tag TT label "TT, 0.70 V, 25 C"}
  slow    {tag SS label "SS, 0.63 V, 100 C"}
  fast    {tag FF label "FF, 0.77 V, 0 C"}
}
if {![dict exists $corners $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
set tag [dict get $corners $corner tag]

# ============================================================================
# Libraries, design and constraints
# ============================================================================

# The register file has a typical view only; its power is left out below.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stamps  {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
  dict for {group stamp} $stamps {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${stamp}.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $design
read_sdc $root/constraints/rfa_func.sdc

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ============================================================================
# Clock branches
# ============================================================================

# Walks forward from the clock ports. Buffers and inverters keep the branch
# of their input, and a clock gate or mux starts a branch named after the
# net it drives. Registers and macros end the walk.
proc repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc clock_input {master pin} {
  return [regexp {^((BUF|HB|INV|CKINV).*/A|ICG.*/CLK|AO22.*/(A1|B1))$} "[$master getName]/$pin"]
}

set roles          [dict create]
set visited        [dict create]
set queue          [list]
set tree_repeaters 0
foreach port {clk_line clk_core clk_cfg tck_scan} {
  lappend queue [list [[$block findBTerm $port] getNet] $port]
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net branch
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
      continue
    }
    if {![clock_input $master [[$iterm getMTerm] getName]]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] && ![dict exists $roles $name]} {
        dict set roles $name [list register $branch]
      }
      continue
    }
    # Dummy loads that balance the tree drive nothing.
    set output "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output [$pin getNet]
      }
    }
    if {$output eq "NULL"} {
      dict set roles $name [list tree $branch]
      continue
    }
    if {[repeater $master]} {
      set next $branch
      incr tree_repeaters
    } else {
      set next [$output getName]
    }
    dict set roles $name [list tree $next]
    lappend queue [list $output $next]
  }
}

# ============================================================================
# Clocks and parasitics
# ============================================================================

# Without a tree, every pin of the clock nets gets 15 ps, the median leaf
# slew of the trial tree at the typical corner. The power engine caps a pin's
# activity at one transition per slew, and the computed slew of one net to
# thousands of clock pins would cut the dump's clock edges to a few percent.
if {$tree_repeaters > 0} {
  set_propagated_clock [all_clocks]
} else {
  foreach net [dict keys $visited] {
    set_assigned_transition 15.0 [get_pins -of_objects [get_nets $net]]
  }
}

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $root/flow/layer_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ============================================================================
# Power of one window
# ============================================================================

proc milliwatts {watts} {
  return [expr {1000.0 * $watts}]
}

proc window_power {window vcd span} {
  global scope scene roles
  lassign $span start end
  set seconds [expr {($end - $start) * 1e-9}]
  if {$seconds <= 0} {
    puts "FAIL: window $window from $start to $end ns is empty"
    exit 1
  }
  if {![file readable $vcd]} {
    puts "FAIL: activity file $vcd cannot be read"
    exit 1
  }

  read_vcd -scope $scope $vcd

  # annotation
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set pins 0
  set from_vcd 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      incr pins $count
      if {$origin eq "vcd"} {
        set from_vcd $count
      }
    }
  }
  if {$pins == 0} {
    puts "FAIL: activity annotation of window $window could not be read"
    exit 1
  }
  set annotated [expr {100.0 * $from_vcd / $pins}]

  # design groups: total, sequential, combinational, clock, macro, pad, each
  # as internal, switching, leakage and total
  set groups [sta::design_power $scene]
  if {[llength $groups] != 24} {
    puts "FAIL: unexpected power groups from the power engine"
    exit 1
  }
  set result [dict create window $window start $start end $end seconds $seconds \
    pins $pins from_vcd $from_vcd annotated $annotated \
    sequential    [milliwatts [lindex $groups 7]] \
    combinational [milliwatts [lindex $groups 11]] \
    clock         [milliwatts [lindex $groups 15]] \
    macro         [milliwatts [lindex $groups 19]]]
  dict set result cells [expr {[dict get $result sequential] + [dict get $result combinational] \
    + [dict get $result clock]}]

  # branches
  set counts [dict create]
  set powers [dict create]
  set logic  0.0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set power [milliwatts [lindex [sta::instance_power $cell $scene] 3]]
    set name  [$inst getName]
    if {[dict exists $roles $name]} {
      set key [dict get $roles $name]
      dict incr counts $key
      dict set powers $key [expr {([dict exists $powers $key] ? [dict get $powers $key] : 0.0) + $power}]
    } else {
      set logic [expr {$logic + $power}]
    }
  }
  dict set result counts $counts
  dict set result powers $powers
  dict set result logic  $logic

  # The instance sums must add up to the design's groups.
  set summed [tcl::mathop::+ $logic {*}[dict values $powers]]
  if {abs($summed - [dict get $result cells]) > 0.01 * [dict get $result cells]} {
    puts [format "FAIL: window %s instances add up to %.3f mW, the design groups to %.3f mW" \
      $window $summed [dict get $result cells]]
    exit 1
  }

  # clock gates
  set gates [dict create]
  foreach cell [get_cells *] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set name      [get_full_name $cell]
    set clock_in  [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clock_out [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    set edges_in  [expr {[lindex [get_property $clock_in activity] 0] * $seconds / 2.0}]
    set edges_out [expr {[lindex [get_property $clock_out activity] 0] * $seconds / 2.0}]
    dict set gates $name [list [expr {round($edges_in)}] [expr {round($edges_out)}]]
  }
  dict set result gates $gates
  return $result
}

# ============================================================================
# Windows
# ============================================================================

set load  [window_power load $::env(POWER_LOAD_VCD) $::env(POWER_LOAD_WINDOW)]
set idles [list]
foreach {window vcd start end} $::env(POWER_IDLE_WINDOWS) {
  lappend idles [window_power $window $vcd [list $start $end]]
}
if {[llength $idles] == 0} {
  puts "FAIL: no line-down window given"
  exit 1
}

# ============================================================================
# Report
# ============================================================================

puts "Idle power of $design"
puts "Corner [dict get $corners $corner label], functional mode, placement parasitics"
puts ""

foreach result [list $load {*}$idles] {
  puts [format "Window %s: %.1f to %.1f ns, %d pins, %.2f%% annotated from the dump" \
    [dict get $result window] [dict get $result start] [dict get $result end] \
    [dict get $result pins] [dict get $result annotated]]
  puts [format "  %-50s %9s %9s %10s %9s" branch registers reg_mw tree_cells tree_mw]
  set counts [dict get $result counts]
  set powers [dict get $result powers]
  set branches [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
  foreach branch $branches {
    set values [list]
    foreach role {register tree} {
      set key [list $role $branch]
      lappend values [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
      lappend values [expr {[dict exists $powers $key] ? [dict get $powers $key] : 0.0}]
    }
    puts [format "  %-50s %9d %9.3f %10d %9.3f" [string map {\\ ""} $branch] {*}$values]
  }
  puts [format "  %-50s %9s %9.3f" "logic off the clock network" "" [dict get $result logic]]
  puts [format "  standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW left out" \
    [dict get $result cells] [dict get $result sequential] [dict get $result combinational] \
    [dict get $result clock] [dict get $result macro]]
  puts ""
}

# gate edges
# The pulse gates of the controllers are open in functional mode and are
# listed only. Every root gate and lane capture gate must pass no edge in a
# line-down window.
set held_gates [list]
foreach name [dict keys [dict get $load gates]] {
  if {[string match u_clocking.u_gate_* $name] || [string match u_ingress.g_capture*u_lane_gate* $name]} {
    lappend held_gates $name
  }
}

puts "Clock gates: rising edges at CLK and at GCLK in each window"
set header [format "  %-50s %8s %8s" gate load_in load_out]
foreach result $idles {
  append header [format " %13s %13s" "[dict get $result window]_in" "[dict get $result window]_out"]
}
puts $header
set open_gates [list]
foreach name [lsort [dict keys [dict get $load gates]]] {
  set line [format "  %-50s %8d %8d" $name {*}[dict get $load gates $name]]
  set held [expr {[lsearch -exact $held_gates $name] >= 0}]
  foreach result $idles {
    lassign [dict get $result gates $name] idle_in idle_out
    append line [format " %13d %13d" $idle_in $idle_out]
    if {$held && $idle_out > 0} {
      lappend open_gates "$name passes $idle_out edges in window [dict get $result window]"
    }
  }
  puts "$line[expr {$held ? "" : "  (not held)"}]"
}
puts ""

if {$tree_repeaters == 0} {
  puts "Note: $design has no clock tree buffers, so the tree's own power is left out of every window."
}

# ============================================================================
# Verdict
# ============================================================================

# Pins that one dump annotates and another does not would keep the load
# activity, so every dump must cover the same pins.
set failed 0
foreach result [list $load {*}$idles] {
  if {[dict get $result from_vcd] != [dict get $load from_vcd]} {
    puts "FAIL: the dumps of windows load and [dict get $result window] annotate different pins"
    set failed 1
  }
  if {[dict get $result annotated] < $annotated_min} {
    puts [format "FAIL: window %s has %.2f%% of pins annotated, at least %.0f%% needed" \
      [dict get $result window] [dict get $result annotated] $annotated_min]
    set failed 1
  }
}
if {[dict get $load cells] <= 0} {
  puts "FAIL: no standard-cell power at full load"
  exit 1
}
if {[llength $held_gates] == 0} {
  puts "FAIL: no root or lane gate found in $design"
  set failed 1
}
foreach entry $open_gates {
  puts "FAIL: $entry, with the line down"
  set failed 1
}

puts [format "FIGURE load_power_mw %.3f" [dict get $load cells]]
foreach result $idles {
  set window [dict get $result window]
  set ratio  [expr {100.0 * [dict get $result cells] / [dict get $load cells]}]
  puts [format "FIGURE %s_power_mw %.3f" $window [dict get $result cells]]
  puts [format "FIGURE %s_power_ratio_pct %.2f" $window $ratio]
  if {$ratio > $limit_pct} {
    puts [format "FAIL: standard-cell power in window %s is %.2f%% of full load, limit %.0f%%" \
      $window $ratio $limit_pct]
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "idle_power: PASS"
