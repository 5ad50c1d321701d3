# ----------------------------------------------------------------------------
# functional_eco.tcl
# Patched cones copied into a released database
# ----------------------------------------------------------------------------

# Run through the flow's `make run` in the ECO's variant, whose results hold
# ECO_NAME_start.odb and ECO_NAME_start.sdc, the database that the ECO starts
# from and its constraints. ECO_CONES is the file of
# flow/functional_eco_cones.tcl, ECO_REROUTE lists nets of the start design
# to route again, and ECO_SPARES, when not empty, is a script that adds spare
# cells after the new cells are placed. The script writes 5_route.odb and, in
# ECO_REPORT, the names of the cells it removed and added and the nets it
# routed again. New cells and nets take ECO_NAME as their prefix, except new
# registers, which keep their names from the patched netlist, become scan
# flops on the chain of a neighbour and are added to scan_chains.txt. When
# ECO_HOLD_MARGIN is set, hold is repaired on the new cones alone, after
# ECO_SDC (if set) has added the constraints of the new paths.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_name $::env(ECO_NAME)
load_design ${eco_name}_start.odb ${eco_name}_start.sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]

proc is_boundary {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile|TAPCELL|FILLER)} [$master getName]]
}

# The database keeps the netlist's bus brackets escaped. A register whose
# reset or enable the patch changes gets another Yosys cell-type suffix
# ($_SDFF_PP0_ and the like), so it is also looked up by its name without
# the suffix.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc base_name {name} {
  return [regsub {\$.*$} [string map {\\[ [ \\] ]} $name] {}]
}

set base_names [dict create]
proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[dict size $::base_names] == 0} {
    foreach candidate [$::block getInsts] {
      dict lappend ::base_names [base_name [$candidate getName]] $candidate
    }
  }
  set matches {}
  if {[dict exists $::base_names [base_name $name]]} {
    set matches [dict get $::base_names [base_name $name]]
  }
  if {[llength $matches] != 1} {
    error "ECO: no instance $name in the start database"
  }
  return [lindex $matches 0]
}

# Places and wires of the released database, for the checks at the end
set start_places [dict create]
set start_wires  [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set start_wires [$net getName] [$wire length]
  }
}

# Fill is taken out for the new cells' legalization and put back after
# routing, as in the flow.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Nets of the cones
# ============================================================================

# A leaf is a register, macro or clock-gate output or an input port, found
# in the released database by its instance or port name. Every other net of
# a cone is new.
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net_name source
  if {[lindex $source 0] eq "port"} {
    set net [[$block findBTerm [lindex $source 1]] getNet]
    # The flow buffers every input port, so a new cell takes the net behind
    # the port's buffer.
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set port_buffer [[lindex $loads 0] getInst]
    } else {
      set port_buffer ""
    }
    if {$port_buffer ne "" && [string match "BUF*" [[$port_buffer getMaster] getName]]} {
      foreach iterm [$port_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  } else {
    set net [[[find_inst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
  }
  if {$net eq "NULL"} {
    error "ECO: leaf $source has no net"
  }
  dict set nets $net_name $net
}

foreach cell $eco_cells {
  foreach {pin net_name} [lindex $cell 2] {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block "${eco_name}_net[string trim $net_name _]"]
    }
  }
}

# ============================================================================
# Cells of the cones
# ============================================================================

if {![info exists eco_new_clocks]} {
  set eco_new_clocks {}
}
set new_registers [dict create]
foreach clock $eco_new_clocks {
  dict set new_registers [lindex $clock 0] 1
}

set added {}
foreach cell $eco_cells {
  lassign $cell cell_name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[dict exists $new_registers $cell_name]} {
    set inst_name [escaped $cell_name]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
      if {$master eq "NULL"} {
        error "ECO: no scan twin for $master_name ($cell_name)"
      }
    }
  } else {
    set inst_name "${eco_name}_cell[string trim $cell_name _]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend added $inst
}

