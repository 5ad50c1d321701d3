// ----------------------------------------------------------------------------
// frame_length_registers.sv
// Line transfer landings in functional mode
// ----------------------------------------------------------------------------
module frame_length_registers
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
  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  input  logic                    line_activity,
  input  logic                    line_flush,
  input  line_status_t            line_status,
  input  core_status_t            core_status,
  input  logic                    rows_available,
  input  logic                    core_pipe_busy,
  input  logic                    core_pipe_restart,
  input  logic                    pipe_stall,
  input  logic                    egress_busy
);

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
  line_config_t line_config;
  logic         line_config_valid;
  core_config_t core_config;
  logic         core_config_valid;
  logic         core_config_restart;
  logic         line_hold_open;
  logic         core_hold_open;
  logic         cfg_hold_open;
  logic [31:0]  cfg_rdata;
  logic         cfg_ack;

  // clocks, gates and register port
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
    .line_hold_open      (line_hold_open),
    .line_gate_hold      (line_config.gate_hold),
    .core_rows_available (rows_available),
    .core_pipe_busy      (core_pipe_busy),
    .core_restart        (core_pipe_restart),
    .core_hold_open      (core_hold_open),
    .core_pipe_stall     (pipe_stall),
    .core_egress_busy    (egress_busy),
    .core_gate_hold      (core_config.gate_hold),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .cfg_hold_open       (cfg_hold_open),
    .core_pipe_enabled   (core_pipe_enabled)
  );

  rfa_regs u_regs (
    .clk                 (clk_cfg_gated),
    .clk_free            (clk_cfg_free),
    .rst                 (rst_cfg),
    .clk_line_free       (clk_line_free),
    .rst_line            (rst_line),
    .clk_core_free       (clk_core_free),
    .rst_core            (rst_core),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .cfg_ack             (cfg_ack),
    .line_config         (line_config),
    .line_config_valid   (line_config_valid),
    .core_config         (core_config),
    .core_config_valid   (core_config_valid),
    .core_config_restart (core_config_restart),
    .line_status         (line_status),
    .core_status         (core_status),
    .line_hold_open      (line_hold_open),
    .core_hold_open      (core_hold_open),
    .cfg_hold_open       (cfg_hold_open)
  );

  // functional mode at the clock rates
  // A clk_cfg period of 8 ns holds at least seven rises of clk_line
  // (1.064 ns) and of clk_core (1.0 ns).
  logic       cfg_rise;
  logic [2:0] line_edges;
  logic [2:0] core_edges;

  clock_rates u_rates (
    .clk_line   (clk_line),
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .cfg_rise   (cfg_rise),
    .line_edges (line_edges),
    .core_edges (core_edges)
  );

  always_comb begin
    assume (!test_mode && !scan_en);
    if (cfg_rise)
      assume (line_edges == 3'd7 && core_edges == 3'd7);
  end

  // landing history
  // Set by a line reset or a held landing, cleared by an unheld landing.
  logic fresh;

  always_ff @(posedge clk_line_free) begin
    if (rst_line) begin
      fresh <= 1'b1;
    end else if (u_regs.u_line_config.land) begin
      fresh <= u_regs.u_line_config.config_copy[20];
    end
  end

  // An unheld word that lands after another unheld word carries the same
  // frame length.
  always_comb begin
    assert (!(u_regs.u_line_config.land && !u_regs.u_line_config.config_copy[20] && !fresh)
            || u_regs.u_line_config.config_copy[19:9] == u_regs.u_line_config.config_out[19:9]);
  end

endmodule
