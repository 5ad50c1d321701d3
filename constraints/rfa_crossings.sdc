# ----------------------------------------------------------------------------
# rfa_crossings.sdc
# Bounds on the crossings between line, core and cfg
# ----------------------------------------------------------------------------

# Each crossing is bounded by the smaller period of its two clocks, with
# clock latency left out. Its hold check is dropped because the clocks are
# asynchronous, unless the including file sets crossing_hold_checks.
proc bound_crossing {bound from to} {
  set_max_delay $bound -ignore_clock_latency -from $from -to $to
  if {!$::crossing_hold_checks} {
    set_false_path -hold -from $from -to $to
  }
}

# ============================================================================
# Reorder buffers, line and core
# ============================================================================

# Gray row pointers, one bit moving per cycle
bound_crossing 1000.0 [get_cells u_lane_buffers.wr_gray*] [get_cells u_lane_buffers.u_wr_ptr_sync.stage1*]
bound_crossing 1000.0 [get_cells u_lane_buffers.rd_gray*] [get_cells u_lane_buffers.u_rd_ptr_sync.stage1*]

# flush request and acknowledge levels
bound_crossing 1000.0 [get_cells u_lane_buffers.line_request*] [get_cells u_lane_buffers.u_line_request_sync.stage1*]
bound_crossing 1000.0 [get_cells u_lane_buffers.line_ack*]     [get_cells u_lane_buffers.u_line_ack_sync.stage1*]
bound_crossing 1000.0 [get_cells u_lane_buffers.core_request*] [get_cells u_lane_buffers.u_core_request_sync.stage1*]
bound_crossing 1000.0 [get_cells u_lane_buffers.core_ack*]     [get_cells u_lane_buffers.u_core_ack_sync.stage1*]

# The row tags are read only for rows that the synchronized write pointer
# shows complete, so they have been still for at least two core edges.
bound_crossing 1000.0 [get_cells {u_lane_buffers.tag_first* u_lane_buffers.tag_gap*}] \
                      [get_cells {u_lane_buffers.rd_first* u_lane_buffers.rd_gap* u_lane_buffers.gap_toggle*}]

# ============================================================================
# Configuration transfers, cfg to line
# ============================================================================

# request, acknowledge and in-reset levels
bound_crossing 1064.0 [get_cells u_regs.u_line_config.sending*]  [get_cells u_regs.u_line_config.u_request_sync.stage1*]
bound_crossing 1064.0 [get_cells u_regs.cfg_in_reset*]           [get_cells u_regs.u_line_config.u_cfg_reset_sync.stage1*]
bound_crossing 1064.0 [get_cells u_regs.u_line_config.ack*]      [get_cells u_regs.u_line_config.u_ack_sync.stage1*]
bound_crossing 1064.0 [get_cells u_regs.u_line_config.in_reset*] [get_cells u_regs.u_line_config.u_in_reset_sync.stage1*]

# The copy is held from the rise of the request until the acknowledge
# returns, and is loaded only on the synchronized request. From ECO 3 on,
# its mark bit also decides config_valid.
bound_crossing 1064.0 [get_cells u_regs.u_line_config.config_copy*] \
                      [get_cells {u_regs.u_line_config.config_out* u_regs.u_line_config.config_valid*}]

# ============================================================================
# Configuration transfers, cfg to core
# ============================================================================

# request, acknowledge and in-reset levels
bound_crossing 1000.0 [get_cells u_regs.u_core_config.sending*]  [get_cells u_regs.u_core_config.u_request_sync.stage1*]
bound_crossing 1000.0 [get_cells u_regs.cfg_in_reset*]           [get_cells u_regs.u_core_config.u_cfg_reset_sync.stage1*]
bound_crossing 1000.0 [get_cells u_regs.u_core_config.ack*]      [get_cells u_regs.u_core_config.u_ack_sync.stage1*]
bound_crossing 1000.0 [get_cells u_regs.u_core_config.in_reset*] [get_cells u_regs.u_core_config.u_in_reset_sync.stage1*]

# held copy, loaded on the synchronized request
bound_crossing 1000.0 [get_cells u_regs.u_core_config.config_copy*] [get_cells u_regs.u_core_config.config_out*]

# ============================================================================
# Status snapshots, line to cfg
# ============================================================================

# request and acknowledge levels
bound_crossing 1064.0 [get_cells u_regs.u_line_status.request*] [get_cells u_regs.u_line_status.u_request_sync.stage1*]
bound_crossing 1064.0 [get_cells u_regs.u_line_status.ack*]     [get_cells u_regs.u_line_status.u_ack_sync.stage1*]

# The index is held in cfg until the acknowledge returns and loaded on the
# synchronized request. The snapshot word is held in line until the request
# falls and loaded on the synchronized acknowledge.
bound_crossing 1064.0 [get_cells u_regs.u_line_status.index_held*]    [get_cells u_regs.u_line_status.index_fast*]
bound_crossing 1064.0 [get_cells u_regs.u_line_status.snapshot_word*] [get_cells u_regs.cfg_rdata*]

# ============================================================================
# Status snapshots, core to cfg
# ============================================================================

# request and acknowledge levels
bound_crossing 1000.0 [get_cells u_regs.u_core_status.request*] [get_cells u_regs.u_core_status.u_request_sync.stage1*]
bound_crossing 1000.0 [get_cells u_regs.u_core_status.ack*]     [get_cells u_regs.u_core_status.u_ack_sync.stage1*]

# held index and snapshot word, loaded on the synchronized handshake
bound_crossing 1000.0 [get_cells u_regs.u_core_status.index_held*]    [get_cells u_regs.u_core_status.index_fast*]
bound_crossing 1000.0 [get_cells u_regs.u_core_status.snapshot_word*] [get_cells u_regs.cfg_rdata*]
