# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone mode SDC with resolved port delays
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/handoff_sdc.tcl, run by the handoff target
# once for each mode in HANDOFF_MODE and corner in HANDOFF_CORNER.

set root        [file normalize [file dirname [info script]]/..]
set constraints $root/constraints
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set output      $::env(HANDOFF_SDC_OUT)
set source_name constraints/rfa_$mode.sdc
if {[info exists ::env(HANDOFF_SOURCE_SDC)]} {
  set source_name $::env(HANDOFF_SOURCE_SDC)
}
set source_sdc  $root/$source_name

set corner_names {SS "SS, 0.63 V, 100 C" TT "TT, 0.70 V, 25 C" FF "FF, 0.77 V, 0 C"}
set mode_names   {func "Functional mode" shift "Scan shift mode" capture "At-speed capture mode"}
if {![dict exists $corner_names $corner] || ![dict exists $mode_names $mode] || ![file exists $source_sdc]} {
  puts "FAIL: no hand-off SDC for mode '$mode' at corner '$corner'"
  exit 1
}

# ============================================================================
# Corner and design
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Recorder
# ============================================================================

namespace eval handoff {
  variable folder   $::constraints
  variable queries  [dict create]
  variable lines    {}
  variable cursor   [dict create]
  variable text     [dict create]
  variable depth    0
  variable arrivals [dict create]
  variable resolved 0
}

# Source lines of a constraint file, without its banner
proc handoff::file_lines {file} {
  variable text
  variable cursor
  if {![dict exists $text $file]} {
    set stream [open $file]
    set content [split [read $stream] \n]
    close $stream
    set first 0
    while {$first < [llength $content] && [string match "#*" [lindex $content $first]]} {
      incr first
    }
    dict set text $file $content
    dict set cursor $file $first
  }
  return [dict get $text $file]
}

# The comments of a file up to a line, in order. Code lines are left out,
# because the recorded commands stand in their place, and so are indented
# comments, which belong to a branch that may not have run.
proc handoff::flush {file line} {
  variable cursor
  variable lines
  set content [file_lines $file]
  for {set index [dict get $cursor $file]} {$index < $line - 1} {incr index} {
    set source_line [string trimright [lindex $content $index]]
    if {[string match "#*" $source_line]} {
      lappend lines $source_line
    } elseif {$source_line eq "" && [llength $lines] && [lindex $lines end] ne ""} {
      lappend lines ""
    }
  }
  if {$line > [dict get $cursor $file]} {
    dict set cursor $file $line
  }
}

