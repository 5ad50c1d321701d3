# ----------------------------------------------------------------------------
# layout_units.tcl
# Placed instance boxes by unit, for the unit picture
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/layout_units.tcl, with UNITS_ODB and
# UNITS_OUT set by the layout-units target.

read_db $::env(UNITS_ODB)
set block [ord::get_db_block]

set prefixes {
  u_ingress.      ingress
  u_lane_buffers. lane_buffers
  u_aligner.      aligner
  u_gearbox.      gearbox
  u_demapper.     demapper
  u_regs.         regs
  u_clocking.     clocking
  spare_          spares
}

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Units by name
# ============================================================================

set unit_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[physical_only [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  set unit ""
  foreach {prefix label} $prefixes {
    if {[string match $prefix* $name]} {
      set unit $label
      break
    }
  }
  if {$unit eq ""} {
    lappend unnamed $inst
  } else {
    dict set unit_of $inst $unit
  }
}

# ============================================================================
# Units by connection
# ============================================================================

# Instances on the other side of an instance's signal pins, on outputs
# (the cells it drives) or on inputs (the cells that drive it)
proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "driven" && ![$iterm isOutputSignal]} {
      continue
    }
    if {$direction eq "driving" && ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {($direction eq "driven" && [$other isInputSignal]) || ($direction eq "driving" && [$other isOutputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# Buffers that repair or the tree builder added carry no unit prefix. Each
# takes the unit that most of the cells it drives belong to, looking through
# up to six levels of other such cells, then the unit of what drives it.
proc inferred_unit {inst} {
  foreach direction {driven driving} {
    set frontier [list $inst]
    set seen [dict create $inst 1]
    for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
      set votes [dict create]
      set next {}
      foreach current $frontier {
        foreach other [neighbours $current $direction] {
          if {[dict exists $seen $other]} {
            continue
          }
          dict set seen $other 1
          if {[dict exists $::unit_of $other]} {
            dict incr votes [dict get $::unit_of $other]
          } else {
            lappend next $other
          }
        }
      }
      if {[dict size $votes]} {
        return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
      set frontier $next
    }
  }
  return other
}

set inferred [dict create]
foreach inst $unnamed {
  dict set inferred $inst [inferred_unit $inst]
}

# ============================================================================
# Output
# ============================================================================

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set stream [open $::env(UNITS_OUT) w]
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $stream "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $stream "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"

set counts [dict create]
foreach source [list $unit_of $inferred] kind {named inferred} {
  dict for {inst unit} $source {
    set box  [$inst getBBox]
    set type [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $stream "$type $unit $kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    dict incr counts "$unit $kind"
  }
}
close $stream

foreach key [lsort [dict keys $counts]] {
  puts [format "layout_units: %-14s %-8s %6d instances" {*}$key [dict get $counts $key]]
}
if {[dict size $unit_of] == 0} {
  puts "FAIL: no instance carries a unit prefix in $::env(UNITS_ODB)"
  exit 1
}
puts "layout_units: $::env(UNITS_OUT)"
