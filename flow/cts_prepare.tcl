# ----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock fronts, branch buffers and tree nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

proc instances_under {prefix} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Moves the given loads of a net behind a new buffer
proc split_branch {net loads master name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  return $buffer
}

# Lays cells side by side in the placement rows from a first row outwards,
# legal and FIRM. The first four sites are left to the row's tap cell.
proc place_rows {instances first_row direction} {
  set block     [ord::get_db_block]
  set core_area [$block getCoreArea]
  set site      [[lindex [$block getRows] 0] getSite]
  set left      [expr {[$core_area xMin] + 4 * [$site getWidth]}]
  set right     [expr {$left + [ord::microns_to_dbu 5.0]}]
  set row       $first_row
  set x         $left
  foreach inst $instances {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      set row [expr {$row + $direction}]
      set x   $left
    }
    set y      [expr {[$core_area yMin] + $row * [$site getHeight]}]
    set orient ""
    foreach placement_row [$block getRows] {
      set box [$placement_row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
        set orient [$placement_row getOrient]
      }
    }
    if {$orient eq ""} {
      utl::error FLW 853 "No placement row holds [$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + [$site getWidth]}]
  }
  return [expr {$row + $direction}]
}

# ============================================================================
# Clock wire model
# ============================================================================

# The platform estimates clock wires at 51 ohm/um; the tree runs on M4 to M7,
# and M5 (19 ohm/um) is taken as their average.
set_wire_rc -clock -layer M5

# ============================================================================
# Clock path cells to SLVT
# ============================================================================

# Controller muxes, pulse gates, root gates and lane gates sit in front of
# every register of their domain, so they take the fastest threshold. The
# gates of the clocking block go to ICGx4, which drives the long wire to a
# tree root about as well as the larger gates tried (ICGx5, ICGx8DC).
set clock_nets [list]
foreach port {clk_line clk_core clk_cfg tck_scan} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}

set swapped [list]
set visited [dict create]
while {[llength $clock_nets] > 0} {
  set net        [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {![regexp {^(ICG.*/CLK|AO22.*/A1|AO22.*/B1|BUF.*/A|INV.*/A|HB.*/A)$} "$master/$pin"]} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem threshold]} {
      if {[string match ICG* $master] && [string match *u_clocking.* [$inst getName]]} {
        set stem ICGx4_ASAP7_75t_
      }
      set fast_master [$db findMaster ${stem}SL]
      if {$fast_master ne "NULL" && [$inst swapMaster $fast_master]} {
        lappend swapped "[$inst getName] $master"
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
puts "Clock path: [llength $swapped] cells moved to SLVT"
foreach entry $swapped {
  puts "  $entry"
}

# ============================================================================
# Branch buffers
# ============================================================================

# Behind each fast clock's mux, the free registers and the lane capture gates
# get a buffer of their own, and so do the controller's own registers on the
# PLL clock. Each branch then gets a tree of its own and can be balanced
# alone. Their master is kept out of the tree builder's list, because the
# builder takes a net whose driver is one of its buffers as already built.
set branch_master BUFx6f_ASAP7_75t_SL
set tree_nets     [list]
set front         [dict create]

foreach domain {line core} {
  set controller [instances_under u_clocking.u_controller_$domain]
  set pulse_gate ""
  set mux        ""
  foreach inst $controller {
    switch -glob [[$inst getMaster] getName] {
      ICG*  { set pulse_gate $inst }
      AO22* { set mux $inst }
    }
  }
  if {$pulse_gate eq "" || $mux eq ""} {
    utl::error FLW 852 "Controller u_clocking.u_controller_$domain has no pulse gate or no clock mux"
  }
  set port_net [[$block findBTerm clk_$domain] getNet]
  set free_net [[$mux findITerm Y] getNet]

  # free branch loads
  set register_loads [list]
  set lane_loads     [list]
  set root_gates     [list]
  foreach iterm [$free_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register_clock $iterm]} {
      lappend register_loads $iterm
    } elseif {[string match u_clocking.u_gate_* [[$iterm getInst] getName]]} {
      lappend root_gates [$iterm getInst]
    } else {
      lappend lane_loads $iterm
    }
  }

  # controller registers
  set controller_loads [list]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      lappend controller_loads $iterm
    }
  }

  set buffers [list [split_branch $free_net $register_loads $branch_master clk_${domain}_free_registers]]
  lappend tree_nets clk_${domain}_free_registers
  if {[llength $lane_loads] > 0} {
    lappend buffers [split_branch $free_net $lane_loads $branch_master clk_${domain}_lane_gates]
    lappend tree_nets clk_${domain}_lane_gates
  }
  lappend buffers [split_branch $port_net $controller_loads $branch_master clk_${domain}_controller]

  foreach gate $root_gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
  foreach iterm $lane_loads {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }

  set others [list]
  foreach inst $controller {
    if {$inst ne $pulse_gate && $inst ne $mux} {
      lappend others $inst
    }
  }
  dict set front $domain [list [list $pulse_gate $mux {*}$root_gates] $buffers $others]
}

