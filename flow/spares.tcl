# ----------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters in the free sites
# ----------------------------------------------------------------------------

# Sourced by the functional ECO after its new cells are placed, with fill
# removed. It reads $block and appends every spare and tie cell to $added.

# ============================================================================
# Plan
# ============================================================================

# One cluster, in the order the cells are numbered
set spare_mix {
  INVx1_ASAP7_75t_R     2
  NAND2x1_ASAP7_75t_R   1
  NOR2x1_ASAP7_75t_R    1
  AND2x2_ASAP7_75t_R    1
  OR2x2_ASAP7_75t_R     1
  AND3x1_ASAP7_75t_R    1
  OR3x1_ASAP7_75t_R     1
  AO21x1_ASAP7_75t_R    1
  AOI21x1_ASAP7_75t_R   1
  OA21x2_ASAP7_75t_R    1
  OAI21x1_ASAP7_75t_R   1
  OA211x2_ASAP7_75t_R   1
  OAI22x1_ASAP7_75t_R   1
  XNOR2x2_ASAP7_75t_R   1
  DFFHQNx1_ASAP7_75t_L  1
}
lassign $::env(TIELO_CELL_AND_PORT) spare_tie_master spare_tie_pin

# Staggered grid from edge to edge of the core: even rows hold
# spare_columns clusters, odd rows one fewer between them. The widest cell
# of a cluster goes to the free place nearest its grid point, within
# spare_shift, and the others within spare_reach of that cell.
set spare_rows     9
set spare_columns  6
set spare_shift    10.0
set spare_reach    4.0
set spare_limit    20.0

# Registers where fixes are likeliest: the boundary tracker and the
# register port. The grid's other half is added over them.
set spare_dense_groups {
  {^u_ingress\.(at_origin|column_zero|completed_last|dropping|frame_column|frame_row|gap_pending|last_row|locked|open_first|open_gap|penultimate_row|row_ptr|sof_run)}
  {^u_regs\.}
}

# One free site on each side of a spare, although the flow pads by none,
# so that a later metal-only change reaches the spare's pins without
# crowding its neighbours' pin access.
set spare_pad_sites 1

# ============================================================================
# Geometry
# ============================================================================

