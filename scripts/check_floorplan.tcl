# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_ODB and CHECK_CONFIG select another database or flow configuration.

set root   [file normalize [file dirname [info script]]/..]
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/flow/results/asap7/rfa/base/3_place.odb"}]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/config.mk"}]

# ============================================================================
# Targets
# ============================================================================

set target_utilization  48.0
set utilization_margin  0.5
set target_aspect       1.6
set aspect_margin       0.01
set macro_master        fakeregfile_128x64
set macro_count         8
set macro_orientation   R180
set row_fraction        0.36
set row_margin          0.03
set keep_out            1.0
set top_signal_layer    M7
set supply_layers       {M1 M2 M8 M9}
set strap_layers        {M8 M9}
set m4_track_offset     0.012
set m4_track_pitch      0.048
set stitched_chains     31
set chain_limit         450

# Flops that stay out of the scan chains
set plain_flop_patterns {
  *.u_controller_line.* *.u_controller_core.* *.u_reset_sync_line.*
  *.u_reset_sync_core.* *.u_reset_sync_cfg.* *.at_speed_line* *.at_speed_core*
  *.ctl_scan_out* spare_*
}

set failures [list]
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

# ============================================================================
# Flow settings
# ============================================================================

if {![file readable $config]} {
  puts "FAIL: flow configuration $config cannot be read"
  exit 1
}
set settings [dict create]
set handle [open $config]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} $value " "]
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}

if {[setting MAX_ROUTING_LAYER] ne $top_signal_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], signals must stay on M1 to $top_signal_layer"
} else {
  pass "signal routing ends at $top_signal_layer"
}
if {[setting FLOORPLAN_UTILIZATION] != $target_utilization} {
  fail "FLOORPLAN_UTILIZATION is [setting FLOORPLAN_UTILIZATION], target $target_utilization"
}
if {[setting FLOORPLAN_ASPECT] != $target_aspect} {
  fail "FLOORPLAN_ASPECT is [setting FLOORPLAN_ASPECT], target $target_aspect"
}

# ============================================================================
# Design
# ============================================================================

if {![file readable $design]} {
  puts "FAIL: database $design cannot be read"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ============================================================================
# Outline
# ============================================================================

set cell_property  [odb::dbDoubleProperty_find $block rfa_synth_cell_area]
set macro_property [odb::dbDoubleProperty_find $block rfa_synth_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fail "synthesized area was not recorded by the floorplan step"
} else {
  set utilization [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / ($core_width * $core_height)}]
  if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "floorplan utilization %.2f%%, target %.1f%%" $utilization $target_utilization]
  } else {
    pass [format "floorplan utilization %.2f%% of a %.3f x %.3f um core" $utilization $core_width $core_height]
  }
}

set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_margin} {
  fail [format "core aspect %.3f (width over height), target %.2f east-west" $aspect $target_aspect]
} else {
  pass [format "core aspect %.3f, long side east-west" $aspect]
}

# ============================================================================
# Pins
# ============================================================================

set die_left   [$die xMin]
set die_right  [$die xMax]
set die_bottom [$die yMin]
set die_top    [$die yMax]
set lanes      8
set lane_pitch [expr {[$core dx] / $lanes}]

set missing_pins [dict create]
proc pin_box {name} {
  global missing_pins
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    if {![dict exists $missing_pins $name]} {
      fail "port $name not found"
    }
    dict set missing_pins $name 1
    return ""
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    if {![dict exists $missing_pins $name]} {
      fail "port $name is not placed"
    }
    dict set missing_pins $name 1
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}

proc pin_side {box} {
  global die_left die_right die_bottom die_top
  if {[$box yMin] == $die_bottom} { return south }
  if {[$box yMax] == $die_top}    { return north }
  if {[$box xMin] == $die_left}   { return west }
  if {[$box xMax] == $die_right}  { return east }
  return inside
}

set side_misses 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [pin_box $name]
  if {$box eq ""} {
    incr side_misses
    continue
  }
  switch -glob $name {
    ing_*   { set expected south }
    egr_*   { set expected north }
    default { set expected west }
  }
  set side [pin_side $box]
  if {$side ne $expected} {
    fail "port $name is on the $side side, expected $expected"
    incr side_misses
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_shape [$bpin getBoxes] {
      set layer [[$pin_shape getTechLayer] getRoutingLevel]
      if {$layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        fail "port $name has a pin above $top_signal_layer"
      }
    }
  }
}
if {$side_misses == 0} {
  pass "ingress pins south, egress pins north, all others west"
}