# Each changed register leaves its old cone for the new one.
set touched_nets {}
foreach target $eco_targets {
  lassign $target register_name pin net_name
  set iterm [[find_inst $register_name] findITerm $pin]
  lappend touched_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
}

global_connect

# ============================================================================
# Dead gates
# ============================================================================

# A gate whose outputs drive nothing is removed, and its inputs are looked
# at in turn. Registers, macros, taps and clock gates stay. Nets are held
# by name, since a removed net's handle is no longer valid.
set removed   {}
set dead_nets $touched_nets
while {[llength $dead_nets] > 0} {
  set net       [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }

  set driver ""
  set loads  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }

  set inst [$driver getInst]
  if {[is_boundary [$inst getMaster]]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && [$other getName] ne [$net getName]} {
      incr live
    }
  }
  if {$live > 0} {
    continue
  }

  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend dead_nets [$input getName]
      lappend touched_nets [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the pins it connects, its released
# neighbours fixed and its new ones moving, and is then legalized with
# every released cell locked in place.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set places [dict create]
foreach inst $added {
  dict set places [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          set point [dict get $places [$neighbour getName]]
        } else {
          set point [pin_center $other]
        }
        if {[llength $point] == 2} {
          lappend points $point
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A new register takes the clock net of the nearest register that shares
# its clock in the patched netlist, so it hangs on a leaf of the released
# tree. Its start place decides, before the repair and the legalization.
# A new scan flop takes the nearest scan flop among them and joins that
# flop's chain just ahead of it, on its scan-enable net, so that the chain
# stays in one domain and its shift path runs between two sinks of one leaf.
set scan_inserts [dict create]
foreach clock $eco_new_clocks {
  lassign $clock register_name siblings
  set inst     [$block findInst [escaped $register_name]]
  set scan     [string match SDFH* [[$inst getMaster] getName]]
  lassign [$inst getLocation] x y
  set nearest  ""
  set distance 0
  foreach sibling_name $siblings {
    if {[catch {find_inst $sibling_name} sibling]} {
      continue
    }
    if {$scan && ![string match SDFH* [[$sibling getMaster] getName]]} {
      continue
    }
    lassign [$sibling getLocation] sibling_x sibling_y
    set sibling_distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$nearest eq "" || $sibling_distance < $distance} {
      set nearest  $sibling
      set distance $sibling_distance
    }
  }
  if {$nearest eq ""} {
    error "ECO: no register of the start database shares the clock of $register_name"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  puts "ECO: new register $register_name clocked from [$clock_net getName] beside [$nearest getName]"

  if {$scan} {
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${eco_name}_net_scan_[dict size $scan_inserts]"]
      [$inst findITerm QN] connect $output
    }
    set scan_input [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_input
    [$nearest findITerm SI] connect $output
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    dict lappend scan_inserts [$nearest getName] [$inst getName]
    puts "ECO: new register $register_name stitched ahead of [$nearest getName]"
  }
}

# The chain list of the start database, written again at the end with each
# new scan flop ahead of its neighbour. A chain's output inverts once per
# flop.
if {[dict size $scan_inserts] > 0} {
  set chain_path  $::env(RESULTS_DIR)/scan_chains.txt
  set chain_file  [open $chain_path]
  set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
  close $chain_file

  set comments {}
  set chains   {}
  foreach line $chain_lines {
    if {[string match "#*" $line]} {
      lappend comments $line
    } elseif {[regexp {^chain (\d+) domain (\w+) length \d+ inverted [01]$} $line -> index domain]} {
      lappend chains [list $index $domain {}]
    } elseif {[string trim $line] ne "" && [llength $chains] > 0} {
      set flops [lindex $chains end 2]
      if {[dict exists $scan_inserts $line]} {
        lappend flops {*}[dict get $scan_inserts $line]
        dict unset scan_inserts $line
      }
      lappend flops $line
      lset chains end 2 $flops
    } else {
      error "ECO: unreadable line in $chain_path: $line"
    }
  }
  if {[dict size $scan_inserts] > 0} {
    error "ECO: [dict keys $scan_inserts] on no chain of $chain_path"
  }

  set chain_output $comments
  lappend chain_output "# New scan flops of $eco_name inserted by flow/functional_eco.tcl"
  foreach chain $chains {
    lassign $chain index domain flops
    set length [llength $flops]
    if {$length > 450} {
      error "ECO: chain $index would hold $length flops"
    }
    lappend chain_output "chain $index domain $domain length $length inverted [expr {$length % 2}]" {*}$flops
  }
}

# Hold on the new cones
# A new cone loses the hold buffers that the flow put on the released one,
# which matters on the crossings that shift mode times on tck_scan. The
# released nets keep the start database's extracted parasitics, the new ones
# none, which only lowers hold slack. Hold is judged at the new cones' end
# points alone, and released nets are held untouched, so the repair can only
# buffer nets of the new cones. Its buffers join the new cells.
if {[env_var_exists_and_non_empty ECO_SDC]} {
  source $::env(ECO_SDC)
}
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  read_spef $::env(RESULTS_DIR)/${eco_name}_start.spef

  set judged [dict create]
  foreach target $eco_targets {
    dict set judged [[find_inst [lindex $target 0]] getName] 1
  }
  foreach clock $eco_new_clocks {
    dict set judged [escaped [lindex $clock 0]] 1
  }
  set unjudged {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} $master] && ![dict exists $judged [$inst getName]]} {
      lappend unjudged [get_cells [$inst getName]]
    }
  }
  set_false_path -hold -to $unjudged
  set_false_path -hold -to [all_outputs]

  set new_nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match "${eco_name}_net*" [$net getName]]} {
        dict set new_nets [$net getName] 1
      }
    }
  }
  set released_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
      lappend released_nets [get_nets [$net getName]]
    }
  }
  set_dont_touch $released_nets
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  unset_dont_touch $released_nets

  set new_names [dict create]
  foreach inst $added {
    dict set new_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
      lappend added $inst
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose


if {$::env(ECO_SPARES) ne ""} {
  source $::env(ECO_SPARES)
  check_placement -verbose
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "ECO: released cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved released cells moved"
}

# ============================================================================
# Routing
# ============================================================================

# Only nets with a new, moved or removed pin lose their wires; the global
# router finds them itself from the same changes.
set changed [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
# The router stops with DRT-1231 when it moves a net of the start design
# that has a pin without an access point. Such nets, named in the log, are
# listed in ECO_REROUTE and routed again from their old guides.
set reroute_file [open $::env(ECO_REROUTE)]
foreach line [split [read $reroute_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name to route again"
  }
  dict set changed $name $net
}
close $reroute_file

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $added] cells added, [llength $removed] removed, [dict size $changed] nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco_name}_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_name}_route_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer dbProcessNode -db_process_node} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args

set drc_file [open $::env(REPORTS_DIR)/${eco_name}_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  error "ECO: detailed route left $violations violations"
}

# Fill goes back by the flow's own command, which names each cell by its row
# and site, so that fill away from the new cells comes back as it was.
filler_placement $::env(FILL_CELLS)
set fill_removed {}
foreach fill $fill_cells {
  lassign $fill name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $master || [$inst getLocation] ne [list $x $y]} {
    lappend fill_removed $name
  }
}
global_connect
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] != [$wire length]} {
    lappend rerouted $name
  }
}

set report [open $::env(ECO_REPORT) w]
puts $report "# Generated by flow/functional_eco.tcl"
foreach name $removed {
  puts $report "removed $name"
}
foreach name $fill_removed {
  puts $report "fill_removed $name"
}
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets with new wires"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

if {[info exists chain_output]} {
  set chain_file [open $chain_path w]
  puts $chain_file [join $chain_output "\n"]
  close $chain_file
}
