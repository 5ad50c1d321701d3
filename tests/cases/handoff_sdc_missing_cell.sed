# ----------------------------------------------------------------------------
# handoff_sdc_missing_cell.sed
# Crossing bound naming a cell that does not exist
# ----------------------------------------------------------------------------
s/u_lane_buffers\.wr_gray\*/u_lane_buffers.write_gray*/g
