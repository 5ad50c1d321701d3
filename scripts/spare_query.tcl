# ----------------------------------------------------------------------------
# spare_query.tcl
# Nearest free spare cells of given functions
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/spare_query.tcl
# SPARE_INPUT names the database, SPARE_INSTANCE the cell to search from,
# SPARE_FUNCTIONS the functions (for example "INV NAND2"), and SPARE_COUNT
# how many to list of each function, default 5. Sourced into a session that
# has a design loaded, the script only defines spare_nearest.

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while its output is open and every input is on its own
# cluster's tie net.
proc spare_is_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp "^spare_${cluster}_(lo|hi)\$" [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Free spares nearest the origin cell, up to count of each function in
# turn, nearest first, as {instance distance_um} pairs. The function is
# the master name up to its drive strength (NAND2x1 is NAND2).
proc spare_nearest_with_distance {block origin functions count} {
  set dbu [$block getDefUnits]
  lassign [spare_centre $origin] origin_x origin_y
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
      continue
    }
    if {![regexp {^(.+?)x[0-9p]+f?_} [[$inst getMaster] getName] -> function]} {
      continue
    }
    if {$function ni $functions || ![spare_is_free $inst $cluster]} {
      continue
    }
    lassign [spare_centre $inst] x y
    dict lappend found $function [list $inst [expr {double(abs($x - $origin_x) + abs($y - $origin_y)) / $dbu}]]
  }
  set result {}
  foreach function $functions {
    if {[dict exists $found $function]} {
      lappend result {*}[lrange [lsort -real -index 1 [dict get $found $function]] 0 [expr {$count - 1}]]
    }
  }
  return $result
}

proc spare_nearest {block origin functions count} {
  return [lmap entry [spare_nearest_with_distance $block $origin $functions $count] {lindex $entry 0}]
}

if {[ord::get_db_block] ne "NULL"} {
  return
}

# ============================================================================
# Query
# ============================================================================

foreach variable {SPARE_INPUT SPARE_INSTANCE SPARE_FUNCTIONS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set count [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 5}]

if {![file readable $::env(SPARE_INPUT)]} {
  puts "FAIL: $::env(SPARE_INPUT) cannot be read"
  exit 1
}
read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]

# The database keeps bus brackets escaped.
set origin [$block findInst $::env(SPARE_INSTANCE)]
if {$origin eq "NULL"} {
  set origin [$block findInst [string map {[ \\[ ] \\]} $::env(SPARE_INSTANCE)]]
}
if {$origin eq "NULL"} {
  puts "FAIL: no instance $::env(SPARE_INSTANCE)"
  exit 1
}

set spares [spare_nearest_with_distance $block $origin $::env(SPARE_FUNCTIONS) $count]
puts "Free spares nearest [$origin getName] in [file tail $::env(SPARE_INPUT)]"
puts [format "  %-16s %-24s %10s" spare master distance]
set listed [dict create]
foreach entry $spares {
  lassign $entry inst distance
  set master [[$inst getMaster] getName]
  regexp {^(.+?)x[0-9p]+f?_} $master -> function
  dict set listed $function 1
  puts [format "  %-16s %-24s %7.2f um" [$inst getName] $master $distance]
}

set missing {}
foreach function $::env(SPARE_FUNCTIONS) {
  if {![dict exists $listed $function]} {
    lappend missing $function
  }
}
if {[llength $missing] > 0} {
  puts "FAIL: no free spare of [join $missing {, }]"
  exit 1
}