set spare_dbu   [$block getDefUnits]
set spare_core  [$block getCoreArea]
set spare_site  [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_pad   [expr {$spare_pad_sites * $spare_site}]

proc spare_row_index {y} {
  return [expr {($y - [$::spare_core yMin]) / $::spare_row_h}]
}

# Row segments by row index; rows are cut around the macros and halos.
set spare_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_segments [spare_row_index [$box yMin]] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Macro keep-outs, the macro grown by its halo
set spare_keepouts {}
set spare_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $spare_dbu)}]
set spare_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $spare_dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo_x}] [expr {[$box yMin] - $spare_halo_y}] \
                                 [expr {[$box xMax] + $spare_halo_x}] [expr {[$box yMax] + $spare_halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Occupied spans by row index, and the standard-cell area before the spares
set spare_used [dict create]
foreach keepout $spare_keepouts {
  lassign $keepout x0 y0 x1 y1
  for {set index [spare_row_index [expr {max($y0, [$spare_core yMin])}]]} \
      {$index * $spare_row_h + [$spare_core yMin] < $y1} {incr index} {
    dict lappend spare_used $index [list $x0 $x1]
  }
}
set spare_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set index [spare_row_index [$box yMin]]} \
      {$index * $spare_row_h + [$spare_core yMin] < [$box yMax]} {incr index} {
    dict lappend spare_used $index [list [$box xMin] [$box xMax]]
  }
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set spare_cell_area [expr {$spare_cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
dict for {index spans} $spare_used {
  dict set spare_used $index [lsort -integer -index 0 $spans]
}

# ============================================================================
# Cluster centres
# ============================================================================

set spare_pitch_x [expr {double([$spare_core dx]) / ($spare_columns - 1)}]
set spare_pitch_y [expr {double([$spare_core dy]) / ($spare_rows - 1)}]

# Centres of one half of the grid: rows of parity 0 start at the west
# edge, rows of parity 1 half a pitch in.
proc spare_grid {parity} {
  set points {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set y [expr {[$::spare_core yMin] + $row * $::spare_pitch_y}]
    set offset [expr {(($row + $parity) % 2) * $::spare_pitch_x / 2}]
    for {set x [expr {[$::spare_core xMin] + $offset}]} {$x <= [$::spare_core xMax] + 1} \
        {set x [expr {$x + $::spare_pitch_x}]} {
      lappend points [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
  return $points
}

set spare_targets [spare_grid 0]

set spare_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    lappend spare_registers $inst
  }
}

foreach pattern $spare_dense_groups {
  set x0 {}
  foreach inst $spare_registers {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 eq ""} {
    error "Spares: no register matches $pattern"
  }
  foreach point [spare_grid 1] {
    lassign $point x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && $point ni $spare_targets} {
      lappend spare_targets $point
    }
  }
}

# A centre inside a keep-out goes to its nearer east or west side.
set spare_centres {}
foreach point $spare_targets {
  lassign $point x y
  foreach keepout $spare_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  lappend spare_centres [list $x $y]
}

# ============================================================================
# Placement
# ============================================================================

# Left edge of the free place for a cell of the given width nearest a
# point, in rows within reach of it, as {distance x index orient}.
proc spare_find {width cx cy reach_um} {
  set reach [expr {round($reach_um * $::spare_dbu)}]
  set low   [expr {$cx - $reach - $width}]
  set high  [expr {$cx + $reach + $width}]
  set best  {}
  set first [expr {max(0, [spare_row_index [expr {$cy - $reach}]])}]
  set last  [spare_row_index [expr {$cy + $reach}]]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $::spare_segments $index]} {
      continue
    }
    set dy [expr {abs([$::spare_core yMin] + $index * $::spare_row_h + $::spare_row_h / 2 - $cy)}]
    set spans [expr {[dict exists $::spare_used $index] ? [dict get $::spare_used $index] : {}}]

    # Gaps between the occupied spans that reach into the window
    set span [lsearch -integer -sorted -bisect -index 0 $spans $low]
    set left [expr {$span < 0 ? "" : [lindex $spans $span 1]}]
    while {1} {
      incr span
      set right [lindex $spans $span 0]
      foreach segment [dict get $::spare_segments $index] {
        lassign $segment row_x0 row_x1 orient
        set gap_x0 [expr {$left eq "" ? $row_x0 : max($row_x0, $left + $::spare_pad)}]
        set gap_x1 [expr {$right eq "" ? $row_x1 : min($row_x1, $right - $::spare_pad)}]
        if {$gap_x1 - $gap_x0 < $width} {
          continue
        }
        set x [expr {min(max($cx - $width / 2, $gap_x0), $gap_x1 - $width)}]
        set x [expr {$row_x0 + ($x - $row_x0) / $::spare_site * $::spare_site}]
        if {$x < $gap_x0} {
          incr x $::spare_site
        }
        if {$x + $width > $gap_x1} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $index $orient]
        }
      }
      if {$right eq "" || $right > $high} {
        break
      }
      set left [expr {$left eq "" ? [lindex $spans $span 1] : max($left, [lindex $spans $span 1])}]
    }
  }
  return $best
}

set spare_masters {}
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "Spares: no master $name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend spare_masters $master
  }
}
set spare_tie [$db findMaster $spare_tie_master]
if {$spare_tie eq "NULL"} {
  error "Spares: no master $spare_tie_master"
}

# Each cluster is placed whole before it is built, widest cell first.
set spare_order {}
set position 0
foreach master [concat $spare_masters [list $spare_tie]] {
  lappend spare_order [list $position [$master getWidth] $master]
  incr position
}
set spare_order [lsort -integer -decreasing -index 1 $spare_order]

