# ----------------------------------------------------------------------------
# functional_eco_cones.tcl
# Fan-in cones of the ECO's registers in the patched netlist
# ----------------------------------------------------------------------------

# Run through the flow's `make run` in the patched synthesis variant.
# ECO_REGISTERS holds instance patterns of the registers whose next state
# the patch changes, ECO_NETLIST the patched netlist and ECO_CONES the Tcl
# file written for flow/functional_eco.tcl. A cone ends at register, macro
# and clock-gate outputs and at input ports. ECO_PINS, when set, adds
# INSTANCE:PIN inputs of other cells (clock-gate enables), and
# ECO_NEW_REGISTERS names registers that the patch adds: they join the
# cones, and their clock pins are left for functional_eco.tcl to connect.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

proc is_boundary {cell} {
  set master [get_property $cell ref_name]
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} $master]
}

# ============================================================================
# Cone walk
# ============================================================================

set cone_cells   {}
set cone_nets    [dict create]
set leaves       [dict create]
set targets      {}
set pending_nets {}
set new_clocks   {}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# New registers and the registers that share their clock net
set new_registers [dict create]
foreach pattern [env_list ECO_NEW_REGISTERS] {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "ECO cones: no new register matches $pattern"
  }
  foreach register $cells {
    dict set new_registers [get_full_name $register] 1
    lappend pending_nets [get_nets -of_objects [get_pins -of_objects $register -filter "direction == output"]]
  }
}
dict for {name flag} $new_registers {
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  set siblings  {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]] && ![dict exists $new_registers $cell_name]} {
      lappend siblings $cell_name
    }
  }
  if {[llength $siblings] == 0} {
    error "ECO cones: the clock of new register $name reaches no other register"
  }
  lappend new_clocks [list $name $siblings]
}

foreach pattern $::env(ECO_REGISTERS) {
  foreach register [get_cells $pattern] {
    if {[dict exists $new_registers [get_full_name $register]]} {
      continue
    }
    set d_pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
    set net   [get_nets -of_objects $d_pin]
    lappend targets [list [get_full_name $register] D [get_full_name $net]]
    lappend pending_nets $net
  }
}

foreach entry [env_list ECO_PINS] {
  lassign [split $entry :] pattern pin_name
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "ECO cones: no cell matches $pattern"
  }
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
    set net [get_nets -of_objects $pin]
    lappend targets [list [get_full_name $cell] $pin_name [get_full_name $net]]
    lappend pending_nets $net
  }
}

if {[llength $targets] == 0} {
  error "ECO cones: no register matches $::env(ECO_REGISTERS)"
}

while {[llength $pending_nets] > 0} {
  set net          [lindex $pending_nets 0]
  set pending_nets [lrange $pending_nets 1 end]
  set net_name     [get_full_name $net]
  if {[dict exists $cone_nets $net_name] || [dict exists $leaves $net_name]} {
    continue
  }

  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports] > 0} {
    dict set leaves $net_name [list port [get_full_name [lindex $ports 0]]]
    continue
  }

  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "ECO cones: net $net_name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set cell   [get_cells -of_objects $driver]
  set new    [dict exists $new_registers [get_full_name $cell]]
  if {[is_boundary $cell] && !$new} {
    dict set leaves $net_name [list pin [get_full_name $cell] [get_property $driver lib_pin_name]]
    continue
  }

  dict set cone_nets $net_name 1
  set connections {}
  foreach pin [get_pins -of_objects $cell] {
    if {$new && [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set pin_net [get_nets -quiet -of_objects $pin]
    if {[llength $pin_net] == 0} {
      error "ECO cones: pin [get_full_name $pin] is not connected"
    }
    lappend connections [get_property $pin lib_pin_name] [get_full_name $pin_net]
    if {[get_property $pin direction] eq "input"} {
      lappend pending_nets $pin_net
    }
  }
  lappend cone_cells [list [get_full_name $cell] [get_property $cell ref_name] $connections]
}

# ============================================================================
# Cone file
# ============================================================================

set cone_file [open $::env(ECO_CONES) w]
puts $cone_file "# Generated by flow/functional_eco_cones.tcl from [file tail $::env(ECO_NETLIST)]"
puts $cone_file "set eco_targets {"
foreach target $targets {
  puts $cone_file "  [list $target]"
}
puts $cone_file "}"
puts $cone_file "set eco_cells {"
foreach cell $cone_cells {
  puts $cone_file "  [list $cell]"
}
puts $cone_file "}"
puts $cone_file "set eco_leaves {"
dict for {net leaf} $leaves {
  puts $cone_file "  [list [list $net $leaf]]"
}
puts $cone_file "}"
if {[llength $new_clocks] > 0} {
  puts $cone_file "set eco_new_clocks {"
  foreach clock $new_clocks {
    puts $cone_file "  [list $clock]"
  }
  puts $cone_file "}"
}
close $cone_file

puts "ECO cones: [llength $targets] registers, [llength $cone_cells] cells, [dict size $leaves] leaf nets"
