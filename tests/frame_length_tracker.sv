// ----------------------------------------------------------------------------
// frame_length_tracker.sv
// Tracker with and without the frame-start length load
// ----------------------------------------------------------------------------
module frame_length_tracker
  import rfa_pkg::*;
(
  input  logic                    clk_line,
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    tck_scan,
  input  logic                    rst_line_n,
  input  logic                    rst_core_n,
  input  logic                    rst_cfg_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    ctl_scan_in,
  input  logic [ROW_BITS-1:0]     ing_data,
  input  logic [LANES-1:0]        ing_valid,
  input  logic                    ing_sof,
  input  logic                    line_activity,
  input  logic                    line_flush,
  input  logic [ROW_PTR_BITS-1:0] rd_ptr_line,
  input  logic                    snapshot_hold,
  input  logic                    rows_available,
  input  logic                    core_pipe_busy,
  input  logic                    core_pipe_restart,
  input  logic                    pipe_stall,
  input  logic                    egress_busy,
  input  logic                    cfg_req,
  input  logic                    cfg_ack,
  input  logic                    cfg_hold_open,
  input  logic                    core_hold_open,
  input  logic [7:0]              core_gate_hold,
  input  logic                    sender_clk,
  input  logic                    sender_clk_free,
  input  logic                    sender_rst,
  input  logic                    sender_in_reset,
  input  logic                    sender_send,
  input  logic [20:0]             sender_word
);

  // line transfer word, as rfa_regs builds it
  localparam int unsigned LINE_WIDTH = $bits(line_config_t) + 1;
  localparam line_config_t LINE_DEFAULT = {DEFAULT_FRAME_ROWS, DEFAULT_GATE_HOLD, 1'b0};
  localparam line_config_t LINE_MAP_FIELDS = {11'h7ff, 8'h00, 1'b0};

  logic         clk_line_free;
  logic         clk_line_gated;
  logic         clk_core_free;
  logic         clk_core_pipe;
  logic         clk_core_egress;
  logic         clk_cfg_free;
  logic         clk_cfg_gated;
  logic         rst_line;
  logic         rst_core;
  logic         rst_cfg;
  logic         ctl_scan_out;
  logic         core_pipe_enabled;
  logic [20:0]  line_word;
  line_config_t line_config;
  logic         line_config_valid;
  logic         line_config_hold;

  // clocks and gates
  rfa_clocking u_clocking (
    .clk_line            (clk_line),
    .clk_core            (clk_core),
    .clk_cfg             (clk_cfg),
    .tck_scan            (tck_scan),
    .rst_line_n          (rst_line_n),
    .rst_core_n          (rst_core_n),
    .rst_cfg_n           (rst_cfg_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .ctl_scan_in         (ctl_scan_in),
    .ctl_scan_out        (ctl_scan_out),
    .clk_line_free       (clk_line_free),
    .clk_line_gated      (clk_line_gated),
    .clk_core_free       (clk_core_free),
    .clk_core_pipe       (clk_core_pipe),
    .clk_core_egress     (clk_core_egress),
    .clk_cfg_free        (clk_cfg_free),
    .clk_cfg_gated       (clk_cfg_gated),
    .rst_line            (rst_line),
    .rst_core            (rst_core),
    .rst_cfg             (rst_cfg),
    .line_activity       (line_activity),
    .line_flush          (line_flush),
    .line_hold_open      (line_config_hold | snapshot_hold),
    .line_gate_hold      (line_config.gate_hold),
    .core_rows_available (rows_available),
    .core_pipe_busy      (core_pipe_busy),
    .core_restart        (core_pipe_restart),
    .core_hold_open      (core_hold_open),
    .core_pipe_stall     (pipe_stall),
    .core_egress_busy    (egress_busy),
    .core_gate_hold      (core_gate_hold),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .cfg_hold_open       (cfg_hold_open),
    .core_pipe_enabled   (core_pipe_enabled)
  );

  // line transfer with its cfg side free
  rfa_config_link #(
    .WIDTH       (LINE_WIDTH),
    .RESET_VALUE ({1'b0, LINE_DEFAULT}),
    .HELD_BITS   ({1'b0, LINE_MAP_FIELDS}),
    .LAND_HOLD   (1'b1)
  ) u_line_config (
    .clk_cfg         (sender_clk),
    .clk_cfg_free    (sender_clk_free),
    .rst_cfg         (sender_rst),
    .cfg_in_reset    (sender_in_reset),
    .send            (sender_send),
    .config_in       (sender_word),
    .started         (),
    .sending         (),
    .busy            (),
    .domain_in_reset (),
    .clk_fast        (clk_line_free),
    .rst_fast        (rst_line),
    .config_out      (line_word),
    .config_valid    (line_config_valid),
    .landed          (),
    .cfg_reset       (),
    .hold_open       (line_config_hold)
  );

  assign line_config = line_word[LINE_WIDTH-2:0];

  // patched tracker
  logic [LANES-1:0]                    wr_en;
  logic [LANES-1:0][ROW_ADDR_BITS-1:0] wr_addr;
  logic [LANES-1:0][WORD_BITS-1:0]     wr_data;
  logic                                row_done;
  logic                                row_first;
  logic                                row_gap;
  logic [ROW_PTR_BITS-1:0]             wr_ptr;
  logic                                activity;
  line_status_t                        status;

  rfa_ingress u_ingress (
    .clk_free     (clk_line_free),
    .clk          (clk_line_gated),
    .rst          (rst_line),
    .scan_en      (scan_en),
    .ing_data     (ing_data),
    .ing_valid    (ing_valid),
    .ing_sof      (ing_sof),
    .config_in    (line_config),
    .config_valid (line_config_valid),
    .flush        (line_flush),
    .rd_ptr       (rd_ptr_line),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .row_done     (row_done),
    .row_first    (row_first),
    .row_gap      (row_gap),
    .wr_ptr       (wr_ptr),
    .activity     (activity),
    .status       (status)
  );

  // mutated tracker
  logic [LANES-1:0]                    wr_en_mutant;
  logic [LANES-1:0][ROW_ADDR_BITS-1:0] wr_addr_mutant;
  logic [LANES-1:0][WORD_BITS-1:0]     wr_data_mutant;
  logic                                row_done_mutant;
  logic                                row_first_mutant;
  logic                                row_gap_mutant;
  logic [ROW_PTR_BITS-1:0]             wr_ptr_mutant;
  logic                                activity_mutant;
  line_status_t                        status_mutant;

  rfa_ingress_mutant u_mutant (
    .clk_free     (clk_line_free),
    .clk          (clk_line_gated),
    .rst          (rst_line),
    .scan_en      (scan_en),
    .ing_data     (ing_data),
    .ing_valid    (ing_valid),
    .ing_sof      (ing_sof),
    .config_in    (line_config),
    .config_valid (line_config_valid),
    .flush        (line_flush),
    .rd_ptr       (rd_ptr_line),
    .wr_en        (wr_en_mutant),
    .wr_addr      (wr_addr_mutant),
    .wr_data      (wr_data_mutant),
    .row_done     (row_done_mutant),
    .row_first    (row_first_mutant),
    .row_gap      (row_gap_mutant),
    .wr_ptr       (wr_ptr_mutant),
    .activity     (activity_mutant),
    .status       (status_mutant)
  );

  // landing history
  // Set by a line reset or a held landing, cleared by an unheld landing.
  logic fresh;

  always_ff @(posedge clk_line_free) begin
    if (rst_line) begin
      fresh <= 1'b1;
    end else if (u_line_config.land) begin
      fresh <= u_line_config.config_copy[20];
    end
  end

  // The cfg side of the transfer is free but for the property that the
  // register piece proves: an unheld word that lands after another unheld
  // word carries the same frame length.
  always_comb begin
    assume (!(u_line_config.land && !u_line_config.config_copy[20] && !fresh)
            || u_line_config.config_copy[19:9] == line_word[19:9]);
  end

  // Both trackers hold the same state at every step. In the patched one a
  // length change can only be pending behind an open line gate, which the
  // tracker sees before the next landing.
  always_comb begin
    assert (!(u_ingress.locked && !fresh) || u_ingress.penultimate_next == u_ingress.penultimate_row);
    assert (!(u_ingress.locked && fresh) || (!line_config_valid && u_clocking.line_enable));
    assert (!fresh || !line_config_valid);
    assert (u_ingress.capture_valid == u_mutant.capture_valid);
    assert (u_ingress.capture_sof == u_mutant.capture_sof);
    assert (u_ingress.count_words == u_mutant.count_words);
    assert (u_ingress.count_sof == u_mutant.count_sof);
    assert (u_ingress.count_source == u_mutant.count_source);
    assert (u_ingress.count_data == u_mutant.count_data);
    assert (u_ingress.room_base_127 == u_mutant.room_base_127);
    assert (u_ingress.room_base_126 == u_mutant.room_base_126);
    assert (u_ingress.room_base_125 == u_mutant.room_base_125);
    assert (u_ingress.locked == u_mutant.locked);
    assert (u_ingress.frame_row == u_mutant.frame_row);
    assert (u_ingress.frame_column == u_mutant.frame_column);
    assert (u_ingress.last_row == u_mutant.last_row);
    assert (u_ingress.at_origin == u_mutant.at_origin);
    assert (u_ingress.column_zero == u_mutant.column_zero);
    assert (u_ingress.row_ptr == u_mutant.row_ptr);
    assert (u_ingress.completed_last == u_mutant.completed_last);
    assert (u_ingress.dropping == u_mutant.dropping);
    assert (u_ingress.gap_pending == u_mutant.gap_pending);
    assert (u_ingress.sof_run == u_mutant.sof_run);
    assert (u_ingress.open_first == u_mutant.open_first);
    assert (u_ingress.open_gap == u_mutant.open_gap);
    assert (u_ingress.penultimate_row == u_mutant.penultimate_row);
    assert (u_ingress.select_en == u_mutant.select_en);
    assert (u_ingress.select_done == u_mutant.select_done);
    assert (u_ingress.select_first == u_mutant.select_first);
    assert (u_ingress.select_gap == u_mutant.select_gap);
    assert (u_ingress.select_addr == u_mutant.select_addr);
    assert (u_ingress.select_lane == u_mutant.select_lane);
    assert (u_ingress.select_data == u_mutant.select_data);
    assert (u_ingress.wr_en == u_mutant.wr_en);
    assert (u_ingress.row_done == u_mutant.row_done);
    assert (u_ingress.row_first == u_mutant.row_first);
    assert (u_ingress.row_gap == u_mutant.row_gap);
    assert (u_ingress.wr_addr == u_mutant.wr_addr);
    assert (u_ingress.wr_data == u_mutant.wr_data);
    assert (u_ingress.wr_ptr == u_mutant.wr_ptr);
    assert (u_ingress.event_sof_error == u_mutant.event_sof_error);
    assert (u_ingress.event_reload == u_mutant.event_reload);
    assert (u_ingress.event_refused == u_mutant.event_refused);
    assert (u_ingress.event_skipped == u_mutant.event_skipped);
    assert (u_ingress.clear_seen == u_mutant.clear_seen);
    assert (u_ingress.overflow == u_mutant.overflow);
    assert (u_ingress.sof_errors == u_mutant.sof_errors);
    assert (u_ingress.reloads == u_mutant.reloads);
    assert (u_ingress.dropped_rows == u_mutant.dropped_rows);
    assert (u_ingress.rows_written == u_mutant.rows_written);
    assert (u_ingress.g_capture[0].lane_word == u_mutant.g_capture[0].lane_word);
    assert (u_ingress.g_capture[1].lane_word == u_mutant.g_capture[1].lane_word);
    assert (u_ingress.g_capture[2].lane_word == u_mutant.g_capture[2].lane_word);
    assert (u_ingress.g_capture[3].lane_word == u_mutant.g_capture[3].lane_word);
    assert (u_ingress.g_capture[4].lane_word == u_mutant.g_capture[4].lane_word);
    assert (u_ingress.g_capture[5].lane_word == u_mutant.g_capture[5].lane_word);
    assert (u_ingress.g_capture[6].lane_word == u_mutant.g_capture[6].lane_word);
    assert (u_ingress.g_capture[7].lane_word == u_mutant.g_capture[7].lane_word);
    assert ({wr_en, wr_addr, wr_data, row_done, row_first, row_gap, wr_ptr, activity, status}
         == {wr_en_mutant, wr_addr_mutant, wr_data_mutant, row_done_mutant, row_first_mutant, row_gap_mutant,
             wr_ptr_mutant, activity_mutant, status_mutant});
  end

endmodule
