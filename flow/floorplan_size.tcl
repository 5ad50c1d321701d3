# ----------------------------------------------------------------------------
# floorplan_size.tcl
# Fixed core and die outline of the block
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# ============================================================================
# Synthesized area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Outline
# ============================================================================

# The outline was set at RTL freeze from the synthesized area at 48% and an
# aspect of 1.6, and is now held in whole rows and sites. A later netlist
# raises the utilization instead of moving the outline.
set rows        $::env(RFA_CORE_ROWS)
set sites       $::env(RFA_CORE_SITES)
set margin      $::env(FLOORPLAN_MARGIN)
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)

set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block rfa_synth_cell_area  $cell_area
odb::dbDoubleProperty_create $block rfa_synth_macro_area $macro_area
odb::dbDoubleProperty_create $block rfa_target_utilization $utilization
odb::dbDoubleProperty_create $block rfa_target_aspect $aspect

puts [format "Floorplan: cells %.1f um2, %d macros %.1f um2" $cell_area $macro_count $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%d rows), utilization %.1f%%, aspect %.3f" \
  $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
puts "Floorplan: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
