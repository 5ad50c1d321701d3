# ----------------------------------------------------------------------------
# rfa_common.toml
# Sign-off settings shared by the block and its ECOs
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# ============================================================================
# Port budgets
# ============================================================================

# The tester drives and strobes every port against tck_scan in shift mode.
[[timing.port]]
name      = ["ing_*", "egr_*", "cfg_*", "scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The controller configuration chain runs on tck_scan in every mode.
[[timing.port]]
name      = ["scan_in[31]", "scan_out[31]"]
modes     = ["func", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_buffers.wr_gray*", "u_lane_buffers.rd_gray*"]
reason = "Gray row pointers between line and core, one bit moving per cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_buffers.line_request*", "u_lane_buffers.line_ack*", "u_lane_buffers.core_request*", "u_lane_buffers.core_ack*"]
reason = "flush request and acknowledge levels of the four-phase handshakes between line and core"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_buffers.tag_first*", "u_lane_buffers.tag_gap*"]
reason = "row tags are read only for rows that the synchronized write pointer shows complete"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_line_config.sending*", "u_regs.u_core_config.sending*", "u_regs.u_line_config.ack*", "u_regs.u_core_config.ack*", "u_regs.cfg_in_reset*", "u_regs.u_line_config.in_reset*", "u_regs.u_core_config.in_reset*"]
reason = "configuration request and acknowledge levels and in-reset flags between cfg and the fast domains"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_line_config.config_copy*", "u_regs.u_core_config.config_copy*"]
reason = "configuration copy held in cfg until the acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_line_status.request*", "u_regs.u_core_status.request*", "u_regs.u_line_status.ack*", "u_regs.u_core_status.ack*"]
reason = "status snapshot request and acknowledge levels between cfg and the fast domains"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_line_status.index_held*", "u_regs.u_core_status.index_held*"]
reason = "register index held in cfg until the acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_line_status.snapshot_word*", "u_regs.u_core_status.snapshot_word*"]
reason = "snapshot word held in the fast domain until the request falls, loaded on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_clocking.at_speed_line*", "u_clocking.at_speed_core*"]
reason = "at-speed bits are loaded in shift mode and stay still while the pulse counters read them"

# The reset synchronizers serve the functional mode only. The entries of the
# test modes are kept with each release's modes.
[[crossing]]
scheme = "reset"
from   = ["rst_line_n", "rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through its domain's synchronizer"

# ============================================================================
# Scan insertion
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = [
  "scan_in[0]",   "scan_in[1]",   "scan_in[2]",   "scan_in[3]",   "scan_in[4]",   "scan_in[5]",   "scan_in[6]",   "scan_in[7]",
  "scan_in[8]",   "scan_in[9]",   "scan_in[10]",  "scan_in[11]",  "scan_in[12]",  "scan_in[13]",  "scan_in[14]",  "scan_in[15]",
  "scan_in[16]",  "scan_in[17]",  "scan_in[18]",  "scan_in[19]",  "scan_in[20]",  "scan_in[21]",  "scan_in[22]",  "scan_in[23]",
  "scan_in[24]",  "scan_in[25]",  "scan_in[26]",  "scan_in[27]",  "scan_in[28]",  "scan_in[29]",  "scan_in[30]",
  "scan_out[0]",  "scan_out[1]",  "scan_out[2]",  "scan_out[3]",  "scan_out[4]",  "scan_out[5]",  "scan_out[6]",  "scan_out[7]",
  "scan_out[8]",  "scan_out[9]",  "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]",
  "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]",
  "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]", "scan_out[29]", "scan_out[30]",
]
stage  = "layout"
reason = "the flow swaps flops for scan flops, connects their SE to scan_en and stitches chains 0 to 30 to these ports"

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = [
  "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
  "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
  "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "no register is wider than FRAME_ROWS, so writes never read cfg_wdata above bit 10"

# ============================================================================
# Power and goals
# ============================================================================

# Full load: the sustained 400GbE window of the workload run
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# The locked goal reads the workload run alone; every client mode must meet
# the same latency limit, so the worst over all runs is held to it too.
[[goal]]
figure = "bench_max_latency_cycles"
max    = 24