# The cfg clock keeps its mux and gate where the placer put them.
set cfg_gate [lindex [instances_under u_clocking.u_gate_cfg] 0]
lappend tree_nets [[[$cfg_gate findITerm CLK] getNet] getName] [[[$cfg_gate findITerm GCLK] getNet] getName]

# tck_scan
# The port gets a buffer of its own, like every other port, and the two
# at-speed flops of chain 31 a branch of their own behind it. The finishing
# hook delays that branch to the mean shift-mode arrival of the registers,
# against which the tester drives scan_in[31] and strobes scan_out[31].
set scan_net     [[$block findBTerm tck_scan] getNet]
set scan_loads   [list]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_loads $iterm
  }
}
set scan_port_buffer [split_branch $scan_net $scan_loads $branch_master tck_scan_port]

set at_speed_loads [list]
foreach iterm [[$block findNet tck_scan_port] getITerms] {
  if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
    lappend at_speed_loads $iterm
  }
}
if {[llength $at_speed_loads] != 2} {
  utl::error FLW 854 "tck_scan drives [llength $at_speed_loads] registers directly, expected the two at-speed flops"
}
set at_speed_buffer [split_branch [$block findNet tck_scan_port] $at_speed_loads $branch_master tck_scan_at_speed]

set port_box [[lindex [[$block findBTerm tck_scan] getBPins] 0] getBBox]
foreach buffer [list $scan_port_buffer $at_speed_buffer] {
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 1.0]}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
}

# ============================================================================
# Clock fronts
# ============================================================================

# The controllers, root gates and branch buffers stand beside the clock
# ports, the line cells in the rows below the port and the core cells in the
# rows above it. They are held FIRM, because the tree builder otherwise moves
# every gate to the middle of its registers, which leaves the long wire on
# the mux output. The detailed placer moves the other cells aside.
set core_area  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach domain {line core} direction {-1 1} {
  set port_box [[lindex [[$block findBTerm clk_$domain] getBPins] 0] getBBox]
  set row      [expr {([$port_box yCenter] - [$core_area yMin]) / $row_height + $direction}]
  foreach group [dict get $front $domain] {
    set row [place_rows $group $row $direction]
  }
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would give the register files a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off here and
# get leaf buffers of their own once the register trees are built.
set ::sram_clock_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# ============================================================================
# Tree builder arguments
# ============================================================================

# Only the nets below the fronts get trees, so the ports, pulse gates, muxes
# and branch buffers keep the wiring set here. A net behind a gate gets a
# tree only if it is named, and the builder does not balance the trees
# against each other, which the finishing hook does. The builder's dummy
# loads are left out, because 885 of them moved the latest sink by 1 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER) -clk_nets [join $tree_nets " "]]
puts "Clock tree nets: [join $tree_nets " "]"