# Lane order along the south edge
set previous_right ""
set order_misses 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "ing_valid\[$lane\]"]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "ing_data\[$bit\]"
  }
  set left ""
  set right ""
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} {
      continue
    }
    if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
    if {$right eq "" || [$box xMax] > $right} { set right [$box xMax] }
  }
  set lane_span($lane) [list $left $right]
  if {$previous_right ne "" && $left ne "" && $left <= $previous_right} {
    fail "ingress lane $lane is not east of lane [expr {$lane - 1}]"
    incr order_misses
  }
  set previous_right $right
}
set sof_box [pin_box ing_sof]
if {$sof_box ne "" && ([$sof_box xMin] < [lindex $lane_span(0) 0] - $lane_pitch || [$sof_box xMax] > [lindex $lane_span(0) 1] + $lane_pitch)} {
  fail "ing_sof is not beside lane 0"
  incr order_misses
}

# Egress bits west to east
set previous ""
for {set bit 0} {$bit < 512} {incr bit} {
  set box [pin_box "egr_data\[$bit\]"]
  if {$box eq ""} {
    continue
  }
  if {$previous ne "" && [$box xMin] <= $previous} {
    fail "egr_data\[$bit\] is not east of egr_data\[[expr {$bit - 1}]\]"
    incr order_misses
    break
  }
  set previous [$box xMin]
}
if {$order_misses == 0 && [dict size $missing_pins] == 0} {
  pass "ingress lanes in lane order from the west, egr_data bit 0 at the west end"
}

# Clocks at mid-height
set clock_misses 0
foreach name {clk_line clk_core clk_cfg tck_scan} {
  set box [pin_box $name]
  if {$box eq ""} {
    continue
  }
  set height_fraction [expr {double(([$box yMin] + [$box yMax]) / 2 - $die_bottom) / ($die_top - $die_bottom)}]
  if {abs($height_fraction - 0.5) > 0.05} {
    fail [format "clock port %s at %.0f%% of the west edge, expected mid-height" $name [expr {100 * $height_fraction}]]
    incr clock_misses
  }
}
if {$clock_misses == 0 && [dict size $missing_pins] == 0} {
  pass "clock ports at mid-height of the west edge"
}

# ============================================================================
# Macros
# ============================================================================

set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  fail "found [llength $macros] $macro_master, expected $macro_count"
}

set grid [$tech getManufacturingGrid]
set row_bottom ""
set macro_misses 0
set lanes_checked 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    incr macro_misses
    continue
  }
  if {[$inst getOrient] ne $macro_orientation} {
    fail "macro $name is [$inst getOrient], expected $macro_orientation (pins east, read data toward the core band)"
    incr macro_misses
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
    incr macro_misses
  }
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
  } elseif {[$box yMin] != $row_bottom} {
    fail "macro $name is out of the macro row"
    incr macro_misses
  }
  set center_fraction [expr {double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy]}]
  if {abs($center_fraction - $row_fraction) > $row_margin} {
    fail [format "macro %s row centre at %.1f%% of the core height, target %.0f%%" $name [expr {100 * $center_fraction}] [expr {100 * $row_fraction}]]
    incr macro_misses
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set offset [expr {([um $pin_center] - $m4_track_offset) / $m4_track_pitch}]
    if {abs($offset - round($offset)) > 0.01} {
      fail "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      incr macro_misses
      break
    }
  }
  if {[regexp {\[(\d+)\\?\]} $name -> column] && [lindex $lane_span($column) 0] ne ""} {
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign $lane_span($column) left right
    set lane_center [expr {($left + $right) / 2}]
    if {abs($center_x - $lane_center) > $lane_pitch / 2} {
      fail "macro $name (column $column) is not above lane $column's ingress pins"
      incr macro_misses
    }
    incr lanes_checked
  }
}
if {$lanes_checked != [llength $macros]} {
  fail "macro positions over the lanes could not be checked for every macro"
  incr macro_misses
}
if {$macro_misses == 0} {
  pass "[llength $macros] macros in one row, $macro_orientation, on grid and on the M4 tracks, each above its lane"
}

# Keep-outs: no row and no standard cell within the halo
set halo [ord::microns_to_dbu $keep_out]
set keep_out_misses 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      incr keep_out_misses
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo && [$cell_box xMax] > [$box xMin] - $halo &&
        [$cell_box yMin] < [$box yMax] + $halo && [$cell_box yMax] > [$box yMin] - $halo} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      incr keep_out_misses
    }
  }
}
if {$keep_out_misses == 0} {
  pass [format "no row or cell within %.2f um of a macro" $keep_out]
}

