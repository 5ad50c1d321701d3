# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid: M1 and M2 rails, M9 straps, M8 and M9 ring
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M9 pairs follow the lane pitch: one pair over each buffer's centre, so
# that every buffer is crossed by both supplies, one in each channel between
# buffers and one in each end strip.
set lanes        8
set m9_width     0.800
set m9_space     0.400
set m9_pitch     [expr {$core_width / $lanes / 2}]
set m9_offset    [expr {$m9_pitch - $m9_width - $m9_space / 2}]

define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}

# M8 runs parallel to the rails, and pdngen cannot drop a rail via through an
# M8 strap of either net, so the horizontal M8 is kept to a ring in the
# floorplan margin that ties every M9 pair at both ends. Closer than 0.8 um
# to the core, the ring leaves the outermost rails without vias.
add_pdn_ring -grid core -layers {M8 M9} -widths $m9_width -spacings $m9_space \
  -core_offsets 0.800

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_space \
  -pitch $m9_pitch -offset $m9_offset -extend_to_core_ring
foreach strip_center [list [expr {$m9_pitch / 4}] [expr {$core_width - $m9_pitch / 4}]] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_space \
    -pitch $m9_pitch -offset [expr {$strip_center - $m9_width - $m9_space / 2}] \
    -number_of_straps 1 -extend_to_core_ring
}

# pdngen packs the cuts of a via array closer than the deck's V6 to V8
# spacing allows, so every connection above M5 gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
# The rail stacks are two cuts wide. A stack as wide as the strap leaves an
# M3 pad of 0.7 um on every rail under it, which closes M3 there, and the
# router left 68 M3 shorts to the supplies at those stacks.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Reorder buffers
# ============================================================================

# The register file's VDD and VSS are horizontal M4 bars across its width;
# the M9 pair above each one lands on them through stacked vias.
define_pdn_grid -name buffers -macro -cells {fakeregfile_128x64} -voltage_domains {CORE} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# Two cuts wide as in the core grid: a stack as wide as the strap gave M7
# pads of 0.72 um, over the deck's 0.64 um limit (M7.W.2).
add_pdn_connect -grid buffers -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
