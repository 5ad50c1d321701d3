# ----------------------------------------------------------------------------
# cts_finish.tcl
# SRAM clock pins and branch balancing
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Register clock pin: a CLK input of anything but a gate
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Register and SRAM clock pins below a net, through tree buffers, and the
# nets that drive register pins directly
proc tree_walk {root} {
  set sinks   [list]
  set leaves  [list]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
        set is_leaf [expr {$is_leaf || [is_register_clock $iterm]}]
      } elseif {[is_tree_cell $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend pending [[output_iterm $inst] getNet]
      }
    }
    if {$is_leaf && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return [list $sinks $leaves]
}

# Earliest and latest late arrival of clock pins, in ps
proc arrival_range {iterms} {
  set earliest 1e9
  set latest   -1e9
  foreach iterm $iterms {
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      continue
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin gets a leaf buffer of its own beside the macro, driven
# from the net that feeds the nearest register leaf. Hung on that leaf
# itself, the pin's load and wire made it the latest sink of its domain.
set sram_master BUFx8_ASAP7_75t_SL

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [iterm_center $iterm] pin_x pin_y

  set best          "NULL"
  set best_distance 0
  foreach leaf [lindex [tree_walk [$block findNet $net_name]] 1] {
    lassign [iterm_center [$leaf getFirstOutput]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best          $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 851 "No register tree leaf found below $net_name for $inst_name/$pin"
  }

  set parent [[input_iterm [[$best getFirstOutput] getInst]] getNet]
  set name   [string map {\\ "" [ "" ] "" . _ / _} [$iterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_master] clkbuf_$name]
  set branch [odb::dbNet_create $block clknet_$name]
  $branch setSigType CLOCK
  [input_iterm $buffer] connect $parent
  [output_iterm $buffer] connect $branch
  $iterm connect $branch
  $buffer setLocation [expr {$pin_x + [ord::microns_to_dbu 1.5]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s/%s from %s, leaf %.1f um away" $inst_name $pin [$parent getName] \
    [ord::dbu_to_microns $best_distance]]
}

estimate_parasitics -placement

# ============================================================================
# Branch balancing
# ============================================================================

# The trees below the root gates, the lane gates and the branch buffers are
# built apart, so their latencies differ. Each early branch gets a chain of
# delay cells in front of its first buffer until it lies within the window
# below its domain's latest sink. SLVT delay cells follow the tree from the
# slow to the fast corner more closely than slower ones.
set ::delay_master   BUFx2_ASAP7_75t_SL
set ::delay_estimate 16.0
set ::delay_index    0
set balance_window   45.0

# Buffer input that a branch delay goes in front of: the root buffer of the
# branch's tree, or the branch buffer itself when it hangs on a clock port
proc branch_entry {net port_net} {
  set input [input_iterm [[$net getFirstOutput] getInst]]
  if {[$input getNet] eq $port_net} {
    return $input
  }
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_tree_cell [[lindex $loads 0] getInst]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Branches of a clock: nets driven by a root or lane gate or by one of the
# branch buffers that cts_prepare.tcl names clkbuf_<clock>_*
proc clock_branches {clock} {
  set block    [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set branches [list]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm CLK] getNet] eq $port_net} {
        continue
      }
    } elseif {![string match clkbuf_${clock}_* [$inst getName]]} {
      continue
    }
    set sinks [lindex [tree_walk $net] 0]
    if {[llength $sinks] == 0} {
      continue
    }
    set clocks [get_name [get_property [get_pins [[lindex $sinks 0] getName]] clocks]]
    if {[lsearch -exact $clocks $clock] >= 0} {
      lappend branches [list $net [branch_entry $net $port_net] $sinks]
    }
  }
  return $branches
}

# Puts one delay cell in front of a buffer input, at the end of its chain
proc add_delay {entry} {
  set block [ord::get_db_block]
  set net   [$entry getNet]
  set index [incr ::delay_index]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_master] clkdly_$index]
  set after [odb::dbNet_create $block clknet_delay_$index]
  $after setSigType CLOCK
  $entry disconnect
  $entry connect $after
  [input_iterm $cell] connect $net
  [output_iterm $cell] connect $after
  lassign [iterm_center $entry] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc delay_in_front {entry} {
  set driver [[$entry getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkdly_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return "NULL"
}

proc remove_delay {entry} {
  set cell [delay_in_front $entry]
  if {$cell eq "NULL"} {
    return 0
  }
  set before [[input_iterm $cell] getNet]
  set after  [$entry getNet]
  $entry disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $after
  $entry connect $before
  return 1
}

proc delay_cells {entry} {
  set cells 0
  for {set cell [delay_in_front $entry]} {$cell ne "NULL"} {set cell [delay_in_front [input_iterm $cell]]} {
    incr cells
  }
  return $cells
}

# Brings one branch into the window below the latest sink, never past it
proc balance_branch {branch latest window} {
  lassign $branch net entry sinks
  lassign [arrival_range $sinks] earliest branch_latest
  if {$entry eq ""} {
    return [list $earliest $branch_latest]
  }
  if {$earliest < $latest - $window} {
    set shift [expr {$latest - $window / 2 - ($earliest + $branch_latest) / 2}]
    for {set count [expr {round($shift / $::delay_estimate)}]} {$count > 0} {incr count -1} {
      add_delay $entry
    }
    lassign [arrival_range $sinks] earliest branch_latest
  }
  while {$branch_latest > $latest && [remove_delay $entry]} {
    lassign [arrival_range $sinks] earliest branch_latest
  }
  while {$earliest < $latest - $window} {
    add_delay $entry
    lassign [arrival_range $sinks] new_earliest new_latest
    if {$new_latest > $latest} {
      remove_delay $entry
      break
    }
    set earliest      $new_earliest
    set branch_latest $new_latest
  }
  return [list $earliest $branch_latest]
}

# Branches and targets are taken before any delay cell goes in. The first
# cell of a branch hangs on the long wire from the branch driver, whose
# estimate that edit drops, so the parasitics are estimated again before the
# counts are set. A second pass after legalization takes up the moves.
set branches [dict create]
set targets  [dict create]
foreach clock {clk_line clk_core} {
  dict set branches $clock [clock_branches $clock]
  set latest -1e9
  set ranges [list]
  foreach branch [dict get $branches $clock] {
    set range  [arrival_range [lindex $branch 2]]
    set latest [expr {max($latest, [lindex $range 1])}]
    lappend ranges $range
  }
  foreach branch [dict get $branches $clock] range $ranges {
    if {[lindex $branch 1] ne "" && [lindex $range 0] < $latest - $balance_window} {
      add_delay [lindex $branch 1]
    }
  }
  dict set targets $clock $latest
}
estimate_parasitics -placement

foreach pass {1 2} {
  foreach clock {clk_line clk_core} {
    foreach branch [dict get $branches $clock] {
      lassign $branch net entry sinks
      lassign [balance_branch $branch [dict get $targets $clock] $balance_window] earliest latest
      puts [format "Balance pass %d %-44s sinks %5d  %6.1f to %6.1f ps  delay cells %d" $pass \
        [$net getName] [llength $sinks] $earliest $latest [expr {$entry eq "" ? 0 : [delay_cells $entry]}]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Controller chain clock
# ============================================================================

# In shift mode every register takes tck_scan through its domain's mux, so
# its arrival there is its functional arrival, less the arrival at the mux's
# PLL input, plus the arrival of tck_scan at the mux's scan input. The
# at-speed branch is delayed to 20 ps below the mean of those arrivals, inside
# the window that the hold checks of scan_in[31] and scan_out[31] leave.
set mux_pins [dict create \
  clk_line u_clocking.u_controller_line.u_scan_mux.u_mux \
  clk_core u_clocking.u_controller_core.u_scan_mux.u_mux \
  clk_cfg  u_clocking.u_cfg_mux.u_mux]
set shift_sum   0.0
set shift_count 0
dict for {clock mux} $mux_pins {
  set offset [expr {[get_property [get_pins $mux/B1] arrival_max_rise] - [get_property [get_pins $mux/A1] arrival_max_rise]}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [[[$pin instance] cell] name]]
    if {[$master isBlock] || [string match u_clocking.u_controller_* [get_full_name [$pin instance]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      continue
    }
    set shift_sum [expr {$shift_sum + $arrival + $offset}]
    incr shift_count
  }
}
if {$shift_count == 0} {
  utl::error FLW 855 "No register arrival found for the shift-mode mean"
}
set shift_mean [expr {$shift_sum / $shift_count}]
set at_speed_target [expr {$shift_mean - 20.0}]

set at_speed_entry [[$block findInst clkbuf_tck_scan_at_speed] findITerm A]
set at_speed_sinks [lindex [tree_walk [$block findNet tck_scan_at_speed]] 0]
lassign [arrival_range $at_speed_sinks] earliest latest
for {set count [expr {round(($at_speed_target - $latest) / $::delay_estimate)}]} {$count > 0} {incr count -1} {
  add_delay $at_speed_entry
}
detailed_placement
estimate_parasitics -placement
lassign [arrival_range $at_speed_sinks] earliest latest
while {$latest < $at_speed_target - $::delay_estimate / 2} {
  add_delay $at_speed_entry
  estimate_parasitics -placement
  lassign [arrival_range $at_speed_sinks] earliest latest
}
while {$latest > $at_speed_target + $::delay_estimate / 2 && [remove_delay $at_speed_entry]} {
  estimate_parasitics -placement
  lassign [arrival_range $at_speed_sinks] earliest latest
}
detailed_placement
estimate_parasitics -placement
lassign [arrival_range $at_speed_sinks] earliest latest
puts [format "tck_scan at-speed branch: shift-mode mean %.1f ps over %d registers, branch %.1f to %.1f ps, delay cells %d" \
  $shift_mean $shift_count $earliest $latest [delay_cells $at_speed_entry]]

# ============================================================================
# Port budgets and timing repair
# ============================================================================

# The port budgets count from the mean arrival of the built tree, which the
# SDC gives only when it is read with the tree in place. The flow has unset
# SDC_FILE by this step, so the path comes in RFA_FLOW_SDC.
set ::clock_tree_built 1
source $::env(RFA_FLOW_SDC)
estimate_parasitics -placement

proc worst_slack_at {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

foreach corner {slow fast} {
  puts [format "Before repair, %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack_at $corner max] [worst_slack_at $corner min]]
}

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "After repair, %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack_at $corner max] [worst_slack_at $corner min]]
}