# ============================================================================
# Power grid
# ============================================================================

set grid_misses 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is missing"
    incr grid_misses
    continue
  }
  array unset strap_count
  set via_in_macro [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        foreach inst $macros {
          set box [$inst getBBox]
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
              [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            dict set via_in_macro [$inst getName] 1
          }
        }
        continue
      }
      # pdngen pads each stacked via on the layers in between (DRCFILL)
      if {[$shape getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[lsearch -exact $supply_layers $layer] < 0} {
        fail "supply net $net_name has a [string tolower [$shape getWireShapeType]] on $layer"
        incr grid_misses
        break
      }
      incr strap_count($layer)
    }
  }
  foreach layer $strap_layers {
    if {![info exists strap_count($layer)]} {
      fail "supply net $net_name has no straps on $layer"
      incr grid_misses
    }
  }
  foreach inst $macros {
    if {![dict exists $via_in_macro [$inst getName]]} {
      fail "supply net $net_name does not reach the pins of [$inst getName]"
      incr grid_misses
    }
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      fail "[$inst getName]/$net_name is not on $net_name"
      incr grid_misses
    }
  }
}
if {$grid_misses == 0} {
  pass "supplies on M1 and M2 rails with straps and ring on M8 and M9 only, joined to every macro"
}

# ============================================================================
# Scan
# ============================================================================

set scan_en_net [[$block findBTerm scan_en] getNet]

# Follows buffers up from a net; true when the scan_en port drives it.
proc driven_by_scan_en {net} {
  global scan_en_net scan_en_cache
  set key [$net getName]
  if {[info exists scan_en_cache($key)]} {
    return $scan_en_cache($key)
  }
  set result 0
  if {$net eq $scan_en_net} {
    set result 1
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set result [driven_by_scan_en [[[$iterm getInst] findITerm A] getNet]]
      }
    }
  }
  set scan_en_cache($key) $result
  return $result
}

set scan_flops 0
set scan_misses 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set se [[$inst findITerm SE] getNet]
    set si [[$inst findITerm SI] getNet]
    if {$se eq "NULL" || ![driven_by_scan_en $se]} {
      fail "scan flop $name has SE off scan_en"
      incr scan_misses
    }
    if {$si eq "NULL"} {
      fail "scan flop $name has SI unconnected"
      incr scan_misses
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    set allowed 0
    foreach pattern $plain_flop_patterns {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      fail "flop $name ($master) is not a scan flop"
      incr scan_misses
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops in the design"
} elseif {$scan_misses == 0} {
  pass "$scan_flops scan flops with SE on scan_en, no other flop outside the controllers and reset synchronizers"
}

# ============================================================================
# Chains
# ============================================================================

source $root/flow/clock_root.tcl

# Next scan flop or port on a chain net, through buffers and inverters. A
# flop's output also feeds its function, so a branch that reaches no scan
# input or port is not the chain.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set step [chain_next [$output getNet]]
        if {[lindex $step 0] ne "none"} {
          return $step
        }
      }
    }
  }
  return [list none ""]
}

set chain_misses 0
set chained_flops 0
for {set chain 0} {$chain < $stitched_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives no chain"
    incr chain_misses
    continue
  }
  set domains [dict create]
  set length  0
  set last    ""
  set step    [chain_next [$port getNet]]
  while {[lindex $step 0] eq "flop" && $length <= $chain_limit + 1} {
    set inst [lindex $step 1]
    incr length
    set last [$inst getName]
    dict set domains [lindex [lindex [clock_root [[$inst findITerm CLK] getNet]] 0] 1] 1
    set step [chain_next [[$inst findITerm QN] getNet]]
  }
  incr chained_flops $length
  if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$chain\]"} {
    fail "chain $chain does not end on scan_out\[$chain\] after $length flops"
    incr chain_misses
  }
  if {$length > $chain_limit} {
    fail "chain $chain holds more than $chain_limit flops"
    incr chain_misses
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain spans the clock domains of [dict keys $domains]"
    incr chain_misses
  }
  if {[string match *stage1* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
    incr chain_misses
  }
}
if {$chained_flops != $scan_flops} {
  fail "chains hold $chained_flops of $scan_flops scan flops"
  incr chain_misses
}
if {$chain_misses == 0} {
  pass "$stitched_chains chains from scan_in to scan_out, each within one clock domain and at most $chain_limit flops"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures in $design"
  exit 1
}
puts "check_floorplan: PASS $design"