# Places one cluster whole, widest cell first, then builds it. Returns the
# cluster's four extremes of x + y, x - y, -x + y and -x - y over its cell
# centres, from which its farthest cell from any point follows.
proc spare_cluster {cx cy} {
  global block spare_core spare_row_h spare_used spare_tie spare_tie_pin
  set cluster $::spare_clusters
  set places [dict create]
  set anchor {}
  foreach entry $::spare_order {
    lassign $entry position width master
    if {$anchor eq ""} {
      set found [spare_find $width $cx $cy $::spare_shift]
    } else {
      set found [spare_find $width {*}$anchor $::spare_reach]
    }
    if {$found eq ""} {
      error [format "Spares: cluster %d at (%.2f, %.2f) um has no room for %s" $cluster \
        [expr {double($cx) / $::spare_dbu}] [expr {double($cy) / $::spare_dbu}] [$master getName]]
    }
    lassign $found distance x index orient
    if {$anchor eq ""} {
      set anchor [list [expr {$x + $width / 2}] [expr {[$spare_core yMin] + $index * $spare_row_h + $spare_row_h / 2}]]
    }
    dict set places $position [list $x $index $orient]
    set spans [expr {[dict exists $spare_used $index] ? [dict get $spare_used $index] : {}}]
    dict set spare_used $index [lsort -integer -index 0 [concat $spans [list [list $x [expr {$x + $width}]]]]]
  }

  set low [odb::dbNet_create $block spare_${cluster}_lo]
  set extremes {}
  foreach entry [lsort -integer -index 0 $::spare_order] {
    lassign $entry position width master
    lassign [dict get $places $position] x index orient
    if {$master eq $spare_tie} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_tie]
      [$inst findITerm $spare_tie_pin] connect $low
    } else {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$position]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      incr ::spare_cells
    }
    $inst setOrient $orient
    $inst setLocation $x [expr {[$spare_core yMin] + $index * $spare_row_h}]
    $inst setPlacementStatus FIRM
    lappend ::spare_insts $inst
    set ::spare_area [expr {$::spare_area + double($width) * [$master getHeight]}]

    set box [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sums [list [expr {$px + $py}] [expr {$px - $py}] [expr {-$px + $py}] [expr {-$px - $py}]]
    if {$extremes eq ""} {
      set extremes $sums
    } else {
      set extremes [lmap old $extremes new $sums {expr {max($old, $new)}}]
    }
  }
  incr ::spare_clusters
  return $extremes
}

# Distance from a point to the farthest cell of a cluster
proc spare_far {extremes px py} {
  lassign $extremes a b c d
  return [expr {max($a - $px - $py, $b - $px + $py, $c + $px - $py, $d + $px + $py)}]
}

set spare_clusters 0
set spare_cells    0
set spare_area     0.0
set spare_insts    {}
set spare_points   {}
foreach centre $spare_centres {
  lappend spare_points [spare_cluster {*}$centre]
}

# ============================================================================
# Reach of every register
# ============================================================================

set spare_nearest {}
foreach inst $spare_registers {
  set box [$inst getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach extremes $spare_points {
    set far [spare_far $extremes $px $py]
    if {$nearest eq "" || $far < $nearest} {
      set nearest $far
    }
  }
  lappend spare_nearest [list $nearest $px $py [$inst getName]]
}

# Where free sites are scarce, as in the capture band along the south
# edge, a cluster can sit well off its grid point. Another cluster then
# goes to the register farthest from every cluster until none is beyond
# the limit.
set spare_limit_dbu [expr {$spare_limit * $spare_dbu}]
set spare_added 0
while {1} {
  lassign [lindex [lsort -real -decreasing -index 0 $spare_nearest] 0] nearest px py name
  if {$nearest <= $spare_limit_dbu} {
    break
  }
  set extremes [spare_cluster $px $py]
  lappend spare_points $extremes
  incr spare_added
  set spare_nearest [lmap entry $spare_nearest {
    lassign $entry nearest x y register
    list [expr {min($nearest, [spare_far $extremes $x $y])}] $x $y $register
  }]
  if {[spare_far $extremes $px $py] > $spare_limit_dbu} {
    error "Spares: register $name stays beyond [format %.1f $spare_limit] um of every cluster"
  }
}
lassign [lindex [lsort -real -decreasing -index 0 $spare_nearest] 0] spare_worst - - spare_worst_name
set spare_worst [expr {$spare_worst / $spare_dbu}]

# Supplies are joined before dont_touch is set, since a dont_touch
# instance refuses new connections.
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
  lappend added $inst
}

# ============================================================================
# Summary
# ============================================================================

set spare_um2 [expr {double($spare_dbu) * $spare_dbu}]
puts [format "Spares: %d clusters (%d off the grid), %d cells, %d tie cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, worst register %.2f um from a cluster (%s)" \
  $spare_clusters $spare_added $spare_cells $spare_clusters [expr {$spare_area / $spare_um2}] \
  [expr {100.0 * $spare_area / $spare_cell_area}] [expr {$spare_cell_area / $spare_um2}] $spare_worst $spare_worst_name]
