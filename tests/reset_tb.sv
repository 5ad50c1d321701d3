// ----------------------------------------------------------------------------
// reset_tb.sv
// Four-state check of control outputs around resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Timing and register map
  // ==========================================================================

  localparam real LINE_PERIOD  = 1.064;
  localparam real CORE_PERIOD  = 1.000;
  localparam real CFG_PERIOD   = 8.000;
  localparam real TCK_PERIOD   = 10.000;
  localparam real RESET_NS     = 40.0;
  localparam real IDLE_NS      = 400.0;
  localparam real WATCHDOG_NS  = 30000.0;
  localparam int  CFG_TIMEOUT  = 200;
  localparam int  FRAME_CYCLES = 128;

  localparam logic [11:0] ADDR_VERSION        = 12'h000;
  localparam logic [11:0] ADDR_FRAME_ROWS     = 12'h002;
  localparam logic [11:0] ADDR_LINE_GATE_HOLD = 12'h005;
  localparam logic [11:0] ADDR_LINE_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_ROWS_WRITTEN   = 12'h014;
  localparam logic [11:0] ADDR_CORE_STATUS    = 12'h020;
  localparam logic [11:0] ADDR_CLIENT_WORDS   = 12'h022;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_line   = 1'b0;
  logic         clk_core   = 1'b0;
  logic         clk_cfg    = 1'b0;
  logic         tck_scan   = 1'b0;
  logic         rst_line_n = 1'b1;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n  = 1'b1;
  logic [511:0] ing_data   = '0;
  logic [7:0]   ing_valid  = '0;
  logic         ing_sof    = 1'b0;
  logic [511:0] egr_data;
  logic         egr_valid;
  logic         egr_sof;
  logic [1:0]   egr_client;
  logic         egr_ready  = 1'b1;
  logic         cfg_req    = 1'b0;
  logic         cfg_we     = 1'b0;
  logic [11:0]  cfg_addr   = '0;
  logic [31:0]  cfg_wdata  = '0;
  logic [31:0]  cfg_rdata;
  logic         cfg_ack;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [31:0]  scan_in    = '0;
  logic [31:0]  scan_out;

  always #(LINE_PERIOD / 2.0) clk_line = !clk_line;
  always #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
  always #(TCK_PERIOD / 2.0) tck_scan = !tck_scan;

  initial begin
    #(CORE_PERIOD / 4.0);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  rfa dut (
    .clk_line   (clk_line),
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .tck_scan   (tck_scan),
    .rst_line_n (rst_line_n),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .ing_data   (ing_data),
    .ing_valid  (ing_valid),
    .ing_sof    (ing_sof),
    .egr_data   (egr_data),
    .egr_valid  (egr_valid),
    .egr_sof    (egr_sof),
    .egr_client (egr_client),
    .egr_ready  (egr_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Control output monitor
  // ==========================================================================

  int    errors   = 0;
  logic  watching = 1'b0;
  string phase    = "power-on reset";

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("RESET FAIL at %0.3f ns (%s): %s", $realtime, phase, message);
  endtask

  // Checked on every change, so an unknown value that lasts no time at all
  // still fails.
  always @(cfg_ack or cfg_rdata or egr_valid or egr_sof or egr_client or scan_out[31]) begin
    if (watching) begin
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b", cfg_ack));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is %h while cfg_ack is high", cfg_rdata));
      if ($isunknown(egr_valid))
        fail($sformatf("egr_valid is %b", egr_valid));
      if ($isunknown(egr_sof))
        fail($sformatf("egr_sof is %b", egr_sof));
      if ($isunknown(egr_client))
        fail($sformatf("egr_client is %b", egr_client));
      // Once the flow has stitched chains 0 to 30, their outputs carry the
      // last flop of each chain, which holds data and may be unknown until
      // written. Only the controller chain is held low outside test mode.
      if (scan_out[31] !== 1'b0)
        fail($sformatf("scan_out[31] is %b, expected zero outside test mode", scan_out[31]));
    end
  end

  // ports closed while their domain is in reset
  logic cfg_in_reset  = 1'b0;
  logic core_in_reset = 1'b0;

  always @(posedge clk_cfg) begin
    if (cfg_in_reset && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is %b while rst_cfg_n is low", cfg_ack));
  end

  always @(posedge clk_core) begin
    if (core_in_reset && egr_valid !== 1'b0)
      fail($sformatf("egr_valid is %b while rst_core_n is low", egr_valid));
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;

    // request
    @(posedge clk_cfg);
    #1.0;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;

    // acknowledge
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for access to 0x%03h, cfg_ack %b", address, cfg_ack));
    result = cfg_rdata;
    if (!write && $isunknown(result))
      fail($sformatf("read of 0x%03h returns %h", address, result));
    if (!write)
      $display("%-36s read 0x%03h = %h after %0d cfg cycles", phase, address, result, waited);

    // release
    @(posedge clk_cfg);
    #1.0;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stays %b after access to 0x%03h", cfg_ack, address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("0x%03h reads %h, expected %h", address, value, expected));
  endtask

  task automatic read_known(logic [11:0] address);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'h0, value);
  endtask

  // ==========================================================================
  // Line traffic
  // ==========================================================================

  // Full rows with the alignment word at word 0 of each frame, so the core
  // locks at offset 0 and egress carries client words.
  logic traffic = 1'b0;
  int   line_cycle = 0;

  always @(negedge clk_line) begin
    if (traffic) begin
      ing_valid <= 8'hff;
      ing_sof   <= (line_cycle == 0);
      ing_data  <= (line_cycle == 0) ? {448'd0, rfa_pkg::FAW} : 512'd0;
      line_cycle <= (line_cycle == FRAME_CYCLES - 1) ? 0 : line_cycle + 1;
    end else begin
      ing_valid  <= '0;
      ing_sof    <= 1'b0;
      ing_data   <= '0;
      line_cycle <= 0;
    end
  end

  int egress_words = 0;

  always @(posedge clk_core) begin
    if (egr_valid === 1'b1 && egr_ready === 1'b1)
      egress_words++;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Idle long enough for every hold counter to run out, then show that no
  // root gate passes an edge.
  logic counting_gates = 1'b0;
  int   line_gated_edges;
  int   core_gated_edges;
  int   cfg_gated_edges;

  always @(posedge dut.clk_line_gated) begin
    if (counting_gates)
      line_gated_edges++;
  end

  always @(posedge dut.clk_core_pipe or posedge dut.clk_core_egress) begin
    if (counting_gates)
      core_gated_edges++;
  end

  always @(posedge dut.clk_cfg_gated) begin
    if (counting_gates)
      cfg_gated_edges++;
  end

  task automatic close_gates();
    #(IDLE_NS);
    line_gated_edges = 0;
    core_gated_edges = 0;
    cfg_gated_edges  = 0;
    counting_gates   = 1'b1;
    #(8.0 * CFG_PERIOD);
    counting_gates = 1'b0;
    if (line_gated_edges != 0 || core_gated_edges != 0 || cfg_gated_edges != 0)
      fail($sformatf("root gates pass %0d line, %0d core and %0d cfg edges with no traffic",
                     line_gated_edges, core_gated_edges, cfg_gated_edges));
  endtask

  // Release just after a cfg edge, so the next cfg edge is the first cfg
  // cycle after the reset ends.
  task automatic pulse_reset(string domain);
    @(posedge clk_cfg);
    #1.0;
    if (domain == "cfg") begin
      rst_cfg_n = 1'b0;
      #(3.0 * CFG_PERIOD);
      cfg_in_reset = 1'b1;
    end else if (domain == "line") begin
      rst_line_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
      #(4.0 * CORE_PERIOD);
      core_in_reset = 1'b1;
    end
    #(RESET_NS);
    @(posedge clk_cfg);
    #0.5;
    cfg_in_reset  = 1'b0;
    core_in_reset = 1'b0;
    rst_cfg_n  = 1'b1;
    rst_line_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  // Egress must be moving again before a reset in traffic.
  task automatic wait_egress();
    int start_words;
    int waited;

    start_words = egress_words;
    waited = 0;
    while (egress_words < start_words + 8 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (egress_words < start_words + 8)
      fail("egress did not resume");
    $display("%-36s egress moving, %0d words so far", phase, egress_words);
  endtask

  // Each domain alone, then a read in the first cfg cycle after its reset.
  task automatic reset_each(bit idle);
    string condition;

    condition = idle ? "with the gates closed" : "during traffic";

    phase = $sformatf("cfg reset %s", condition);
    write_register(ADDR_LINE_GATE_HOLD, 32'd16);
    if (idle)
      close_gates();
    else
      wait_egress();
    pulse_reset("cfg");
    expect_register(ADDR_LINE_GATE_HOLD, 32'd8);
    expect_register(ADDR_VERSION, 32'h5246_4101);

    phase = $sformatf("line reset %s", condition);
    if (idle)
      close_gates();
    else
      wait_egress();
    pulse_reset("line");
    read_known(ADDR_LINE_STATUS);
    read_known(ADDR_ROWS_WRITTEN);

    phase = $sformatf("core reset %s", condition);
    if (idle)
      close_gates();
    else
      wait_egress();
    pulse_reset("core");
    read_known(ADDR_CORE_STATUS);
    read_known(ADDR_CLIENT_WORDS);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // power-on reset of every domain, checked once it has acted
    #(2.0 * CFG_PERIOD);
    rst_line_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(4.0 * CFG_PERIOD);
    watching = 1'b1;
    #(RESET_NS);
    @(posedge clk_cfg);
    #0.5;
    rst_line_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    expect_register(ADDR_VERSION, 32'h5246_4101);
    expect_register(ADDR_FRAME_ROWS, 32'd128);

    // idle: every root gate closed before each reset
    reset_each(1'b1);

    // traffic: each reset in the middle of egress
    phase = "acquisition";
    traffic = 1'b1;
    reset_each(1'b0);
    traffic = 1'b0;

    if (errors != 0) begin
      $display("RESET SIM FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("RESET SIM PASS: cfg, line and core resets alone, idle and during traffic, %0d egress words",
             egress_words);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("RESET SIM FAIL: watchdog at %0.1f ns (%s), %0d errors", WATCHDOG_NS, phase, errors);
    $fatal(1);
  end

endmodule