# Constraint files on the call stack, outermost first, each with its line
proc handoff::sites {} {
  variable folder
  set found {}
  for {set level 1} {$level <= [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match $folder/* [dict get $frame file]]} {
      lappend found [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return $found
}

# One pin of every cell of a recorded cell query, as one query
proc handoff::pins_of_cells {word} {
  variable queries
  if {[llength $word] < 2 || ![string match *_p_Pin [lindex $word 0]]} {
    return ""
  }
  set cells [dict create]
  set port ""
  foreach pin $word {
    if {![string match *_p_Pin $pin] || ![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> cell name]} {
      return ""
    }
    if {$port ne "" && $name ne $port} {
      return ""
    }
    set port $name
    dict set cells $cell 1
  }
  dict for {result text} $queries {
    if {[lindex $text 0] ne "get_cells" || [llength $result] != [dict size $cells]} {
      continue
    }
    set same 1
    foreach cell $result {
      if {![dict exists $cells [get_full_name $cell]]} {
        set same 0
        break
      }
    }
    if {$same} {
      return "\[get_pins -of_objects \[$text\] -filter [list "lib_pin_name == $port"]\]"
    }
  }
  return ""
}

# An argument as SDC text: a query as it was written, objects by name
proc handoff::render {word} {
  variable queries
  if {[dict exists $queries $word]} {
    return "\[[dict get $queries $word]\]"
  }
  set pins [pins_of_cells $word]
  if {$pins ne ""} {
    return $pins
  }
  set names {}
  set kind ""
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> item_kind]} {
      return [list $word]
    }
    if {$kind ne "" && $item_kind ne $kind} {
      error "mixed objects in one argument: $kind and $item_kind"
    }
    set kind $item_kind
    switch $kind {
      Port     { lappend names [get_full_name $item] }
      Pin      { lappend names [get_full_name $item] }
      Instance { lappend names [get_full_name $item] }
      Clock    { lappend names [get_name $item] }
      default  { error "cannot name a $kind" }
    }
  }
  if {$kind eq ""} {
    return [list $word]
  }
  set command [dict get {Port get_ports Pin get_pins Instance get_cells Clock get_clocks} $kind]
  if {[llength $names] == 1} {
    return "\[[list $command [lindex $names 0]]\]"
  }
  set rows {}
  for {set first 0} {$first < [llength $names]} {incr first 8} {
    lappend rows [join [lrange $names $first [expr {$first + 7}]] " "]
  }
  return "\[$command {[join $rows " \\\n  "]}\]"
}

proc handoff::emit {command arguments} {
  variable lines
  set words [list $command]
  foreach word $arguments {
    if {[regexp {^-[a-z_]+$} $word] || [string is double -strict $word]} {
      lappend words $word
    } else {
      lappend words [render $word]
    }
  }
  lappend lines [join $words " "]
}

# Rising arrival of a clock at a register pin, early or late, in ps
proc handoff::arrival {clock pin side} {
  variable arrivals
  set key [list $clock $pin $side]
  if {![dict exists $arrivals $key]} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      lassign $edge edge_clock edge_corner edge_source
      if {$edge_clock eq $clock && $edge_source eq "rise"} {
        set found [sta::time_sta_ui $time]
      }
    }
    if {$found eq ""} {
      error "$clock does not reach [get_full_name $pin] rising"
    }
    dict set arrivals $key $found
  }
  return [dict get $arrivals $key]
}

# A port delay against a reference pin becomes a plain number against the
# clock edge. Inputs add the arrival at the pin and outputs subtract it, the
# late arrival for -max and the early one for -min, as the timer does.
proc handoff::port_delay {command arguments} {
  variable lines
  variable resolved
  set kept {}
  set clock ""
  set pin ""
  set side ""
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock         { set clock [lindex $arguments [incr index]]; lappend kept -clock $clock }
      -reference_pin { set pin [lindex $arguments [incr index]] }
      -max           { set side max; lappend kept $word }
      -min           { set side min; lappend kept $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend kept $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay objects
  if {$pin ne ""} {
    if {$side eq ""} {
      error "$command with a reference pin needs -max or -min"
    }
    set clock_name [expr {[string match _*_p_Clock $clock] ? [get_name $clock] : $clock}]
    set early [arrival $clock_name $pin min]
    set late  [arrival $clock_name $pin max]
    set note "# $clock_name at [get_full_name $pin]: [format %.1f $early] ps early, [format %.1f $late] ps late"
    if {$note ni $lines} {
      lappend lines $note
    }
    set shift [expr {$side eq "max" ? $late : $early}]
    set delay [format %.1f [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]]
    incr resolved
  }
  emit $command [concat $kept [list $delay $objects]]
}

# The port and value of a set_case_analysis on one port, else empty
proc handoff::held_port {arguments} {
  lassign $arguments value objects
  if {[llength $arguments] != 2 || [llength $objects] != 1 || ![string match *_p_Port $objects]} {
    return ""
  }
  return [list [get_full_name $objects] $value]
}

# scan_en held at 1 on its port stops every clock gate in a plain OpenSTA
# session with the kit's Liberty, whose gate arcs depend on SE, and leaves
# the registers behind the gates untimed. The hand-off therefore holds it at
# every load of its buffer tree except the SE pins of the clock gates, which
# gives the timing that sign-off gets from the port.
proc handoff::hold_scan_en_loads {real} {
  variable lines
  set loads {}
  set gates 0
  set nets [get_nets scan_en]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match BUF* $master]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      } elseif {[string match INV* $master]} {
        error "scan_en reaches an inverter, [get_full_name $pin], which this script does not follow"
      } elseif {[string match ICG* $master]} {
        incr gates
      } else {
        lappend loads $pin
      }
    }
  }
  if {$gates == 0 || [llength $loads] == 0} {
    error "scan_en reaches $gates clock gates and [llength $loads] other loads"
  }

  # scan enables of the scan flops as one query, the rest by name
  set scan_flops [get_cells -filter {ref_name =~ SDFH*}]
  set scan_enables [dict create]
  foreach pin [get_pins -of_objects $scan_flops -filter {lib_pin_name == SE}] {
    dict set scan_enables [get_full_name $pin] 1
  }
  set others {}
  set found 0
  foreach pin $loads {
    if {[dict exists $scan_enables [get_full_name $pin]]} {
      incr found
    } else {
      lappend others $pin
    }
  }
  if {$found != [dict size $scan_enables]} {
    error "scan_en reaches $found of the [dict size $scan_enables] scan enables"
  }

  lappend lines "# scan_en is held at its loads rather than at its port. The clock gate arcs"
  lappend lines "# of the kit's Liberty depend on SE and pass no edge while it is held, so"
  lappend lines "# the SE pins of the $gates clock gates are left free."
  lappend lines "set_case_analysis 1 \[get_pins -of_objects \[get_cells -filter {ref_name =~ SDFH*}\] -filter {lib_pin_name == SE}\]"
  lappend lines "set_case_analysis 1 [render $others]"
  set call [list $real 1 $loads]
  uplevel 2 $call
  return
}

# Only commands written in a constraint file are recorded, not those that
# the sign-off SDC library sends while it measures the tree.
proc handoff::record {command real args} {
  variable depth
  set sites [sites]
  if {$depth == 0 && [llength $sites] && [uplevel 1 {namespace current}] eq "::"} {
    foreach site $sites {
      flush {*}$site
    }
    if {$command in {set_input_delay set_output_delay}} {
      port_delay $command $args
    } elseif {$command eq "set_case_analysis" && [held_port $args] eq "scan_en 1"} {
      return [hold_scan_en_loads $real]
    } else {
      emit $command $args
    }
  }
  # The timer reads the command words of the calling frames for its
  # messages, so no frame may hold an expanded argument.
  set call [linsert $args 0 $real]
  incr depth
  catch {uplevel 1 $call} result options
  incr depth -1
  return -options $options $result
}

proc handoff::query {command real args} {
  variable queries
  set call [linsert $args 0 $real]
  set result [uplevel 1 $call]
  if {$result ne ""} {
    dict set queries $result [list $command {*}$args]
  }
  return $result
}

proc handoff::wrap {command handler} {
  set origin [namespace origin $command]
  set real [namespace qualifiers $origin]::handoff_[namespace tail $origin]
  rename $origin $real
  interp alias {} $origin {} $handler [namespace tail $origin] $real
  if {$origin ne "::$command" && [info commands ::$command] ne ""} {
    rename ::$command {}
    interp alias {} ::$command {} $origin
  }
}

foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets all_inputs all_outputs all_clocks all_registers} {
  handoff::wrap $command ::handoff::query
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
                 set_clock_groups set_timing_derate set_driving_cell set_drive set_load set_case_analysis
                 set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
  handoff::wrap $command ::handoff::record
}

# ============================================================================
# Mode SDC
# ============================================================================

set ::clock_tree_built 1
source $source_sdc

if {$handoff::resolved == 0} {
  puts "FAIL: $source_sdc gave no port delay against a reference pin"
  exit 1
}
foreach line $handoff::lines {
  if {[regexp {at_mean_arrival|/opt/signoff|\{\*\}|(^|\s)\$\w} $line]} {
    puts "FAIL: a line of the output still needs the sign-off installation: $line"
    exit 1
  }
}

# ============================================================================
# Output
# ============================================================================

set name   [file tail $output]
set ruler  "# [string repeat - 76]"
set stream [open $output w]
puts $stream $ruler
puts $stream "# $name"
puts $stream "# [dict get $mode_names $mode], [dict get $corner_names $corner]"
puts $stream "# Generated by scripts/handoff_sdc.tcl from $source_name"
puts $stream $ruler
puts $stream ""
puts $stream "# The port budgets count from the mean clock arrival of the routed tree at"
puts $stream "# this corner. Each port delay below holds that arrival, taken at the"
puts $stream "# register nearest the mean, so the file holds only at this corner and"
puts $stream "# with propagated clocks."
puts $stream "set_units -time ps -capacitance fF"
puts $stream ""
foreach line $handoff::lines {
  puts $stream $line
}
puts $stream ""
puts $stream "# routed tree"
puts $stream "set_propagated_clock \[all_clocks\]"
close $stream

puts "handoff_sdc: $output, $handoff::resolved port delays resolved at $corner"
