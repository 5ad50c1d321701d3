# ----------------------------------------------------------------------------
# eco3_constraints.sdc
# Bounds of the paths that ECO 3 adds, for its repair
# ----------------------------------------------------------------------------

# The start database's constraints were written before the ECO's cells
# existed. The mark bit of the line's configuration copy now also feeds
# config_valid, which is loaded on the synchronized request like the rest of
# the copy.
set_max_delay 1064.0 -ignore_clock_latency -from [get_cells u_regs.u_line_config.config_copy*] \
  -to [get_cells u_regs.u_line_config.config_valid*]
