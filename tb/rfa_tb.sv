// ----------------------------------------------------------------------------
// rfa_tb.sv
// Self-checking top-level testbench of the RFA
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rfa_tb;

  import rfa_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real LINE_HALF_NS   = 0.532;
  localparam real CORE_HALF_NS   = 0.5;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real CFG_HALF_NS    = 4.0;
  localparam real TCK_HALF_NS    = 5.0;
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real WATCHDOG_NS    = 60000.0;
  localparam int  CFG_TIMEOUT    = 200;
  localparam int  CHAIN_LIMIT    = 450;
  localparam int  CHAIN_SHIFTS   = CHAIN_LIMIT + 50;

  localparam logic [11:0] ADDR_VERSION         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h001;
  localparam logic [11:0] ADDR_FRAME_ROWS      = 12'h002;
  localparam logic [11:0] ADDR_PAD_WORDS       = 12'h003;
  localparam logic [11:0] ADDR_OTUC_COLUMNS    = 12'h004;
  localparam logic [11:0] ADDR_LINE_GATE_HOLD  = 12'h005;
  localparam logic [11:0] ADDR_CORE_GATE_HOLD  = 12'h006;
  localparam logic [11:0] ADDR_CONFIG_STATUS   = 12'h007;
  localparam logic [11:0] ADDR_COUNTER_CLEAR   = 12'h008;
  localparam logic [11:0] ADDR_LINE_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_SOF_ERRORS      = 12'h011;
  localparam logic [11:0] ADDR_RELOADS         = 12'h012;
  localparam logic [11:0] ADDR_DROPPED_ROWS    = 12'h013;
  localparam logic [11:0] ADDR_ROWS_WRITTEN    = 12'h014;
  localparam logic [11:0] ADDR_CORE_STATUS     = 12'h020;
  localparam logic [11:0] ADDR_OOF_EVENTS      = 12'h021;
  localparam logic [11:0] ADDR_CLIENT_WORDS    = 12'h022;
  localparam logic [11:0] ADDR_DISCARDED_WORDS = 12'h023;
  localparam logic [11:0] ADDR_GAP_ROWS        = 12'h024;

  localparam logic [31:0] VERSION_VALUE = 32'h5246_4101;

  localparam int PATTERN_NOMINAL = 0;
  localparam int PATTERN_FULL    = 1;
  localparam int PATTERN_SEVEN   = 2;
  localparam int PATTERN_RANDOM  = 3;

  localparam int READY_HIGH      = 0;
  localparam int READY_LOW       = 1;
  localparam int READY_RANDOM    = 2;
  localparam int READY_TOGGLE    = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_line   = 1'b0;
  logic         clk_core   = 1'b0;
  logic         clk_cfg    = 1'b0;
  logic         tck_scan   = 1'b0;
  logic         rst_line_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic [511:0] ing_data   = '0;
  logic [7:0]   ing_valid  = '0;
  logic         ing_sof    = 1'b0;
  logic [511:0] egr_data;
  logic         egr_valid;
  logic         egr_sof;
  logic [1:0]   egr_client;
  logic         egr_ready  = 1'b0;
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
  // Bench state
  // ==========================================================================

  rfa_line_source source;
  rfa_model       model;
  rfa_scoreboard  scoreboard;

  string         test_name            = "workload";
  real           period_ns            = 1.0;
  int            bench_errors         = 0;
  int            bench_printed        = 0;
  int            group_start          = 0;
  bit            checks_on            = 1'b0;
  bit            withdraw_allowed     = 1'b0;

  // line driver
  bit            line_active          = 1'b0;
  bit            line_stop_at_end     = 1'b0;
  int            line_frame           = 0;
  int            line_word            = 0;
  int            line_frame_words     = 0;
  int            line_pattern         = PATTERN_NOMINAL;
  int            line_percent         = 60;
  bit            line_toggle          = 1'b0;
  bit            line_early_sof       = 1'b0;
  bit            line_late_sof        = 1'b0;
  bit            late_sof_pending     = 1'b0;
  int            line_truncate        = 0;
  bit            source_pending       = 1'b0;
  frame_config_t source_next;

  // egress ready driver
  int            ready_mode           = READY_HIGH;
  int            ready_percent        = 70;
  bit            ready_at_negedge     = 1'b0;
  int            ready_low_left       = 0;

  // egress monitor
  bit            previous_valid       = 1'b0;
  bit            previous_ready       = 1'b0;
  logic [511:0]  previous_data        = '0;
  bit            previous_sof         = 1'b0;
  logic [1:0]    previous_client      = '0;
  real           last_transfer_ns     = 0.0;
  bit            order_check          = 1'b0;
  int            previous_client_seen = -1;
  real           core_edge_ns         = 0.0;
  int            core_reset_edges     = 0;
  int            cfg_reset_edges      = 0;
  bit            previous_ack         = 1'b0;

  // scan
  bit            chains_stitched      = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  event core_sample;
  event cfg_sample;

  // The sample events fire just ahead of each rising edge, so that outputs
  // and the bench's own inputs are read settled, without a race at the edge.
  initial begin
    #0.37;
    forever begin
      clk_core = 1'b1;
      #(CORE_HALF_NS);
      clk_core = 1'b0;
      #(CORE_HALF_NS - SAMPLE_LEAD_NS);
      -> core_sample;
      #(SAMPLE_LEAD_NS);
    end
  end

  initial begin
    #0.81;
    forever begin
      clk_line = 1'b1;
      #(LINE_HALF_NS);
      clk_line = 1'b0;
      #(LINE_HALF_NS);
    end
  end

  initial begin
    #2.9;
    forever begin
      clk_cfg = 1'b1;
      #(CFG_HALF_NS);
      clk_cfg = 1'b0;
      #(CFG_HALF_NS - SAMPLE_LEAD_NS);
      -> cfg_sample;
      #(SAMPLE_LEAD_NS);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic int total_errors();
    return bench_errors + scoreboard.errors;
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    if (bench_printed < 20) begin
      bench_printed++;
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    end
  endfunction

  function automatic void begin_group();
    group_start = total_errors();
  endfunction

  function automatic void end_group(string name);
    $display("check %-40s %s", name, (total_errors() == group_start) ? "pass" : "fail");
  endfunction

  function automatic void expect_value(string name, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", name, got, got, expected, expected));
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, WATCHDOG_NS));
    $finish;
  end

  // ==========================================================================
  // Line driver
  // ==========================================================================

  function automatic logic [7:0] choose_lanes(int count, bit need_lane0);
    logic [7:0] lanes;
    int         lane;
    lanes = 8'hff;
    while ($countones(lanes) > count) begin
      lane = $urandom_range(7, 0);
      if (!(need_lane0 && lane == 0))
        lanes[lane] = 1'b0;
    end
    return lanes;
  endfunction

  function automatic logic [7:0] pattern_lanes(bit frame_start);
    logic [7:0] lanes;
    case (line_pattern)
      PATTERN_FULL: begin
        lanes = 8'hff;
      end
      PATTERN_SEVEN: begin
        lanes = choose_lanes(7, frame_start);
      end
      PATTERN_RANDOM: begin
        for (int lane = 0; lane < 8; lane++)
          lanes[lane] = ($urandom_range(99, 0) < line_percent);
        if (frame_start)
          lanes[0] = 1'b1;
      end
      default: begin
        line_toggle = !line_toggle;
        lanes = line_toggle ? 8'hff : choose_lanes(7, frame_start);
      end
    endcase
    return lanes;
  endfunction

  // one line cycle
  task automatic drive_line_cycle();
    logic [511:0] data;
    logic [7:0]   lanes;
    bit           sof;
    bit           frame_start;
    int           remaining;

    for (int part = 0; part < 16; part++)
      data[32 * part +: 32] = $urandom;
    lanes = '0;
    sof = 1'b0;

    if (line_active) begin
      frame_start = (line_word == 0);
      if (frame_start && source_pending) begin
        source.set_config(source_next);
        source_pending = 1'b0;
      end
      if (frame_start) begin
        line_frame_words = source.frame_words() - line_truncate;
        line_truncate = 0;
      end
      lanes = pattern_lanes(frame_start);
      remaining = line_frame_words - line_word;
      for (int lane = 7; lane >= 0 && $countones(lanes) > remaining; lane--)
        lanes[lane] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lanes[lane]) begin
          data[64 * lane +: 64] = source.line_word(line_frame, line_word);
          line_word++;
        end
      end

      // frame start flag, with the injected errors
      sof = frame_start;
      if (frame_start && line_late_sof) begin
        sof = 1'b0;
        line_late_sof = 1'b0;
        late_sof_pending = 1'b1;
      end else if (late_sof_pending && lanes != 0) begin
        sof = 1'b1;
        late_sof_pending = 1'b0;
      end else if (!frame_start && line_early_sof && lanes != 0) begin
        sof = 1'b1;
        line_early_sof = 1'b0;
      end

      if (line_word == line_frame_words) begin
        line_frame++;
        line_word = 0;
        if (line_stop_at_end) begin
          line_active = 1'b0;
          line_stop_at_end = 1'b0;
        end
      end
    end

    ing_data = data;
    ing_valid = lanes;
    ing_sof = sof;
  endtask

  // The model takes each cycle at the edge that captures it.
  initial begin
    forever begin
      @(posedge clk_line);
      if (model != null && test_mode == 1'b0)
        model.push_cycle(ing_data, ing_valid, ing_sof, $realtime);
      #(DRIVE_DELAY_NS);
      if (source != null)
        drive_line_cycle();
    end
  end

  task automatic line_start(int frame);
    @(posedge clk_line);
    line_frame = frame;
    line_word = 0;
    line_active = 1'b1;
  endtask

  // The phase is the time from a clk_core edge to the clk_line edge that
  // captures the first words, in core cycles.
  task automatic line_start_at_phase(int frame, real phase);
    real lag;
    real error;
    do begin
      @(posedge clk_line);
      lag = $realtime + 2.0 * LINE_HALF_NS - core_edge_ns;
      lag = lag - CORE_PERIOD_NS * $floor(lag / CORE_PERIOD_NS);
      error = lag - phase * CORE_PERIOD_NS;
      error = error - CORE_PERIOD_NS * $floor(error / CORE_PERIOD_NS + 0.5);
    end while (error > 0.04 || error < -0.04);
    line_frame = frame;
    line_word = 0;
    line_active = 1'b1;
  endtask

  task automatic line_stop_at_frame_end();
    line_stop_at_end = 1'b1;
    while (line_active)
      @(posedge clk_line);
  endtask

  task automatic line_stop_now();
    @(posedge clk_line);
    line_active = 1'b0;
  endtask

  task automatic wait_line_frames(int frames);
    int target;
    target = line_frame + frames;
    while (line_frame < target)
      @(posedge clk_line);
  endtask

  // ==========================================================================
  // Egress ready driver
  // ==========================================================================

  function automatic logic next_ready();
    case (ready_mode)
      READY_LOW:
        return 1'b0;
      READY_RANDOM: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          return 1'b0;
        end
        return ($urandom_range(99, 0) < ready_percent);
      end
      READY_TOGGLE:
        return !egr_ready;
      default:
        return 1'b1;
    endcase
  endfunction

  // When ready moves at the falling edge, nothing on the egress may follow it.
  initial begin
    logic [515:0] outputs_before;
    forever begin
      @(posedge clk_core);
      if (ready_at_negedge) begin
        @(negedge clk_core);
        outputs_before = {egr_valid, egr_sof, egr_client, egr_data};
        egr_ready = next_ready();
        #0.02;
        if (checks_on && outputs_before != {egr_valid, egr_sof, egr_client, egr_data})
          fail("egress outputs changed with egr_ready inside a clk_core cycle");
      end else begin
        #(DRIVE_DELAY_NS);
        egr_ready = next_ready();
      end
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  always @(posedge clk_core)
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  always @(posedge clk_cfg)
    cfg_reset_edges <= rst_cfg_n ? 0 : cfg_reset_edges + 1;

  // egress protocol and scoreboard
  initial begin
    forever begin
      @(core_sample);
      if (!checks_on || test_mode) begin
        previous_valid = 1'b0;
        continue;
      end

      if (core_reset_edges >= 1 && egr_valid)
        fail("egr_valid high while the core domain is in reset");

      // Only a core reset or a pipeline restart may withdraw a presented word.
      if (previous_valid && !previous_ready && !withdraw_allowed) begin
        if (!egr_valid)
          fail("egr_valid fell without a transfer");
        else if (egr_data != previous_data || egr_sof != previous_sof || egr_client != previous_client)
          fail("presented egress word changed before its transfer");
      end

      if (egr_valid && egr_ready) begin
        if (order_check && previous_client_seen >= 0 && egr_client != (previous_client_seen + 1) % 4)
          fail($sformatf("client %0d followed client %0d in the steady 4 x 100GbE stream",
                         egr_client, previous_client_seen));
        previous_client_seen = egr_client;
        scoreboard.transfer(egr_data, egr_sof, egr_client, $realtime + SAMPLE_LEAD_NS);
        last_transfer_ns = $realtime;
      end

      previous_valid = egr_valid;
      previous_ready = egr_ready;
      previous_data = egr_data;
      previous_sof = egr_sof;
      previous_client = egr_client;
    end
  end

  // register port protocol
  initial begin
    forever begin
      @(cfg_sample);
      if (checks_on && !test_mode) begin
        if (cfg_ack && !previous_ack && !cfg_req)
          fail("cfg_ack rose without cfg_req");
        if (cfg_reset_edges >= 1 && cfg_ack)
          fail("cfg_ack high while the cfg domain is in reset");
      end
      previous_ack = cfg_ack;
    end
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int          waited;
    logic [31:0] held;

    // request
    @(posedge clk_cfg);
    #1.0;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    // acknowledge
    waited = 0;
    do begin
      @(cfg_sample);
      waited++;
    end while (!cfg_ack && waited < CFG_TIMEOUT);
    if (!cfg_ack)
      fail($sformatf("no cfg_ack for %s of 0x%03h", write ? "write" : "read", address));
    result = cfg_rdata;
    held = cfg_rdata;

    // release
    @(posedge clk_cfg);
    #1.0;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack && waited < CFG_TIMEOUT) begin
      if (!write && cfg_rdata != held)
        fail($sformatf("cfg_rdata of 0x%03h changed while cfg_ack was high", address));
      @(cfg_sample);
      waited++;
    end
    if (cfg_ack)
      fail($sformatf("cfg_ack stuck high after access to 0x%03h", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, value, expected, mask));
  endtask

  task automatic wait_config_landed();
    logic [31:0] value;
    int          tries;
    repeat (4) @(posedge clk_cfg);
    tries = 0;
    do begin
      read_register(ADDR_CONFIG_STATUS, value);
      tries++;
    end while ((value & 32'hf) != 0 && tries < 40);
    if ((value & 32'hf) != 0)
      fail($sformatf("configuration transfer still pending, CONFIG_STATUS 0x%0h", value));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  function automatic frame_config_t make_config(int rows, int pad, int columns, int mode);
    frame_config_t value;
    value.frame_rows = rows;
    value.pad_words = pad;
    value.otuc_columns = columns;
    value.client_mode = mode;
    return value;
  endfunction

  task automatic write_config(frame_config_t value);
    write_register(ADDR_FRAME_ROWS, value.frame_rows);
    write_register(ADDR_PAD_WORDS, value.pad_words);
    write_register(ADDR_OTUC_COLUMNS, value.otuc_columns);
    write_register(ADDR_CONTROL, value.client_mode);
  endtask

  function automatic bit config_differs(frame_config_t a, frame_config_t b);
    return a.frame_rows != b.frame_rows || a.pad_words != b.pad_words
        || a.otuc_columns != b.otuc_columns || a.client_mode != b.client_mode;
  endfunction

  // configuration of source, model and scoreboard
  function automatic void use_config(frame_config_t value);
    if (config_differs(value, model.config_value))
      model.restart_aligner();
    source.set_config(value);
    model.set_config(value);
    scoreboard.mode = effective_mode(value);
  endfunction

  task automatic power_on(frame_config_t value, int offset);
    source.offset = offset;
    use_config(value);
    rst_line_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #20.3;
    rst_cfg_n = 1'b1;
    #3.7;
    rst_core_n = 1'b1;
    checks_on = 1'b1;
    #2.2;
    rst_line_n = 1'b1;
    #30.0;
    write_config(value);
    wait_config_landed();
  endtask

  // The line must idle at a frame end while the configuration changes.
  task automatic reconfigure(frame_config_t value);
    write_config(value);
    wait_config_landed();
    use_config(value);
  endtask

  task automatic wait_egress_idle(real quiet_ns);
    while ($realtime - last_transfer_ns < quiet_ns)
      @(posedge clk_core);
  endtask

  // Stops the line at a frame end and checks that nothing complete is left behind.
  task automatic drain(string what, real quiet_ns = 200.0);
    line_stop_at_frame_end();
    wait_egress_idle(quiet_ns);
    scoreboard.check_drained(what);
  endtask

  // A restart window closes once every client has delivered words in the
  // new segment.
  task automatic wait_resumed(int segments_before, real timeout_ns, string what);
    real start;
    int  clients;
    bit  done;
    start = $realtime;
    while (scoreboard.segments_started == segments_before && $realtime - start < timeout_ns)
      @(posedge clk_core);
    if (scoreboard.segments_started == segments_before) begin
      fail($sformatf("%s: no new segment within %0.0f ns", what, timeout_ns));
      return;
    end
    clients = (scoreboard.segment_mode == MODE_4X100GE) ? 4 : 1;
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int k = 0; k < clients; k++)
        if (scoreboard.client_segment[k] != scoreboard.segment || scoreboard.client_next[k] < 4)
          done = 1'b0;
    end while (!done && $realtime - start < timeout_ns);
    if (!done)
      fail($sformatf("%s: not every client resumed within %0.0f ns", what, timeout_ns));
  endtask

  task automatic acquire(string what, real timeout_ns = 3000.0);
    int segments_before;
    segments_before = scoreboard.segments_started;
    scoreboard.window = 1'b1;
    wait_resumed(segments_before, timeout_ns, what);
    scoreboard.window = 1'b0;
  endtask

  function automatic real gbps(longint words, real from_ns, real to_ns);
    return words * 512.0 / (to_ns - from_ns);
  endfunction

  task automatic check_status_clean(string what, int offset);
    begin_group();
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 32'h1);
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, model.reloads);
    expect_register("DROPPED_ROWS", ADDR_DROPPED_ROWS, 32'hffff, 0);
    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, offset[8:0], 15'h0, 1'b1});
    expect_register("OOF_EVENTS", ADDR_OOF_EVENTS, 32'hffff, model.oof_events);
    expect_register("CLIENT_WORDS", ADDR_CLIENT_WORDS, 32'hffff_ffff, scoreboard.total_words);
    expect_register("GAP_ROWS", ADDR_GAP_ROWS, 32'hffff, model.gap_rows);
    end_group({what, " status registers"});
  endtask

  task automatic finish_run();
    $display("run %s: %0d egress words, %0d segments, simulated %0.1f ns",
             test_name, scoreboard.total_words, scoreboard.segments_started, $realtime);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Run: sustained 400GbE workload
  // ==========================================================================

  task automatic run_workload();
    frame_config_t value;
    real           load_start;
    real           load_end;
    real           idle_start;
    real           idle_end;
    longint        words_start;
    longint        words_idle;
    real           throughput;

    value = default_config();
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 37);

    begin_group();
    line_start(1);
    acquire("first acquisition");
    end_group("acquisition at offset 37");

    // sustained load
    begin_group();
    wait_line_frames(2);
    load_start = $realtime;
    words_start = scoreboard.client_words[0];
    scoreboard.set_latency_window(load_start, load_start + 2200.0);
    #2200.0;
    load_end = $realtime;
    throughput = gbps(scoreboard.client_words[0] - words_start, load_start, load_end);
    $display("FIGURE client_gbps %0.1f", throughput);
    $display("FIGURE latency_cycles %0.2f", scoreboard.worst_latency / CORE_PERIOD_NS);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    if (throughput < 425.0)
      fail($sformatf("client throughput %0.1f Gb/s below 425", throughput));
    end_group("sustained 400GbE load");

    // line down with every clock running
    begin_group();
    drain("workload line down", 150.0);
    idle_start = $realtime;
    words_idle = scoreboard.total_words;
    #2100.0;
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    if (scoreboard.total_words != words_idle)
      fail("egress words during the line-down window");
    end_group("line down");

    // line back, later frames, same offset
    begin_group();
    line_start(line_frame + 23);
    wait_line_frames(8);
    drain("workload line back", 200.0);
    end_group("line back, stream continues");
    expect_register("DISCARDED_WORDS", ADDR_DISCARDED_WORDS, 32'hffff, 0);

    // line lost mid-frame in both client modes
    line_start(line_frame + 2);
    line_loss_mid_frame("400", "400GbE");
    drain("before 4 x 100GbE", 200.0);
    expect_register("DISCARDED_WORDS", ADDR_DISCARDED_WORDS, 32'hffff, scoreboard.forced_discards);
    reconfigure(make_config(128, 7, 6, MODE_4X100GE));
    line_start(line_frame + 2);
    acquire("4 x 100GbE acquisition in the workload");
    line_loss_mid_frame("quad", "4 x 100GbE");
    drain("workload end", 200.0);

    check_status_clean("workload", 37);
  endtask

  // The line drops in row 61 of a frame, where the tracker holds a partial
  // row and the gearbox and client staging hold partial words. Once the
  // complete words have left, the drop window must see no egress word, and
  // the idle power script checks that no root or lane gate passes an edge in
  // it. The decoder then restarts at a frame start, which the tracker reloads
  // on the third disagreeing ing_sof.
  task automatic line_loss_mid_frame(string name, string label);
    int  words_before;
    int  reloads_before;
    real start;

    begin_group();
    wait_line_frames(1);
    while (line_word < 8 * 61 + 5)
      @(posedge clk_line);
    line_active = 1'b0;
    #150.0;
    start = $realtime;
    words_before = scoreboard.total_words;
    #1000.0;
    $display("FIGURE drop_%s_start_ns %0.1f", name, start);
    $display("FIGURE drop_%s_end_ns %0.1f", name, $realtime);
    if (scoreboard.total_words != words_before)
      fail($sformatf("egress words during the line-down window after the drop in %s", label));

    reloads_before = model.reloads;
    line_start(line_frame + 2);
    wait_line_frames(5);
    if (model.reloads != reloads_before + 1)
      fail("the restart after the drop did not give one tracker reload in the model");
    end_group({"line lost mid-frame, ", label});
  endtask

  // ==========================================================================
  // Run: sustained 4 x 100GbE
  // ==========================================================================

  task automatic run_quad100();
    frame_config_t value;
    real           window_start;
    real           window_end;
    longint        words_start [4];
    real           rate;
    real           total;
    real           worst;

    value = make_config(64, 7, 6, MODE_4X100GE);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 250);

    begin_group();
    line_start(1);
    acquire("4 x 100GbE acquisition");
    end_group("4 x 100GbE acquisition at offset 250");

    // steady window
    begin_group();
    wait_line_frames(2);
    window_start = $realtime;
    for (int k = 0; k < 4; k++)
      words_start[k] = scoreboard.client_words[k];
    scoreboard.set_latency_window(window_start, window_start + 3000.0);
    previous_client_seen = -1;
    order_check = 1'b1;
    #3000.0;
    order_check = 1'b0;
    window_end = $realtime;
    total = 0.0;
    for (int k = 0; k < 4; k++) begin
      rate = gbps(scoreboard.client_words[k] - words_start[k], window_start, window_end);
      total += rate;
      $display("client %0d: %0.1f Gb/s, worst latency %0.2f cycles", k, rate,
               scoreboard.worst_client_latency[k] / CORE_PERIOD_NS);
      if (rate < 425.0 / 4.0)
        fail($sformatf("client %0d throughput %0.1f Gb/s below a quarter of 425", k, rate));
    end
    $display("clients together: %0.1f Gb/s", total);
    worst = scoreboard.worst_latency;
    end_group("sustained 4 x 100GbE, one client word per gearbox word");

    begin_group();
    line_pattern = PATTERN_RANDOM;
    line_percent = 45;
    wait_line_frames(6);
    line_pattern = PATTERN_NOMINAL;
    end_group("4 x 100GbE with random valid lanes");

    // Eight 64-row frames at the nominal ratio bring every client word back to
    // the same frame position and lane pattern, so each start phase meets each
    // worst-case word once. The first frame after a start, whose first row
    // finds the core pipe gate closed, is measured as well.
    begin_group();
    for (int step = 0; step < 8; step++) begin
      drain($sformatf("4 x 100GbE before start phase %0d/8", step), 100.0);
      line_start_at_phase(line_frame + 1, step / 8.0);
      scoreboard.set_latency_window($realtime, 1.0e12);
      wait_line_frames(9);
      scoreboard.latency_to = $realtime;
      #50.0;
      $display("start phase %0.3f: worst latency %0.2f cycles", step / 8.0,
               scoreboard.worst_latency / CORE_PERIOD_NS);
      if (scoreboard.worst_latency > worst)
        worst = scoreboard.worst_latency;
    end
    $display("FIGURE latency_cycles %0.2f", worst / CORE_PERIOD_NS);
    end_group("4 x 100GbE started at eight phases");

    drain("4 x 100GbE end", 200.0);
    check_status_clean("4 x 100GbE", 250);
  endtask

  // ==========================================================================
  // Run: sub-rated OTUC
  // ==========================================================================

  task automatic run_otuc();
    frame_config_t value;
    real           worst;

    value = make_config(64, 3, 6, MODE_OTUC);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 300);

    begin_group();
    line_start(1);
    acquire("OTUC acquisition");
    wait_line_frames(2);
    scoreboard.set_latency_window($realtime, $realtime + 1500.0);
    #1500.0;
    worst = scoreboard.worst_latency;
    $display("OTUC 6 columns: worst latency %0.2f cycles", worst / CORE_PERIOD_NS);
    end_group("OTUC with 6 columns");

    // columns 0 act as 8, then 3
    begin_group();
    drain("OTUC 6 columns", 100.0);
    value.otuc_columns = 0;
    reconfigure(value);
    line_start(line_frame + 3);
    acquire("OTUC columns 0");
    wait_line_frames(4);
    end_group("OTUC with columns 0, taken as 8");

    begin_group();
    drain("OTUC 8 columns", 100.0);
    value.otuc_columns = 3;
    line_pattern = PATTERN_RANDOM;
    line_percent = 80;
    reconfigure(value);
    line_start(line_frame + 3);
    acquire("OTUC columns 3");
    scoreboard.set_latency_window($realtime, $realtime + 800.0);
    #800.0;
    $display("OTUC 3 columns, random valid lanes: worst latency %0.2f cycles",
             scoreboard.worst_latency / CORE_PERIOD_NS);
    if (scoreboard.worst_latency > worst)
      worst = scoreboard.worst_latency;
    end_group("OTUC with 3 columns, random valid");

    $display("FIGURE latency_cycles %0.2f", worst / CORE_PERIOD_NS);
    drain("OTUC end", 200.0);
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h2, 32'h0);
    expect_register("OTUC_COLUMNS", ADDR_OTUC_COLUMNS, 32'hf, 3);
  endtask

  // ==========================================================================
  // Run: back-pressure
  // ==========================================================================

  task automatic run_backpressure();
    frame_config_t value;

    value = make_config(64, 7, 6, MODE_400GE);
    line_pattern = PATTERN_RANDOM;
    line_percent = 55;
    ready_mode = READY_HIGH;
    power_on(value, 64);

    line_start(1);
    acquire("acquisition at offset 64");

    // random ready, moved at the rising edge
    begin_group();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    #1500.0;
    end_group("random egr_ready");

    // falling-edge ready, long low periods
    begin_group();
    ready_at_negedge = 1'b1;
    for (int i = 0; i < 4; i++) begin
      #300.0;
      ready_low_left = 110 + 10 * i;
      #300.0;
    end
    end_group("egr_ready low 110 to 140 ns, no loss");

    begin_group();
    ready_mode = READY_TOGGLE;
    #400.0;
    ready_mode = READY_HIGH;
    ready_at_negedge = 1'b0;
    drain("400GbE back-pressure", 200.0);
    end_group("egr_ready toggling every cycle");

    // 4 x 100GbE under back-pressure
    // FRAME_ROWS is written as 10 here, which must act as 64.
    begin_group();
    value = make_config(10, 7, 6, MODE_4X100GE);
    reconfigure(value);
    line_start(line_frame + 2);
    acquire("4 x 100GbE acquisition at offset 64");
    ready_mode = READY_RANDOM;
    ready_at_negedge = 1'b1;
    for (int i = 0; i < 3; i++) begin
      #300.0;
      ready_low_left = 100 + 15 * i;
    end
    #300.0;
    ready_mode = READY_HIGH;
    ready_at_negedge = 1'b0;
    drain("4 x 100GbE back-pressure", 200.0);
    end_group("4 x 100GbE with random egr_ready");

    check_status_clean("back-pressure", 64);
  endtask

  // ==========================================================================
  // Run: buffer overflow mid-frame
  // ==========================================================================

  task automatic run_overflow();
    frame_config_t value;
    logic [31:0]   dropped;
    logic [31:0]   written;
    logic [31:0]   status;
    int            segments_before;

    value = make_config(64, 3, 6, MODE_400GE);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 13);

    line_start(1);
    acquire("acquisition at offset 13");
    wait_line_frames(2);

    // egr_ready low for 300 ns
    begin_group();
    wait_line_frames(1);
    #(20.0 + $urandom_range(20, 0));
    segments_before = scoreboard.segments_started;
    scoreboard.window = 1'b1;
    ready_mode = READY_LOW;
    #300.0;
    ready_mode = READY_HIGH;
    wait_resumed(segments_before, 3000.0, "recovery after overflow");
    scoreboard.window = 1'b0;
    wait_line_frames(3);
    end_group("overflow, whole frames after the gap");

    begin_group();
    drain("after the overflow", 200.0);
    read_register(ADDR_LINE_STATUS, status);
    read_register(ADDR_DROPPED_ROWS, dropped);
    read_register(ADDR_ROWS_WRITTEN, written);
    if (status[1] != 1'b1)
      fail("sticky overflow not set");
    if (dropped[15:0] == 0)
      fail("DROPPED_ROWS is 0 after an overflow");
    expect_value("ROWS_WRITTEN + DROPPED_ROWS", written + dropped[15:0], model.rows_written);
    $display("overflow: %0d rows dropped, %0d written", dropped[15:0], written);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd13, 15'h0, 1'b1});
    read_register(ADDR_GAP_ROWS, status);
    if (status[15:0] == 0)
      fail("GAP_ROWS is 0 after an overflow");
    end_group("overflow status");

    begin_group();
    write_register(ADDR_COUNTER_CLEAR, 32'h1);
    model.clear_line_counters();
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 32'h1);
    expect_register("DROPPED_ROWS", ADDR_DROPPED_ROWS, 32'hffff, 0);
    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, 0);
    expect_register("COUNTER_CLEAR", ADDR_COUNTER_CLEAR, 32'hffff_ffff, 0);
    line_start(line_frame + 2);
    wait_line_frames(4);
    drain("after the counter clear", 200.0);
    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 32'h1);
    end_group("line counters cleared, traffic after");

    // With 256-row frames the buffers fill and refuse rows inside one frame,
    // and the line pauses before that frame ends, so no frame start is refused.
    begin_group();
    reconfigure(make_config(256, 3, 6, MODE_400GE));
    line_start(line_frame + 2);
    acquire("acquisition at 256 rows");
    wait_line_frames(1);
    segments_before = scoreboard.segments_started;
    scoreboard.window = 1'b1;
    ready_mode = READY_LOW;
    while (line_word < 8 * 200)
      @(posedge clk_line);
    line_active = 1'b0;
    read_register(ADDR_LINE_STATUS, status);
    if (status[1] != 1'b1)
      fail("no sticky overflow after rows were refused inside a frame");
    ready_mode = READY_HIGH;
    wait_egress_idle(100.0);
    line_active = 1'b1;
    wait_resumed(segments_before, 3000.0, "recovery after an overflow inside one frame");
    scoreboard.window = 1'b0;
    wait_line_frames(2);
    drain("256-row overflow", 200.0);
    read_register(ADDR_DROPPED_ROWS, dropped);
    read_register(ADDR_ROWS_WRITTEN, written);
    if (dropped[15:0] == 0 || dropped[15:0] >= 256)
      fail($sformatf("DROPPED_ROWS is %0d after refusals inside one 256-row frame", dropped[15:0]));
    expect_value("ROWS_WRITTEN + DROPPED_ROWS", written + dropped[15:0], model.rows_written);
    end_group("overflow inside one 256-row frame");
  endtask

  // ==========================================================================
  // Run: line reset alone
  // ==========================================================================

  task automatic line_reset_pulse(real width_ns);
    int          segments_before;
    real         asserted;
    real         released;
    logic [31:0] value;
    segments_before = scoreboard.segments_started;
    scoreboard.window = 1'b1;
    withdraw_allowed = 1'b1;
    rst_line_n = 1'b0;
    asserted = $realtime;
    if (width_ns >= 150.0) begin
      #30.0;
      read_register(ADDR_CONFIG_STATUS, value);
      expect_value("CONFIG_STATUS line in reset", value[2], 1);
      read_register(ADDR_ROWS_WRITTEN, value);
      expect_value("ROWS_WRITTEN read during a line reset", value, 0);
    end
    #(width_ns - ($realtime - asserted));
    rst_line_n = 1'b1;
    released = $realtime;
    model.clear_line_counters();
    read_register(ADDR_SOF_ERRORS, value);
    expect_value("SOF_ERRORS in the first cfg cycle after a line reset", value[15:0], 0);
    read_register(ADDR_LINE_STATUS, value);
    expect_value("overflow after a line reset", value[1], 0);
    if (line_active) begin
      wait_resumed(segments_before, 3000.0, $sformatf("line reset of %0.1f ns", width_ns));
      if (scoreboard.last_segment_capture < released)
        fail("stream resumed with a word captured before the line reset ended");
    end
    scoreboard.window = 1'b0;
    withdraw_allowed = 1'b0;
  endtask

  task automatic run_line_reset();
    frame_config_t value;

    value = make_config(64, 3, 6, MODE_400GE);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 200);

    line_start(1);
    acquire("acquisition at offset 200");
    wait_line_frames(3);

    begin_group();
    #(13.0 + $urandom_range(30, 0));
    line_reset_pulse(3.1);
    wait_line_frames(2);
    end_group("line reset 3 ns mid-traffic");

    begin_group();
    #(7.0 + $urandom_range(30, 0));
    line_reset_pulse(200.0);
    wait_line_frames(2);
    end_group("line reset 200 ns mid-traffic");

    // reset with the line gate closed
    begin_group();
    drain("before the line reset with the line down", 300.0);
    line_reset_pulse(20.0);
    #200.0;
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 32'h0);
    scoreboard.window = 1'b1;
    begin
      int segments_before;
      segments_before = scoreboard.segments_started;
      line_start(line_frame + 4);
      wait_resumed(segments_before, 3000.0, "line back after a line reset while down");
    end
    scoreboard.window = 1'b0;
    wait_line_frames(3);
    drain("after the line reset with the line down", 200.0);
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 32'h1);
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, 0);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, 0);
    expect_register("FRAME_ROWS", ADDR_FRAME_ROWS, 32'h7ff, 64);
    end_group("line reset with the line down");
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic core_reset_pulse(real width_ns, bit line_running);
    int          segments_before;
    real         asserted;
    logic [31:0] value;
    segments_before = scoreboard.segments_started;
    scoreboard.window = 1'b1;
    withdraw_allowed = 1'b1;
    ready_mode = READY_TOGGLE;
    ready_at_negedge = 1'b1;
    rst_core_n = 1'b0;
    asserted = $realtime;
    if (width_ns >= 150.0) begin
      #30.0;
      read_register(ADDR_CONFIG_STATUS, value);
      expect_value("CONFIG_STATUS core in reset", value[3], 1);
      read_register(ADDR_CLIENT_WORDS, value);
      expect_value("CLIENT_WORDS read during a core reset", value, 0);
    end
    #(width_ns - ($realtime - asserted));
    rst_core_n = 1'b1;
    read_register(ADDR_CORE_STATUS, value);
    expect_value("in_frame in the first cfg cycle after a core reset", value[0], 0);
    ready_mode = READY_HIGH;
    ready_at_negedge = 1'b0;
    if (line_running)
      wait_resumed(segments_before, 3000.0, $sformatf("core reset of %0.1f ns", width_ns));
    scoreboard.window = 1'b0;
    withdraw_allowed = 1'b0;
  endtask

  task automatic run_core_reset();
    frame_config_t value;

    value = make_config(64, 3, 6, MODE_4X100GE);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 77);

    line_start(1);
    acquire("4 x 100GbE acquisition at offset 77");
    wait_line_frames(3);

    // half a clk_core cycle, clear of both edges
    begin_group();
    @(posedge clk_core);
    #0.25;
    core_reset_pulse(0.5, 1'b1);
    wait_line_frames(2);
    end_group("core reset of half a cycle, 4 x 100GbE kept");

    begin_group();
    #(5.0 + $urandom_range(20, 0));
    core_reset_pulse(150.0, 1'b1);
    wait_line_frames(2);
    end_group("core reset 150 ns mid-traffic");

    // reset with the core gates closed
    begin_group();
    drain("before the core reset with the line down", 300.0);
    core_reset_pulse(20.0, 1'b0);
    #200.0;
    scoreboard.window = 1'b1;
    begin
      int segments_before;
      segments_before = scoreboard.segments_started;
      line_start(line_frame + 4);
      wait_resumed(segments_before, 3000.0, "line back after a core reset while down");
    end
    scoreboard.window = 1'b0;
    wait_line_frames(3);
    drain("after the core reset with the line down", 200.0);
    expect_register("CONTROL", ADDR_CONTROL, 32'h3, MODE_4X100GE);
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 32'h1);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd77, 15'h0, 1'b1});
    end_group("core reset with the line down");
  endtask

  // ==========================================================================
  // Run: cfg reset alone
  // ==========================================================================

  task automatic run_cfg_reset();
    frame_config_t value;
    logic [31:0]   read_value;

    value = default_config();
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 5);
    write_register(ADDR_LINE_GATE_HOLD, 20);
    write_register(ADDR_CORE_GATE_HOLD, 3);
    wait_config_landed();

    line_start(1);
    acquire("acquisition at offset 5");
    wait_line_frames(2);

    // mid-traffic with cfg_req low
    begin_group();
    scoreboard.window = 1'b1;
    withdraw_allowed = 1'b1;
    #(3.0 + $urandom_range(9, 0));
    rst_cfg_n = 1'b0;
    #30.0;
    rst_cfg_n = 1'b1;
    read_register(ADDR_LINE_GATE_HOLD, read_value);
    expect_value("LINE_GATE_HOLD in the first cfg cycle after a cfg reset", read_value[7:0], 8);
    expect_register("CORE_GATE_HOLD", ADDR_CORE_GATE_HOLD, 32'hff, 8);
    wait_config_landed();
    wait_line_frames(4);
    scoreboard.window = 1'b0;
    withdraw_allowed = 1'b0;
    wait_line_frames(3);
    end_group("cfg reset mid-traffic");

    // cfg reset with the gates closed
    begin_group();
    drain("before 4 x 100GbE at 64 rows", 100.0);
    reconfigure(make_config(64, 3, 6, MODE_4X100GE));
    line_start(line_frame + 2);
    acquire("4 x 100GbE at 64 rows");
    wait_line_frames(3);
    drain("before the cfg reset with the line down", 400.0);
    rst_cfg_n = 1'b0;
    fork
      read_register(ADDR_CONTROL, read_value);
      begin
        #40.0;
        rst_cfg_n = 1'b1;
      end
    join
    expect_value("CONTROL read that waited through a cfg reset", read_value[1:0], 0);
    wait_config_landed();
    use_config(default_config());
    line_start(line_frame + 3);
    acquire("default configuration after a cfg reset");
    wait_line_frames(4);
    drain("after the cfg reset", 200.0);
    expect_register("FRAME_ROWS", ADDR_FRAME_ROWS, 32'h7ff, 128);
    expect_register("PAD_WORDS", ADDR_PAD_WORDS, 32'h3f, 7);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd5, 15'h0, 1'b1});
    end_group("cfg reset with the line down, defaults in the fast domains");
  endtask

  // ==========================================================================
  // Run: ing_sof errors
  // ==========================================================================

  task automatic run_sof_errors();
    frame_config_t value;
    int            segments_before;

    value = make_config(64, 7, 6, MODE_400GE);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 150);

    line_start(1);
    acquire("acquisition at offset 150");
    wait_line_frames(2);

    // single errors leave the flywheel alone
    begin_group();
    #(20.0 + $urandom_range(20, 0));
    line_early_sof = 1'b1;
    wait_line_frames(2);
    line_late_sof = 1'b1;
    wait_line_frames(3);
    if (model.sof_errors != 2 || model.reloads != 0)
      fail($sformatf("bench made %0d ing_sof errors and %0d reloads, meant 2 and 0", model.sof_errors, model.reloads));
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, 0);
    end_group("early and late ing_sof");

    // 8 and 7 words a cycle across frame ends
    begin_group();
    line_pattern = PATTERN_FULL;
    wait_line_frames(6);
    line_pattern = PATTERN_SEVEN;
    wait_line_frames(6);
    line_pattern = PATTERN_NOMINAL;
    end_group("8 and 7 words a cycle across frame ends");

    // A short frame makes the next three ing_sof disagree.
    begin_group();
    line_truncate = 13;
    wait_line_frames(7);
    if (model.reloads != 1)
      fail($sformatf("model saw %0d reloads after the short frame", model.reloads));
    drain("after the tracker reload", 200.0);
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, model.reloads);
    expect_register("GAP_ROWS", ADDR_GAP_ROWS, 32'hffff, model.gap_rows);
    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
    expect_register("DISCARDED_WORDS", ADDR_DISCARDED_WORDS, 32'hffff, scoreboard.forced_discards);
    end_group("tracker reload after three ing_sof errors");

    // decoder restart mid-frame, 4 x 100GbE
    begin_group();
    reconfigure(make_config(64, 3, 6, MODE_4X100GE));
    line_start(line_frame + 2);
    acquire("4 x 100GbE acquisition");
    wait_line_frames(3);
    #(15.0 + $urandom_range(40, 0));
    line_stop_now();
    #50.0;
    segments_before = model.reloads;
    line_start(line_frame + 2);
    wait_line_frames(6);
    if (model.reloads != segments_before + 1)
      fail("the line drop did not give one tracker reload in the model");
    drain("after the mid-frame decoder restart", 200.0);
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, model.reloads);
    end_group("4 x 100GbE clients after a mid-frame decoder restart");
  endtask

  // ==========================================================================
  // Run: alignment offsets
  // ==========================================================================

  task automatic change_offset(int offset);
    int segments_before;
    line_stop_at_frame_end();
    #100.0;
    segments_before = scoreboard.segments_started;
    scoreboard.window = 1'b1;
    source.offset = offset;
    line_start(line_frame + 3);
    wait_resumed(segments_before, 4000.0, $sformatf("reacquisition at offset %0d", offset));
    scoreboard.window = 1'b0;
    wait_line_frames(3);
  endtask

  task automatic run_offsets();
    frame_config_t value;

    value = make_config(64, 3, 6, MODE_400GE);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 0);

    begin_group();
    line_start(1);
    acquire("acquisition at offset 0");
    wait_line_frames(3);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd0, 15'h0, 1'b1});
    end_group("offset 0");

    begin_group();
    change_offset(100);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd100, 15'h0, 1'b1});
    expect_register("OOF_EVENTS", ADDR_OOF_EVENTS, 32'hffff, model.oof_events);
    end_group("offset 100 after four missed FAW");

    begin_group();
    change_offset(511);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd511, 15'h0, 1'b1});
    expect_register("OOF_EVENTS", ADDR_OOF_EVENTS, 32'hffff, model.oof_events);
    if (model.oof_events != 2)
      fail($sformatf("model counted %0d out-of-frame events, meant 2", model.oof_events));
    drain("offset 511", 200.0);
    end_group("offset 511 after four missed FAW");

    // frame rows above 1023 and the largest pad
    begin_group();
    source.offset = 257;
    reconfigure(make_config(1040, 63, 6, MODE_400GE));
    line_pattern = PATTERN_FULL;
    line_start(line_frame + 2);
    acquire("acquisition at 1040 rows", 6000.0);
    wait_line_frames(1);
    drain("1040-row frames", 200.0);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd257, 15'h0, 1'b1});
    end_group("1040-row frames, 63 pad words, offset 257");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    frame_config_t value;
    logic [31:0]   pattern;
    logic [11:0]   unmapped [7];
    logic [11:0]   status_addresses [10];
    logic [31:0]   before_write;
    int            modes [4];
    logic [31:0]   read_value;
    int            segments_before;
    longint        words_at_clear;

    value = default_config();
    ready_mode = READY_HIGH;
    power_on(value, 333);

    // reset values
    begin_group();
    expect_register("VERSION", ADDR_VERSION, 32'hffff_ffff, VERSION_VALUE);
    expect_register("CONTROL", ADDR_CONTROL, 32'h3, 0);
    expect_register("FRAME_ROWS", ADDR_FRAME_ROWS, 32'h7ff, 128);
    expect_register("PAD_WORDS", ADDR_PAD_WORDS, 32'h3f, 7);
    expect_register("OTUC_COLUMNS", ADDR_OTUC_COLUMNS, 32'hf, 6);
    expect_register("LINE_GATE_HOLD", ADDR_LINE_GATE_HOLD, 32'hff, 8);
    expect_register("CORE_GATE_HOLD", ADDR_CORE_GATE_HOLD, 32'hff, 8);
    expect_register("CONFIG_STATUS", ADDR_CONFIG_STATUS, 32'hf, 0);
    expect_register("COUNTER_CLEAR", ADDR_COUNTER_CLEAR, 32'hffff_ffff, 0);
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 0);
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, 0);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, 0);
    expect_register("DROPPED_ROWS", ADDR_DROPPED_ROWS, 32'hffff, 0);
    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, 0);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h0000_0001, 0);
    expect_register("OOF_EVENTS", ADDR_OOF_EVENTS, 32'hffff, 0);
    expect_register("CLIENT_WORDS", ADDR_CLIENT_WORDS, 32'hffff_ffff, 0);
    expect_register("DISCARDED_WORDS", ADDR_DISCARDED_WORDS, 32'hffff, 0);
    expect_register("GAP_ROWS", ADDR_GAP_ROWS, 32'hffff, 0);
    end_group("reset values");

    // read-write fields, read-only registers, unmapped addresses
    begin_group();
    for (int i = 0; i < 3; i++) begin
      pattern = $urandom;
      write_register(ADDR_CONTROL, pattern);
      expect_register("CONTROL", ADDR_CONTROL, 32'h3, pattern);
      write_register(ADDR_FRAME_ROWS, pattern);
      expect_register("FRAME_ROWS", ADDR_FRAME_ROWS, 32'h7ff, pattern);
      write_register(ADDR_PAD_WORDS, pattern);
      expect_register("PAD_WORDS", ADDR_PAD_WORDS, 32'h3f, pattern);
      write_register(ADDR_OTUC_COLUMNS, pattern);
      expect_register("OTUC_COLUMNS", ADDR_OTUC_COLUMNS, 32'hf, pattern);
      write_register(ADDR_LINE_GATE_HOLD, pattern);
      expect_register("LINE_GATE_HOLD", ADDR_LINE_GATE_HOLD, 32'hff, pattern);
      write_register(ADDR_CORE_GATE_HOLD, pattern);
      expect_register("CORE_GATE_HOLD", ADDR_CORE_GATE_HOLD, 32'hff, pattern);
    end
    write_register(ADDR_VERSION, 32'h0);
    expect_register("VERSION after a write", ADDR_VERSION, 32'hffff_ffff, VERSION_VALUE);
    write_register(ADDR_SOF_ERRORS, 32'hffff);
    expect_register("SOF_ERRORS after a write", ADDR_SOF_ERRORS, 32'hffff, 0);
    write_register(ADDR_CLIENT_WORDS, 32'hffff_ffff);
    expect_register("CLIENT_WORDS after a write", ADDR_CLIENT_WORDS, 32'hffff_ffff, 0);
    unmapped = '{12'h009, 12'h00f, 12'h015, 12'h01f, 12'h025, 12'h100, 12'hfff};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffff_ffff);
      expect_register("unmapped address", unmapped[i], 32'hffff_ffff, 0);
    end
    end_group("access types and unmapped addresses");

    // The port stays idle for a while after each write, so that the port
    // monitor sees any cfg_ack that a write to a status address raises later
    // without a request.
    begin_group();
    status_addresses = '{ADDR_LINE_STATUS, ADDR_SOF_ERRORS, ADDR_RELOADS, ADDR_DROPPED_ROWS, ADDR_ROWS_WRITTEN,
                         ADDR_CORE_STATUS, ADDR_OOF_EVENTS, ADDR_CLIENT_WORDS, ADDR_DISCARDED_WORDS, ADDR_GAP_ROWS};
    foreach (status_addresses[i]) begin
      read_register(status_addresses[i], before_write);
      write_register(status_addresses[i], ~before_write);
      repeat (12) @(posedge clk_cfg);
      expect_register("status register after a write", status_addresses[i], 32'hffff_ffff, before_write);
    end
    end_group("writes to status addresses, port idle after");

    // traffic with the gate holds below their minimum
    begin_group();
    value = make_config(64, 3, 6, MODE_400GE);
    write_register(ADDR_LINE_GATE_HOLD, 1);
    write_register(ADDR_CORE_GATE_HOLD, 0);
    reconfigure(value);
    line_pattern = PATTERN_RANDOM;
    line_percent = 70;
    line_start(1);
    acquire("acquisition at offset 333");
    wait_line_frames(2);
    line_early_sof = 1'b1;
    wait_line_frames(2);
    end_group("traffic with gate holds 1 and 0");

    // The mode is written just after a frame start, so that the change lands
    // before the next frame.
    begin_group();
    modes = '{MODE_4X100GE, MODE_OTUC, 3, MODE_400GE};
    foreach (modes[i]) begin
      segments_before = scoreboard.segments_started;
      scoreboard.window = 1'b1;
      withdraw_allowed = 1'b1;
      value.client_mode = modes[i];
      wait_line_frames(1);
      model.set_config_after(value, $realtime + 60.0);
      source_next = value;
      source_pending = 1'b1;
      scoreboard.mode = effective_mode(value);
      write_register(ADDR_CONTROL, modes[i]);
      wait_config_landed();
      wait_resumed(segments_before, 3000.0, $sformatf("client mode %0d under traffic", modes[i]));
      scoreboard.window = 1'b0;
      withdraw_allowed = 1'b0;
      wait_line_frames(2);
    end
    end_group("client mode changes under traffic");

    // status reads, line down
    begin_group();
    drain("before the status reads", 300.0);
    expect_register("LINE_STATUS", ADDR_LINE_STATUS, 32'h3, 32'h1);
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, 0);
    expect_register("DROPPED_ROWS", ADDR_DROPPED_ROWS, 32'hffff, 0);
    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd333, 15'h0, 1'b1});
    expect_register("OOF_EVENTS", ADDR_OOF_EVENTS, 32'hffff, 0);
    expect_register("CLIENT_WORDS", ADDR_CLIENT_WORDS, 32'hffff_ffff, scoreboard.total_words);
    expect_register("GAP_ROWS", ADDR_GAP_ROWS, 32'hffff, model.gap_rows);
    read_register(ADDR_DISCARDED_WORDS, read_value);
    $display("DISCARDED_WORDS after four mode changes: %0d", read_value[15:0]);
    end_group("status reads with the line down");

    // counter clear, one domain at a time
    begin_group();
    write_register(ADDR_COUNTER_CLEAR, 32'h2);
    model.clear_core_counters();
    expect_register("CLIENT_WORDS after a core clear", ADDR_CLIENT_WORDS, 32'hffff_ffff, 0);
    expect_register("DISCARDED_WORDS after a core clear", ADDR_DISCARDED_WORDS, 32'hffff, 0);
    expect_register("GAP_ROWS after a core clear", ADDR_GAP_ROWS, 32'hffff, 0);
    expect_register("OOF_EVENTS after a core clear", ADDR_OOF_EVENTS, 32'hffff, 0);
    expect_register("SOF_ERRORS after a core clear", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
    write_register(ADDR_COUNTER_CLEAR, 32'h1);
    model.clear_line_counters();
    expect_register("SOF_ERRORS after a line clear", ADDR_SOF_ERRORS, 32'hffff, 0);
    expect_register("ROWS_WRITTEN after a line clear", ADDR_ROWS_WRITTEN, 32'hffff_ffff, 0);
    expect_register("COUNTER_CLEAR", ADDR_COUNTER_CLEAR, 32'hffff_ffff, 0);
    words_at_clear = scoreboard.total_words;
    line_start(line_frame + 2);
    wait_line_frames(2);
    line_truncate = 5;
    wait_line_frames(6);
    drain("after the counter clear", 200.0);
    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
    expect_register("CLIENT_WORDS", ADDR_CLIENT_WORDS, 32'hffff_ffff, scoreboard.total_words - words_at_clear);
    expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
    expect_register("RELOADS", ADDR_RELOADS, 32'hffff, model.reloads);
    expect_register("GAP_ROWS", ADDR_GAP_ROWS, 32'hffff, model.gap_rows);
    if (model.reloads != 1 || model.gap_rows != 1)
      fail($sformatf("bench made %0d reloads and %0d gap rows after the clear, meant 1 and 1",
                     model.reloads, model.gap_rows));
    end_group("counter clear, counting after it");

    // Status reads between the writes vary the number of cfg cycles in between.
    begin_group();
    for (int i = 0; i < 3; i++) begin
      write_register(ADDR_CORE_GATE_HOLD, 9 + i);
      write_register(ADDR_LINE_GATE_HOLD, 9 + i);
      wait_config_landed();
      expect_register("CLIENT_WORDS", ADDR_CLIENT_WORDS, 32'hffff_ffff, scoreboard.total_words - words_at_clear);
      expect_register("GAP_ROWS", ADDR_GAP_ROWS, 32'hffff, model.gap_rows);
      expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
      expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
    end
    end_group("configuration writes keep the counters");
  endtask

  // ==========================================================================
  // Run: controller configuration chain
  // ==========================================================================

  task automatic tck_pulse();
    #(TCK_HALF_NS);
    tck_scan = 1'b1;
    #(TCK_HALF_NS);
    tck_scan = 1'b0;
  endtask

  task automatic scan_shift(logic bit_value);
    scan_in[31] = bit_value;
    tck_pulse();
  endtask

  // register access on tck_scan
  // In test mode the cfg domain runs on tck_scan, so the access is clocked
  // by the bench here and the port monitor, which samples clk_cfg, is off.
  task automatic scan_cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    int waited;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    waited = 0;
    while (!cfg_ack && waited < CFG_TIMEOUT) begin
      tck_pulse();
      waited++;
    end
    if (!cfg_ack)
      fail($sformatf("no cfg_ack on tck_scan for %s of 0x%03h", write ? "write" : "read", address));
    result = cfg_rdata;

    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack && waited < CFG_TIMEOUT) begin
      tck_pulse();
      waited++;
    end
    if (cfg_ack)
      fail($sformatf("cfg_ack stuck high on tck_scan after access to 0x%03h", address));
  endtask

  // The cfg mux selects on test_mode, so test_mode moves only while clk_cfg
  // and tck_scan are both low.
  task automatic set_test_mode(logic value);
    @(negedge clk_cfg);
    #(CFG_HALF_NS / 2.0);
    test_mode = value;
  endtask

  function automatic logic chain_bit(int chain, int shift);
    logic [31:0] mixed;
    mixed = mix32(chain, shift);
    return mixed[9];
  endfunction

  // Loads every chain, with bits B and A last on chain 31. Chains 0 to 30
  // must either all read low (not stitched) or each repeat its own input
  // after as many shifts as it holds flops, inverted when that count is odd.
  task automatic load_chains(logic bit_b, logic bit_a);
    logic [30:0] sent [CHAIN_SHIFTS];
    logic [30:0] seen [CHAIN_SHIFTS];
    int          tied;
    int          length;
    bit          match;
    string       lengths;

    // shift
    scan_en = 1'b1;
    for (int i = 0; i < CHAIN_SHIFTS; i++) begin
      for (int c = 0; c < 31; c++)
        sent[i][c] = chain_bit(c, i);
      scan_in[30:0] = sent[i];
      scan_in[31] = (i == CHAIN_SHIFTS - 2) ? bit_b : (i == CHAIN_SHIFTS - 1) ? bit_a : 1'b0;
      tck_pulse();
      seen[i] = scan_out[30:0];
    end
    scan_in = '0;
    if (scan_out[31] !== bit_b)
      fail($sformatf("scan_out[31] is %b after the load, expected bit B %b", scan_out[31], bit_b));

    // chain ends
    tied = 0;
    lengths = "";
    for (int c = 0; c < 31; c++) begin
      match = 1'b1;
      for (int i = 0; i < CHAIN_SHIFTS; i++)
        if (seen[i][c] !== 1'b0)
          match = 1'b0;
      if (match) begin
        tied++;
        continue;
      end
      length = 0;
      for (int flops = 1; flops <= CHAIN_LIMIT && length == 0; flops++) begin
        match = 1'b1;
        for (int i = flops - 1; i < CHAIN_SHIFTS && match; i++)
          if (seen[i][c] !== (sent[i + 1 - flops][c] ^ flops[0]))
            match = 1'b0;
        if (match)
          length = flops;
      end
      if (length == 0)
        fail($sformatf("scan_out[%0d] does not repeat scan_in[%0d] within %0d shifts", c, c, CHAIN_LIMIT));
      lengths = {lengths, $sformatf(" %0d", length)};
    end
    chains_stitched = (tied == 0);
    if (tied == 31)
      $display("chains 0 to 30 not stitched, scan_out[30:0] low");
    else if (tied == 0)
      $display("chain lengths:%s", lengths);
    else
      fail($sformatf("%0d of the 31 chain outputs are low throughout the load, the others follow their inputs",
                     tied));
  endtask

  // egress updates in one capture
  task automatic count_capture_updates(output int updates);
    logic [512:0] last;
    updates = 0;
    last = {egr_valid, egr_data};
    scan_en = 1'b0;
    repeat (40) begin
      @(core_sample);
      if ({egr_valid, egr_data} != last)
        updates++;
      last = {egr_valid, egr_data};
    end
  endtask

  task automatic run_scan();
    logic [63:0]   pattern;
    logic          bit_a;
    logic          bit_b;
    int            updates;
    logic [31:0]   status;
    frame_config_t value;

    // Bits B = 1 and A = 0 go in with a whole load before power-up, with the
    // resets held. A shift after the traffic would move the datapath flops
    // of a stitched netlist and leave the egress in a state that the bench
    // cannot know, so the capture below follows the traffic without a shift.
    begin_group();
    set_test_mode(1'b1);
    #20.0;
    load_chains(1'b1, 1'b0);
    #(TCK_HALF_NS);
    scan_en = 1'b0;
    #40.0;
    set_test_mode(1'b0);
    end_group("chain load");

    value = make_config(64, 3, 6, MODE_400GE);
    line_pattern = PATTERN_NOMINAL;
    ready_mode = READY_HIGH;
    power_on(value, 45);

    // rows held behind a stalled egress
    line_start(1);
    acquire("acquisition before test mode");
    wait_line_frames(1);
    scoreboard.window = 1'b1;
    ready_mode = READY_LOW;
    #80.0;
    line_active = 1'b0;
    #20.0;
    checks_on = 1'b0;
    set_test_mode(1'b1);
    #20.0;

    // With B = 1 from the load, scan_en rises and falls without a shift, and
    // each capture pulse moves the held words one place at the egress.
    begin_group();
    scan_en = 1'b1;
    #20.0;
    if (scan_out[31] !== 1'b1)
      fail("bit B is not 1 in test mode after the load");
    ready_mode = READY_HIGH;
    #20.0;
    count_capture_updates(updates);
    expect_value("egress updates in a capture with the core at-speed bit set", updates, 2);
    scan_en = 1'b1;
    scan_shift(1'b0);
    scan_shift(1'b0);
    #20.0;
    count_capture_updates(updates);
    expect_value("egress updates in a capture with the core at-speed bit clear", updates, 0);
    end_group("capture pulses of the core controller");

    // Both at-speed bits are now clear, so neither fast domain gets a clock
    // and no configuration transfer can land. A cfg reset on tck_scan makes
    // cfg send the defaults to both domains, which must stay pending.
    begin_group();
    rst_cfg_n = 1'b0;
    repeat (2) tck_pulse();
    rst_cfg_n = 1'b1;
    repeat (30) tck_pulse();
    scan_cfg_access(1'b0, ADDR_CONFIG_STATUS, 32'h0, status);
    expect_value("CONFIG_STATUS pending bits in capture with both at-speed bits clear", status[1:0], 2'b11);
    repeat (30) tck_pulse();
    scan_cfg_access(1'b0, ADDR_CONFIG_STATUS, 32'h0, status);
    expect_value("CONFIG_STATUS pending bits 30 cycles later", status[1:0], 2'b11);
    end_group("no transfer lands without a fast clock");

    // shift
    begin_group();
    #20.0;
    scan_en = 1'b1;
    pattern = {$urandom, $urandom};
    pattern[3:0] = 4'b0110;
    for (int i = 0; i < 64; i++) begin
      scan_shift(pattern[i]);
      if (i >= 1 && scan_out[31] !== pattern[i - 1])
        fail($sformatf("scan_out[31] is %b after shift %0d, expected %b", scan_out[31], i, pattern[i - 1]));
      if (!chains_stitched && scan_out[30:0] !== '0)
        fail($sformatf("scan_out[30:0] is 0x%08h on unstitched chains, expected 0", scan_out[30:0]));
    end
    bit_a = pattern[63];
    bit_b = pattern[62];
    end_group("controller chain shifts A then B");

    // hold without scan_en
    begin_group();
    scan_en = 1'b0;
    scan_in[31] = !bit_a;
    repeat (4) tck_pulse();
    scan_en = 1'b1;
    if (scan_out[31] !== bit_b)
      fail("controller chain moved with scan_en low");
    scan_shift(!bit_a);
    if (scan_out[31] !== bit_a)
      fail("bit A did not move to scan_out[31]");
    scan_en = 1'b0;
    scan_in[31] = 1'b0;
    end_group("controller chain holds with scan_en low");

    // back to functional mode
    begin_group();
    #20.0;
    set_test_mode(1'b0);
    rst_line_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #40.0;
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    #50.0;
    checks_on = 1'b1;
    model = new();
    scoreboard = new(model);
    use_config(value);
    write_config(value);
    wait_config_landed();
    line_start(line_frame + 2);
    acquire("acquisition after scan");
    wait_line_frames(4);
    end_group("functional mode after scan");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    source = new();
    model = new();
    scoreboard = new(model);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = CORE_PERIOD_NS;
    $display("run %s, clk_core period %0.3f ns (period_ns %0.3f given)", test_name, CORE_PERIOD_NS, period_ns);

    case (test_name)
      "workload":     run_workload();
      "quad100":      run_quad100();
      "otuc":         run_otuc();
      "backpressure": run_backpressure();
      "overflow":     run_overflow();
      "line_reset":   run_line_reset();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "sof_errors":   run_sof_errors();
      "offsets":      run_offsets();
      "registers":    run_registers();
      "scan":         run_scan();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
