# ----------------------------------------------------------------------------
# spare_map.tcl
# Spare-cell map and reach of a database
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/spare_map.tcl
# SPARE_INPUT names the database, default ECO 2's final database,
# SPARE_MAP the CSV file written, default build/eco2/spare_map.csv, and
# SPARE_DOC, when set, a reStructuredText table of the same map.

set root      [file normalize [file dirname [info script]]/..]
set design    [expr {[info exists ::env(SPARE_INPUT)] ? $::env(SPARE_INPUT) : "$root/build/flow/results/asap7/rfa/eco2/6_final.odb"}]
set map_file  [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "$root/build/eco2/spare_map.csv"}]
set limit_um  20.0

set failures [list]
proc fail {message} {
  global failures
  lappend failures $message
}

# ============================================================================
# Design
# ============================================================================

if {![file readable $design]} {
  puts "FAIL: $design cannot be read"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set um2   [expr {double($dbu) * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Clusters
# ============================================================================

set clusters   [dict create]
set registers  {}
set cell_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^spare_(\d+)_(\d+|tie)$} $name -> cluster position]} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    lappend registers $inst
  }
}

if {[dict size $clusters] == 0} {
  puts "FAIL: no spare cells in $design"
  exit 1
}

# spare_is_free, from the query script, which only defines its procedures
# when a design is loaded
source [file join [file dirname [info script]] spare_query.tcl]

# The mix of a cluster is the sorted list of its masters, tie cells apart.
set mixes [dict create]
set rows  {}
set free_total 0
set cell_total 0
set tie_total  0
foreach cluster [lsort -integer [dict keys $clusters]] {
  set cells {}
  set mix   {}
  set ties  0
  set free  0
  set x0 {}
  foreach pair [lsort -dictionary -index 0 [lmap inst [dict get $clusters $cluster] {list [$inst getName] $inst}]] {
    set inst   [lindex $pair 1]
    set master [[$inst getMaster] getName]
    lappend cells "[$inst getName] $master"
    if {[string match *_tie [$inst getName]]} {
      incr ties
    } else {
      lappend mix $master
      incr free [spare_is_free $inst $cluster]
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
  set mix [lsort $mix]
  dict lappend mixes $mix $cluster
  if {$ties == 0} {
    fail "cluster $cluster has no tie cell"
  }
  incr free_total $free
  incr cell_total [llength $mix]
  incr tie_total  $ties
  lappend rows [list $cluster [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $free $cells $mix]
}

# The mix that most clusters share is the plan, and a cluster without it
# is incomplete.
set plan {}
dict for {mix members} $mixes {
  if {$plan eq "" || [llength $members] > [llength [dict get $mixes $plan]]} {
    set plan $mix
  }
}
dict for {mix members} $mixes {
  if {$mix ne $plan} {
    fail "clusters $members do not hold the mix of the other [llength [dict get $mixes $plan]]"
  }
}

# ============================================================================
# Reach of every register
# ============================================================================

# Distance from a register to the farthest cell of a complete cluster, from
# the cluster's extremes of x + y, x - y, -x + y and -x - y
set extremes_list {}
foreach row $rows {
  if {[lindex $row 5] ne $plan} {
    continue
  }
  set extremes {}
  foreach inst [dict get $clusters [lindex $row 0]] {
    lassign [centre $inst] px py
    set sums [list [expr {$px + $py}] [expr {$px - $py}] [expr {-$px + $py}] [expr {-$px - $py}]]
    if {$extremes eq ""} {
      set extremes $sums
    } else {
      set extremes [lmap old $extremes new $sums {expr {max($old, $new)}}]
    }
  }
  lappend extremes_list $extremes
}

set worst 0
set worst_name ""
foreach inst $registers {
  lassign [centre $inst] px py
  set nearest {}
  foreach extremes $extremes_list {
    lassign $extremes a b c d
    set far [expr {max($a - $px - $py, $b - $px + $py, $c + $px - $py, $d + $px + $py)}]
    if {$nearest eq "" || $far < $nearest} {
      set nearest $far
    }
  }
  if {$nearest eq ""} {
    fail "no complete cluster"
    break
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set worst_um [expr {double($worst) / $dbu}]
if {$worst_um > $limit_um} {
  fail [format "register %s is %.2f um from the farthest cell of its nearest complete cluster, above %.1f um" \
    $worst_name $worst_um $limit_um]
}

# ============================================================================
# Map
# ============================================================================

file mkdir [file dirname $map_file]
set csv [open $map_file w]
puts $csv "# Generated by scripts/spare_map.tcl from [file tail [file dirname $design]]/[file tail $design]"
puts $csv "cluster,x_um,y_um,free,cells"
foreach row $rows {
  lassign $row cluster x y free cells
  puts $csv [format "%d,%.3f,%.3f,%d,%s" $cluster $x $y $free [join $cells ";"]]
}
close $csv

# The same map as a table for the integration notes, when SPARE_DOC names
# the file. The cells of a cluster are named by the plan's order, so the
# table gives the range of names and the positions of the mix.
if {[info exists ::env(SPARE_DOC)] && $::env(SPARE_DOC) ne ""} {
  set doc [open $::env(SPARE_DOC) w]
  puts $doc ".. Generated by scripts/spare_map.tcl from [file tail [file dirname $design]]/[file tail $design]; do not edit."
  puts $doc ""
  puts $doc ".. list-table::"
  puts $doc "   :header-rows: 1"
  puts $doc "   :widths: 10 14 14 10 52"
  puts $doc ""
  puts $doc "   * - Cluster"
  puts $doc "     - x (um)"
  puts $doc "     - y (um)"
  puts $doc "     - Free"
  puts $doc "     - Cells"
  foreach row $rows {
    lassign $row cluster x y free cells mix
    set names [lmap cell $cells {lindex $cell 0}]
    set spares [lsearch -all -inline -regexp $names {_[0-9]+$}]
    set first [lindex [lsort -dictionary $spares] 0]
    set last  [lindex [lsort -dictionary $spares] end]
    set text "``$first`` to ``$last`` and ``spare_${cluster}_tie``"
    if {$mix ne $plan} {
      set text "$text, incomplete"
    }
    puts $doc "   * - $cluster"
    puts $doc [format "     - %.2f" $x]
    puts $doc [format "     - %.2f" $y]
    puts $doc "     - $free"
    puts $doc "     - $text"
  }
  close $doc
}

# ============================================================================
# Report
# ============================================================================

set mix_counts [dict create]
foreach master $plan {
  dict incr mix_counts $master
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts "Spare map of $design"
puts "  [dict size $clusters] clusters, $cell_total spare cells ($free_total free), $tie_total tie cells"
puts "  mix of one cluster:"
dict for {master count} $mix_counts {
  puts [format "    %-24s %2d" $master $count]
}
puts [format "  spare area %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [expr {$spare_area / $um2}] $share [expr {$cell_area / $um2}]]
puts [format "  worst register %.2f um from a complete cluster (%s), %d registers" $worst_um $worst_name [llength $registers]]
puts "  map in $map_file"
puts [format "FIGURE spare_clusters %d" [dict size $clusters]]
puts [format "FIGURE spare_area_pct %.2f" $share]
puts [format "FIGURE spare_reach_um %.2f" $worst_um]

if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "spare_map: PASS"
