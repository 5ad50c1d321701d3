# ----------------------------------------------------------------------------
# spare_map_missing_cluster.tcl
# Spare clusters near the core centre and one spare cell removed
# ----------------------------------------------------------------------------

# SPARE_SOURCE is a database with spares, SPARE_INPUT the copy written here.
read_db $::env(SPARE_SOURCE)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set radius [expr {25 * [$block getDefUnits]}]

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < $radius} {
      lappend clusters $cluster
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && $cluster in $clusters} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach cluster $clusters {
  odb::dbNet_destroy [$block findNet spare_${cluster}_lo]
}
puts "clusters removed: $clusters"

# One cell less leaves cluster 0 incomplete.
set inst [$block findInst spare_0_0]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst

write_db $::env(SPARE_INPUT)
