# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by clock domain and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_root.tcl]

# ============================================================================
# Chains per domain
# ============================================================================

# Chains are numbered in this order from scan_in[0]/scan_out[0]. Chain 31,
# the controller configuration chain, stands in the RTL.
#       domain  clock mux                                      chains
set domains {
        line    u_clocking.u_controller_line.u_scan_mux.u_mux       8
        core    u_clocking.u_controller_core.u_scan_mux.u_mux      22
        cfg     u_clocking.u_cfg_mux.u_mux                          1
}
set longest_allowed 450

# A synchronizer's first stage must not end a chain: its QN would then reach
# a port as well as the second stage, and the crossing check fails.
set first_stage_pattern *.stage1*

# ============================================================================
# Scan flops by domain and clock branch
# ============================================================================

# Net of the driver behind any buffers that the timing-driven placement kept.
# An unstitched scan flop reads its own output there.
proc unbuffered_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set mux_domain [dict create]
foreach {domain mux chains} $domains {
  dict set mux_domain $mux $domain
}

array unset members
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[unbuffered_driver [[$inst findITerm SI] getNet]] ne [[$inst findITerm QN] getNet]} {
    utl::error FLW 831 "Scan flop [$inst getName] is stitched already"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set mux  [lindex [lindex $root 0] end]
  if {![dict exists $mux_domain $mux]} {
    utl::error FLW 832 "Scan flop [$inst getName] is clocked from [lindex $root 0], outside every scan domain"
  }
  set domain [dict get $mux_domain $mux]
  set branch [lindex $root 1]
  set box    [$inst getBBox]
  if {![info exists members($domain,$branch)]} {
    dict lappend branches $domain $branch
  }
  lappend members($domain,$branch) [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Procedures
# ============================================================================

# Chain lengths for a group whose branches, in order, hold the given counts.
# A cut moves to a branch boundary within a tenth of a chain, so that a
# small branch is not split over two chains.
proc chain_lengths {counts chains} {
  set total 0
  set boundaries [list]
  foreach count $counts {
    incr total $count
    lappend boundaries $total
  }
  set target    [expr {double($total) / $chains}]
  set tolerance [expr {0.1 * $target}]
  set lengths   [list]
  set previous  0
  for {set i 1} {$i < $chains} {incr i} {
    set cut     [expr {round($i * $target)}]
    set nearest $tolerance
    foreach boundary $boundaries {
      set distance [expr {abs($boundary - $i * $target)}]
      if {$distance <= $nearest && $boundary > $previous && $boundary < $total} {
        set cut     $boundary
        set nearest $distance
      }
    }
    lappend lengths [expr {$cut - $previous}]
    set previous $cut
  }
  lappend lengths [expr {$total - $previous}]
  return $lengths
}

# Serpentine over equal-count passes stacked from south to north. The pass
# count balances the step along a pass against the spread across it, and
# is even so that a segment starts and ends at its west side, where the
# scan pins are.
proc serpentine {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width  [expr {max([lindex $xs end] - [lindex $xs 0], 1000)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
  set passes [expr {2 * max(1, round(sqrt(double($count) * $height / (3.0 * $width)) / 2))}]

  set by_y   [lsort -integer -index 2 $flops]
  set result [list]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set first [expr {round(double($pass) * $count / $passes)}]
    set last  [expr {round(double($pass + 1) * $count / $passes) - 1}]
    set order [expr {$pass % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend result {*}[lsort -integer -index 1 $order [lrange $by_y $first $last]]
  }
  return $result
}

# ============================================================================
# Groups and chains
# ============================================================================

# Branches smaller than half a chain share a group. A shared group that is
# still that small joins the smallest large branch. A chain takes flops of
# one group only, and where it spans branches it takes them one after the
# other, so that it changes branch as seldom as possible.
set chain_index    0
set chain_flops    [dict create]
set chain_domain   [dict create]
set chain_branches [dict create]

foreach {domain mux chains} $domains {
  if {![dict exists $branches $domain]} {
    utl::error FLW 833 "No scan flops in domain $domain"
  }
  set total 0
  foreach branch [dict get $branches $domain] {
    incr total [llength $members($domain,$branch)]
  }
  set half_chain [expr {0.5 * $total / $chains}]

  set large [list]
  set small [list]
  foreach branch [dict get $branches $domain] {
    set count [llength $members($domain,$branch)]
    if {$count < $half_chain} {
      lappend small [list $branch $count]
    } else {
      lappend large [list $branch $count]
    }
  }
  set large [lsort -integer -decreasing -index 1 [lsort -index 0 $large]]
  set small [lsort -integer -decreasing -index 1 [lsort -index 0 $small]]

  set groups [lmap entry $large {list [lindex $entry 0]}]
  set shared [lmap entry $small {lindex $entry 0}]
  set shared_count 0
  foreach entry $small {
    incr shared_count [lindex $entry 1]
  }
  if {[llength $shared] > 0} {
    if {$shared_count >= $half_chain || [llength $groups] == 0} {
      lappend groups $shared
    } else {
      set last [expr {[llength $groups] - 1}]
      lset groups $last [concat [lindex $groups $last] $shared]
    }
  }
  if {[llength $groups] > $chains} {
    utl::error FLW 834 "Domain $domain needs [llength $groups] chains for its clock branches, it has $chains"
  }

  # Chains go one at a time to the group with the longest chains.
  set sizes  [list]
  set shares [list]
  foreach group $groups {
    set size 0
    foreach branch $group {
      incr size [llength $members($domain,$branch)]
    }
    lappend sizes  $size
    lappend shares 1
  }
  for {set given [llength $groups]} {$given < $chains} {incr given} {
    set best 0
    for {set g 1} {$g < [llength $groups]} {incr g} {
      if {double([lindex $sizes $g]) / [lindex $shares $g] > double([lindex $sizes $best]) / [lindex $shares $best]} {
        set best $g
      }
    }
    lset shares $best [expr {[lindex $shares $best] + 1}]
  }

  # Each branch is cut into bands from south to north, one for every chain
  # that it shares.
  foreach group $groups share $shares {
    set counts  [lmap branch $group {llength $members($domain,$branch)}]
    set lengths [chain_lengths $counts $share]
    set first_chain $chain_index
    set needed      [lindex $lengths 0]
    foreach branch $group {
      set by_y [lsort -integer -index 2 $members($domain,$branch)]
      while {[llength $by_y] > 0} {
        set taken [expr {min($needed, [llength $by_y])}]
        dict lappend chain_flops    $chain_index [serpentine [lrange $by_y 0 [expr {$taken - 1}]]]
        dict lappend chain_branches $chain_index $branch
        dict set     chain_domain   $chain_index $domain
        set by_y   [lrange $by_y $taken end]
        set needed [expr {$needed - $taken}]
        if {$needed == 0} {
          incr chain_index
          if {$chain_index - $first_chain < $share} {
            set needed [lindex $lengths [expr {$chain_index - $first_chain}]]
          }
        }
      }
    }
  }
}

# ============================================================================
# Chain ends
# ============================================================================

set chains [list]
dict for {chain segments} $chain_flops {
  set order [concat {*}$segments]
  if {[llength $order] > $longest_allowed} {
    utl::error FLW 835 "Chain $chain holds [llength $order] flops, more than $longest_allowed"
  }

  # Move the last flop that is not a first stage to the end.
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $first_stage_pattern [[lindex $order $i 0] getName]]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 836 "Chain $chain holds only synchronizer first stages"
  }
  if {$i < $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  lappend chains $chain $order
}

# ============================================================================
# Stitching
# ============================================================================

# The global placement step has removed the synthesis buffers and buffered
# the ports that carry logic, so the unread scan inputs are bare and each
# scan output hangs on a tie cell of its own. Every chain gets a buffer at
# each end, as the other ports have, placed beside its end flop for the
# detailed placer to legalize.
set ::port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc end_buffer {name input output near} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::port_buffer $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$near getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer that fed only the old scan input loop is left without loads.
proc drop_unloaded_buffers {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach {chain order} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 837 "Ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
  }

  # input end
  set port_net [$scan_in getNet]
  if {[llength [$port_net getITerms]] > 0} {
    utl::error FLW 838 "scan_in\[$chain\] drives logic already"
  }
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  end_buffer scan_in_buffer_$chain $port_net $previous [lindex $order 0 0]

  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    set old_net    [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    drop_unloaded_buffers $old_net
    set previous [[$inst findITerm QN] getNet]
  }

  # output end
  # The tie cell and any buffers between it and the port serve only the
  # port, and go.
  set port_net [$scan_out getNet]
  set net      $port_net
  while {1} {
    if {[llength [$net getITerms]] != 1} {
      utl::error FLW 840 "scan_out\[$chain\] is not driven by a tie cell alone"
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      break
    }
    if {![string match BUF* $master]} {
      utl::error FLW 840 "scan_out\[$chain\] is not driven by a tie cell alone"
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    set net $input
  }
  if {$net ne $port_net} {
    odb::dbNet_destroy $net
  }
  end_buffer scan_out_buffer_$chain $previous $port_net [lindex $order end 0]
}

# controller chain output
# The output gate of chain 31 also feeds logic inside the block, so the
# placement step left its port unbuffered. It gets an end buffer as well.
set port_net [[$block findBTerm "scan_out\[31\]"] getNet]
set inner    [odb::dbNet_create $block scan_chain_31_out]
set driver   "NULL"
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
  $iterm disconnect
  $iterm connect $inner
}
if {$driver eq "NULL"} {
  utl::error FLW 841 "scan_out\[31\] has no driver"
}
end_buffer scan_out_buffer_31 $inner $port_net $driver

# ============================================================================
# Chain report and list
# ============================================================================

# Wire is the sum of Manhattan steps between flop centres at the global
# placement.
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set list   [open $::env(RESULTS_DIR)/scan_chains.txt w]

puts $list "# Scan chains stitched by flow/scan_stitch.tcl, in shift order from scan_in"
puts $list "# chain INDEX domain DOMAIN length FLOPS inverted 0|1, then one flop a line"

set flop_count 0
set wire_total 0.0
set longest    0
set rows       [list]
foreach {chain order} $chains {
  set length   [llength $order]
  set inverted [expr {$length % 2}]
  set wire     0
  for {set i 1} {$i < $length} {incr i} {
    incr wire [expr {abs([lindex $order $i 1] - [lindex $order $i-1 1]) + abs([lindex $order $i 2] - [lindex $order $i-1 2])}]
  }
  set wire [ord::dbu_to_microns $wire]
  set wire_total [expr {$wire_total + $wire}]
  set longest    [expr {max($longest, $length)}]
  incr flop_count $length

  set names [lmap flop $order {[lindex $flop 0] getName}]
  puts $list "chain $chain domain [dict get $chain_domain $chain] length $length inverted $inverted"
  foreach name $names {
    puts $list $name
  }
  lappend rows [format "%5d  %-6s %6d  %-8s %8.1f  %-8d  %-60s  %s" $chain [dict get $chain_domain $chain] \
    $length [expr {$inverted ? "inverted" : "direct"}] $wire [llength [dict get $chain_branches $chain]] \
    [lindex $names 0] [lindex $names end]]
}
close $list

puts $report "Scan chains: [expr {[llength $chains] / 2}] stitched, $flop_count flops, longest $longest,\
[format %.0f $wire_total] um of chain wire between flops at the global placement"
puts $report ""
puts $report [format "%5s  %-6s %6s  %-8s %8s  %-8s  %-60s  %s" Chain Domain Length Output "Wire um" Branches "First flop" "Last flop"]
foreach row $rows {
  puts $report $row
}
puts $report ""
puts $report [format "%-6s %6s %6s %7s" Domain Chains Flops Longest]
foreach {domain mux count} $domains {
  set lengths [list]
  foreach {chain order} $chains {
    if {[dict get $chain_domain $chain] eq $domain} {
      lappend lengths [llength $order]
    }
  }
  puts $report [format "%-6s %6d %6d %7d" $domain [llength $lengths] [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts $report ""
puts $report "Clock branches by chain"
dict for {chain branch_list} $chain_branches {
  puts $report [format "%5d  %s" $chain [join $branch_list " "]]
}
close $report

puts "Scan stitching: [expr {[llength $chains] / 2}] chains, $flop_count flops, longest $longest, see 3_scan_chains.rpt"
