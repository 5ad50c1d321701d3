// ----------------------------------------------------------------------------
// map_order_tb.sv
// Frame-map order under resets, writes and back-pressure
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module map_order_tb;

  import rfa_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real LINE_PERIOD = 1.064;
  localparam real CORE_PERIOD = 1.000;
  localparam real CFG_PERIOD  = 8.000;
  localparam real TCK_PERIOD  = 10.000;
  localparam real FLOW_NS     = 20000.0;
  localparam real EVENT_NS    = 2000.0;
  localparam real WATCHDOG_NS = 400000.0;

  localparam int FLOW_WORDS   = 32;
  localparam int ACK_CYCLES   = 400;
  localparam int SETTLE_READS = 200;
  localparam int BACKLOG_ROWS = 64;
  localparam int SHOWN_FAILS  = 40;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                      clk_line   = 1'b0;
  logic                      clk_core   = 1'b0;
  logic                      clk_cfg    = 1'b0;
  logic                      tck_scan   = 1'b0;
  logic                      rst_line_n = 1'b1;
  logic                      rst_core_n = 1'b1;
  logic                      rst_cfg_n  = 1'b1;
  logic [ROW_BITS-1:0]       ing_data   = '0;
  logic [LANES-1:0]          ing_valid  = '0;
  logic                      ing_sof    = 1'b0;
  logic [ROW_BITS-1:0]       egr_data;
  logic                      egr_valid;
  logic                      egr_sof;
  logic [1:0]                egr_client;
  logic                      egr_ready  = 1'b1;
  logic                      cfg_req    = 1'b0;
  logic                      cfg_we     = 1'b0;
  logic [11:0]               cfg_addr   = '0;
  logic [31:0]               cfg_wdata  = '0;
  logic [31:0]               cfg_rdata;
  logic                      cfg_ack;
  logic                      test_mode  = 1'b0;
  logic                      scan_en    = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in    = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_phase = 0.25;

  always #(LINE_PERIOD / 2.0) clk_line = !clk_line;
  always #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
  always #(TCK_PERIOD / 2.0) tck_scan = !tck_scan;

  initial begin
    void'($value$plusargs("core_phase=%f", core_phase));
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  rfa dut (.*);

  // ==========================================================================
  // Failure record
  // ==========================================================================

  int    errors = 0;
  string phase  = "power-up";

  // The kind is the second word of the line, which the run script sorts by.
  task automatic fail(string kind, string message);
    errors++;
    if (errors <= SHOWN_FAILS) begin
      $display("FAIL %s at %0.3f ns (%s): %s", kind, $realtime, phase, message);
    end
  endtask

  task automatic note(string message);
    $display("%10.3f ns (%s) %s", $realtime, phase, message);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;

    @(posedge clk_cfg);
    #1.0;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;

    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_CYCLES);
    if (cfg_ack !== 1'b1) begin
      fail("no_ack", $sformatf("no acknowledge for 0x%03h in %0d cfg cycles", address, ACK_CYCLES));
    end
    result = cfg_rdata;

    @(posedge clk_cfg);
    #1.0;
    cfg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_CYCLES);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, '0, value);
  endtask

  // Host that lowers the request as soon as it sees the acknowledge, the
  // fastest legal four-phase handshake. With at_once it raises the request
  // without waiting for a cfg edge, right behind the previous access.
  task automatic fast_write(logic [11:0] address, logic [31:0] data, bit at_once = 1'b0);
    if (!at_once) begin
      @(posedge clk_cfg);
      #1.0;
    end
    cfg_we    = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    wait (cfg_ack === 1'b1);
    #1.0;
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
    #1.0;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // One full row per line cycle, with the FAW in word 0 of each frame of
  // frame_rows rows.
  logic traffic     = 1'b0;
  int   frame_rows  = DEFAULT_FRAME_ROWS;
  int   line_cycle  = 0;
  int   frame_count = 0;

  always @(negedge clk_line) begin
    if (traffic) begin
      ing_valid <= '1;
      ing_sof   <= (line_cycle == 0);
      ing_data  <= (line_cycle == 0) ? {384'd0, 32'(frame_count), 32'(frame_rows), FAW}
                                     : {480'd0, 32'(line_cycle)};
      if (line_cycle >= frame_rows - 1) begin
        line_cycle  <= 0;
        frame_count <= frame_count + 1;
      end else begin
        line_cycle <= line_cycle + 1;
      end
    end else begin
      ing_valid  <= '0;
      ing_sof    <= 1'b0;
      ing_data   <= '0;
      line_cycle <= 0;
    end
  end

  int egress_words = 0;

  always @(posedge clk_core) begin
    if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
      egress_words++;
    end
  end

  // ==========================================================================
  // Row map
  // ==========================================================================

  // Each buffer row keeps the frame length the line wrote it with and the
  // time it was written. A row the core takes must match the core's frame
  // length and must be younger than the core's last change of a valid map.
  int      row_frame_rows [BUFFER_ROWS];
  realtime row_written_at [BUFFER_ROWS];
  int      issued_address = -1;
  int      rows_checked   = 0;
  int      rows_bad       = 0;

  wire [23:0] core_map = {dut.core_config.client_mode, dut.core_config.frame_rows,
                          dut.core_config.pad_words, dut.core_config.otuc_columns};

  logic [23:0] core_valid_map;
  bit          core_valid_map_known = 1'b0;
  realtime     core_map_changed_at  = 0.0;

  initial begin
    for (int row = 0; row < BUFFER_ROWS; row++) begin
      row_frame_rows[row] = -1;
      row_written_at[row] = 0.0;
    end
  end

  always @(posedge dut.clk_line_gated) begin
    if (dut.rst_line === 1'b0 && dut.u_ingress.complete_a === 1'b1 && dut.u_ingress.flush === 1'b0) begin
      row_frame_rows[dut.u_ingress.row_ptr[6:0]] = dut.u_ingress.frame_rows_used;
      row_written_at[dut.u_ingress.row_ptr[6:0]] = $realtime;
    end
  end

  always @(posedge dut.clk_core_pipe) begin
    if (dut.rst_core === 1'b0 && dut.u_lane_buffers.rd_valid === 1'b1 && dut.core_pipe_restart === 1'b0) begin
      rows_checked++;
      if (issued_address >= 0 && row_frame_rows[issued_address] != int'(dut.core_config.frame_rows)) begin
        rows_bad++;
        if (rows_bad <= 5) begin
          fail("row_map", $sformatf("core takes row %0d written with %0d rows under a core map of %0d rows",
                                    issued_address, row_frame_rows[issued_address], dut.core_config.frame_rows));
        end
      end else if (issued_address >= 0 && row_written_at[issued_address] < core_map_changed_at) begin
        rows_bad++;
        if (rows_bad <= 5) begin
          fail("row_map", $sformatf("core takes row %0d written at %0.3f ns, before its map changed at %0.3f ns",
                                    issued_address, row_written_at[issued_address], core_map_changed_at));
        end
      end
    end
    if (dut.u_lane_buffers.read_issue === 1'b1) begin
      issued_address = dut.u_lane_buffers.read_addr;
    end
  end

  // The first valid map after power-up is no change. A map that returns
  // unchanged after a core reset is none either.
  always @(posedge clk_core) begin
    #0.01;
    if (dut.rst_core === 1'b0 && dut.core_config_valid === 1'b1) begin
      if (core_valid_map_known && core_map !== core_valid_map) begin
        core_map_changed_at = $realtime;
      end
      core_valid_map       = core_map;
      core_valid_map_known = 1'b1;
    end
  end

  // ==========================================================================
  // Core map changes
  // ==========================================================================

  // The core map may change only in a core reset, at the first landing after
  // it, or at a landing that carries the restart.
  logic [23:0] core_map_before;
  bit          armed      = 1'b0;
  bit          core_fresh = 1'b1;

  always @(posedge clk_core) begin
    #0.01;
    if (dut.rst_core === 1'b1) begin
      core_fresh = 1'b1;
    end else if (core_map !== core_map_before) begin
      if (armed && !core_fresh && dut.u_regs.core_received_restart !== 1'b1) begin
        fail("restart", $sformatf("core map changed from %h to %h without a restart", core_map_before, core_map));
      end
      core_fresh = 1'b0;
    end
    if (dut.rst_core === 1'b0 && dut.core_config_valid === 1'b1) begin
      core_fresh = 1'b0;
    end
    core_map_before = core_map;
  end

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  // egress and register port low from the first edge of their reset
  int core_reset_edges = 0;
  int cfg_reset_edges  = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    #0.05;
    if (core_reset_edges >= 1 && rst_core_n === 1'b0
        && (egr_valid !== 1'b0 || egr_sof !== 1'b0 || egr_client !== 2'd0)) begin
      fail("reset_port", $sformatf("egress %b/%b/%0d at core edge %0d of a core reset",
                                   egr_valid, egr_sof, egr_client, core_reset_edges));
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n === 1'b0) begin
      cfg_reset_edges++;
    end else begin
      cfg_reset_edges = 0;
    end
    #0.05;
    if (cfg_reset_edges >= 1 && rst_cfg_n === 1'b0 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)) begin
      fail("reset_port", $sformatf("cfg_ack %b cfg_rdata %h at cfg edge %0d of a cfg reset",
                                   cfg_ack, cfg_rdata, cfg_reset_edges));
    end
  end

  // ==========================================================================
  // Trace
  // ==========================================================================

  bit trace = 1'b0;

  always @(dut.line_config_valid) begin
    if (trace) note($sformatf("line_config_valid %b, line rows %0d", dut.line_config_valid, dut.line_config.frame_rows));
  end

  always @(dut.core_config_valid) begin
    if (trace) note($sformatf("core_config_valid %b, core rows %0d", dut.core_config_valid, dut.core_config.frame_rows));
  end

  always @(posedge clk_line) begin
    if (trace && dut.u_regs.u_line_config.land === 1'b1) begin
      note($sformatf("line lands word %h", dut.u_regs.u_line_config.config_copy));
    end
  end

  always @(posedge clk_core) begin
    if (trace && dut.u_regs.u_core_config.land === 1'b1) begin
      note($sformatf("core lands word %h", dut.u_regs.u_core_config.config_copy));
    end
  end

  always @(dut.rst_line) if (trace) note($sformatf("rst_line %b", dut.rst_line));
  always @(dut.rst_core) if (trace) note($sformatf("rst_core %b", dut.rst_core));
  always @(dut.rst_cfg)  if (trace) note($sformatf("rst_cfg %b", dut.rst_cfg));

  // ==========================================================================
  // Steps
  // ==========================================================================

  // With +por the resets are asserted 1 ps after time 0, ahead of every
  // clock edge. A change at time 0 itself is not seen as an edge by every
  // simulator, and the reset synchronizers would keep their random values.
  initial begin
    if ($test$plusargs("por")) begin
      #0.001;
      rst_line_n = 1'b0;
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
    end
  end

  task automatic power_up();
    #(2.0 * CFG_PERIOD);
    rst_line_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #50.0;
    @(posedge clk_cfg);
    #0.5;
    rst_line_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
  endtask

  task automatic assert_reset(string domain);
    if (domain == "line" || domain == "all") rst_line_n = 1'b0;
    if (domain == "core" || domain == "all") rst_core_n = 1'b0;
    if (domain == "cfg" || domain == "all") rst_cfg_n = 1'b0;
  endtask

  task automatic release_resets();
    rst_line_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
  endtask

  task automatic pulse_reset(string domain, real width);
    assert_reset(domain);
    #(width);
    release_resets();
  endtask

  task automatic set_frame_rows(int rows);
    write_register(ADDR_FRAME_ROWS, rows);
    frame_rows = rows;
  endtask

  // Both pending bits and both reset bits of CONFIG_STATUS low, and then
  // neither fast domain may still wait for its configuration.
  task automatic settle();
    logic [31:0] status;
    int          reads;

    reads = 0;
    do begin
      read_register(ADDR_CONFIG_STATUS, status);
      reads++;
    end while (status[3:0] != 4'd0 && reads < SETTLE_READS);
    if (status[3:0] != 4'd0) begin
      fail("config_status", $sformatf("CONFIG_STATUS stays %h after %0d reads", status, SETTLE_READS));
    end else if (dut.line_config_valid !== 1'b1 || dut.core_config_valid !== 1'b1) begin
      fail("config_status", $sformatf("CONFIG_STATUS reads 0 with the configuration valid line %b core %b",
                                      dut.line_config_valid, dut.core_config_valid));
    end
  endtask

  // A stop with the line configuration invalid is a line held for good.
  task automatic expect_flow(string label);
    int  start;
    real waited;

    start  = egress_words;
    waited = 0.0;
    while (egress_words < start + FLOW_WORDS && waited < FLOW_NS) begin
      #1.0;
      waited += 1.0;
    end
    if (egress_words < start + FLOW_WORDS) begin
      fail(dut.line_config_valid !== 1'b1 ? "line_held" : "traffic_stuck",
           $sformatf("%s: %0d egress words in %0.0f ns, line valid %b core valid %b, line rows %0d core rows %0d",
                     label, egress_words - start, FLOW_NS, dut.line_config_valid, dut.core_config_valid,
                     dut.line_config.frame_rows, dut.core_config.frame_rows));
    end
  endtask

  // Wait for one stage of a map change, or give up after EVENT_NS. The flag
  // is static because Verilator takes no task output written in a fork.
  bit stage_seen;

  task automatic wait_stage(string stage, output bit seen);
    stage_seen = 1'b0;
    fork
      begin
        case (stage)
          "line_land":  @(posedge dut.u_regs.u_line_config.land);
          "core_start": @(posedge dut.u_regs.core_started);
          "core_land":  @(posedge dut.u_regs.u_core_config.land);
          "flush":      @(posedge dut.u_lane_buffers.line_ack);
          "release":    @(posedge dut.line_config_valid);
          default:      fail("stage", $sformatf("unknown stage %s", stage));
        endcase
        stage_seen = 1'b1;
      end
      begin
        #(EVENT_NS);
      end
    join_any
    disable fork;
    seen = stage_seen;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // map changes under traffic
  task automatic run_traffic();
    set_frame_rows(96);
    expect_flow("after 128 to 96 rows");
    set_frame_rows(112);
    expect_flow("after 96 to 112 rows");
  endtask

  // A change with the buffers full behind a stopped egress. From 64 to 128
  // rows it is the case of RFA Design Review, E7.
  task automatic run_backlog();
    int from_rows;
    int to_rows;
    int held;

    from_rows = 128;
    to_rows   = 96;
    void'($value$plusargs("from=%d", from_rows));
    void'($value$plusargs("to=%d", to_rows));
    if (from_rows != frame_rows) begin
      set_frame_rows(from_rows);
      expect_flow("before the backlog");
    end

    egr_ready = 1'b0;
    #200.0;
    held = int'(dut.u_ingress.rows_held);
    if (held < BACKLOG_ROWS) begin
      fail("backlog", $sformatf("%0d rows in the buffers, expected at least %0d", held, BACKLOG_ROWS));
    end
    note($sformatf("%0d rows in the buffers at the write", held));
    set_frame_rows(to_rows);
    #200.0;
    egr_ready = 1'b1;
    expect_flow("after a change with a backlog");
  endtask

  // two changes in quick succession, from a slow and from a fast host
  task automatic run_quick();
    if ($test$plusargs("fast")) begin
      fast_write(ADDR_FRAME_ROWS, 96);
      fast_write(ADDR_FRAME_ROWS, 112);
    end else begin
      write_register(ADDR_FRAME_ROWS, 96);
      write_register(ADDR_FRAME_ROWS, 112);
    end
    frame_rows = 112;
    expect_flow("after two quick changes");
  endtask

  // changes of the map fields other than FRAME_ROWS, and a rewrite of it
  task automatic run_fields();
    write_register(ADDR_PAD_WORDS, 5);
    expect_flow("after PAD_WORDS");
    write_register(ADDR_FRAME_ROWS, frame_rows);
    expect_flow("after an unchanged FRAME_ROWS");
    write_register(ADDR_CONTROL, MODE_4X100GE);
    expect_flow("after CONTROL to 4x100GbE");
    write_register(ADDR_CONTROL, MODE_OTUC);
    expect_flow("after CONTROL to OTUC");
    write_register(ADDR_OTUC_COLUMNS, 4);
    expect_flow("after OTUC_COLUMNS");
    write_register(ADDR_CONTROL, MODE_400GE);
    expect_flow("after CONTROL to 400GbE");
  endtask

  // map changes with the line down and every root gate closed
  task automatic run_idle();
    traffic = 1'b0;
    #600.0;
    if (dut.u_clocking.line_enable !== 1'b0 || dut.u_clocking.core_pipe_enable !== 1'b0
        || dut.u_clocking.core_egress_enable !== 1'b0 || dut.u_clocking.cfg_enable !== 1'b0) begin
      fail("gates", $sformatf("root gate enables line %b core pipe %b core egress %b cfg %b before the change",
                              dut.u_clocking.line_enable, dut.u_clocking.core_pipe_enable,
                              dut.u_clocking.core_egress_enable, dut.u_clocking.cfg_enable));
    end
    set_frame_rows(96);
    settle();
    #600.0;
    if (dut.line_config_valid !== 1'b1 || dut.core_config_valid !== 1'b1) begin
      fail("line_held", "configuration invalid after a change with the line down");
    end
    write_register(ADDR_PAD_WORDS, 3);
    settle();
    #600.0;
    if (dut.line_config_valid !== 1'b1) begin
      fail("line_held", "line held after a PAD_WORDS change with the line down");
    end
    traffic = 1'b1;
    expect_flow("after changes with the line down");
  endtask

  // cfg reset with a backlog under a map other than the defaults
  task automatic run_cfg_reset_backlog();
    set_frame_rows(96);
    expect_flow("under 96 rows");
    egr_ready = 1'b0;
    #120.0;
    rst_cfg_n = 1'b0;
    #30.0;
    egr_ready = 1'b1;
    #20.0;
    rst_cfg_n = 1'b1;
    frame_rows = DEFAULT_FRAME_ROWS;
  endtask

  // counter clear that reaches the line while it waits for the core
  task automatic run_clear_while_held();
    int before_release;
    int after_release;

    rst_core_n = 1'b0;
    set_frame_rows(96);
    #100.0;
    write_register(ADDR_COUNTER_CLEAR, 1);
    #100.0;
    before_release = int'(dut.u_ingress.rows_written);
    if (before_release == 0) begin
      fail("counters", "line counters cleared while the line waits");
    end
    rst_core_n = 1'b1;
    settle();
    #50.0;
    after_release = int'(dut.u_ingress.rows_written);
    if (after_release >= before_release) begin
      fail("counters", $sformatf("ROWS_WRITTEN %0d after the release, %0d before it: the clear did not act",
                                 after_release, before_release));
    end
  endtask

  task automatic run_clear_map();
    write_register(ADDR_COUNTER_CLEAR, 3);
    set_frame_rows(96);
    expect_flow("after a clear and a change");
  endtask

  // A map write right behind another transfer, then a burst of writes
  task automatic run_transfer_then_map();
    string first;

    first = "line";
    void'($value$plusargs("first=%s", first));
    case (first)
      "line":  fast_write(ADDR_LINE_GATE_HOLD, 12);
      "core":  fast_write(ADDR_CORE_GATE_HOLD, 12);
      default: fast_write(ADDR_COUNTER_CLEAR, 3);
    endcase
    fast_write(ADDR_FRAME_ROWS, 96);
    frame_rows = 96;
    settle();
    expect_flow("after a transfer and a change");

    fast_write(ADDR_FRAME_ROWS, 112);
    fast_write(ADDR_FRAME_ROWS, 120);
    fast_write(ADDR_COUNTER_CLEAR, 3);
    fast_write(ADDR_CONTROL, MODE_400GE);
    fast_write(ADDR_PAD_WORDS, 7);
    frame_rows = 120;
  endtask

  // A core transfer, a map write right behind it, and a short core reset a
  // set time after the line lands the map. The reset can catch the core
  // transfer in flight, which then lands again with the old map.
  task automatic run_gate_then_map();
    real delay;
    real width;
    int  lead;

    delay = 0.0;
    width = 0.3;
    lead  = 0;
    void'($value$plusargs("delay=%f", delay));
    void'($value$plusargs("width=%f", width));
    void'($value$plusargs("lead=%d", lead));
    #(lead);
    fork
      begin
        fast_write(ADDR_CORE_GATE_HOLD, 12);
        fast_write(ADDR_FRAME_ROWS, 96, 1'b1);
      end
      begin
        bit seen;
        wait_stage("line_land", seen);
        if (!seen) fail("stage", "no line landing");
        #(delay);
        pulse_reset("core", width);
      end
    join
    frame_rows = 96;
  endtask

  // One reset at one stage of a map change, and a second one at a later
  // stage when +again is given. At stage before, the reset is asserted
  // delay ns ahead of the write and released width ns after the write starts.
  task automatic run_stage();
    string domain;
    string stage;
    real   delay;
    real   width;
    int    lead;
    string again;
    string again_stage;
    real   again_delay;
    real   again_width;
    bit    seen;

    domain      = "core";
    stage       = "line_land";
    delay       = 0.0;
    width       = 20.0;
    lead        = 0;
    again       = "";
    again_stage = "core_land";
    again_delay = 0.0;
    again_width = 5.0;
    void'($value$plusargs("domain=%s", domain));
    void'($value$plusargs("stage=%s", stage));
    void'($value$plusargs("delay=%f", delay));
    void'($value$plusargs("width=%f", width));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("again=%s", again));
    void'($value$plusargs("again_stage=%s", again_stage));
    void'($value$plusargs("again_delay=%f", again_delay));
    void'($value$plusargs("again_width=%f", again_width));

    if ($test$plusargs("second")) begin
      set_frame_rows(96);
      expect_flow("first change");
    end
    #(lead);
    phase = $sformatf("%s reset at %s+%0.2f", domain, stage, delay);

    if (stage == "before") begin
      assert_reset(domain);
      #(delay);
      fork
        write_register(ADDR_FRAME_ROWS, 112);
        begin
          #(width);
          release_resets();
        end
      join
    end else begin
      fork
        write_register(ADDR_FRAME_ROWS, 112);
        begin
          wait_stage(stage, seen);
          if (!seen) begin
            fail("stage", $sformatf("no %s within %0.0f ns of the write", stage, EVENT_NS));
          end else begin
            #(delay);
            pulse_reset(domain, width);
          end
        end
      join
    end

    if (again != "") begin
      wait_stage(again_stage, seen);
      if (seen) begin
        #(again_delay);
        pulse_reset(again, again_width);
      end
    end
  endtask

  // random mix of map writes, other writes, resets and back-pressure
  task automatic run_random();
    int    events;
    int    seed;
    int    kind;
    int    value;
    string domain;
    real   width;

    events = 12;
    seed   = 1;
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int event_index = 0; event_index < events; event_index++) begin
      kind = $urandom_range(0, 13);
      #($urandom_range(0, 400) / 10.0);
      case (kind)
        0, 1, 2: begin
          value = 96 + 8 * $urandom_range(0, 4);
          if (trace) note($sformatf("write FRAME_ROWS %0d", value));
          fast_write(ADDR_FRAME_ROWS, value);
        end
        3: begin
          value = $urandom_range(5, 9);
          if (trace) note($sformatf("write PAD_WORDS %0d", value));
          fast_write(ADDR_PAD_WORDS, value);
        end
        4: begin
          if (trace) note("write both gate holds");
          fast_write(ADDR_LINE_GATE_HOLD, $urandom_range(2, 20));
          fast_write(ADDR_CORE_GATE_HOLD, $urandom_range(2, 20));
        end
        5: begin
          if (trace) note("write COUNTER_CLEAR");
          fast_write(ADDR_COUNTER_CLEAR, $urandom_range(1, 3));
        end
        6: begin
          egr_ready = !egr_ready;
        end
        12: begin
          value = $urandom_range(0, 2);
          if (trace) note($sformatf("write CONTROL %0d", value));
          fast_write(ADDR_CONTROL, value);
        end
        13: begin
          value = $urandom_range(1, 8);
          if (trace) note($sformatf("write OTUC_COLUMNS %0d", value));
          fast_write(ADDR_OTUC_COLUMNS, value);
        end
        default: begin
          domain = (kind == 7) ? "line" : (kind <= 9) ? "core" : (kind == 10) ? "cfg" : "all";
          width  = $urandom_range(1, 300) / 10.0;
          if (trace) note($sformatf("%s reset for %0.1f ns", domain, width));
          pulse_reset(domain, width);
        end
      endcase
    end
    egr_ready = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test = "traffic";

  // Every run ends with the transfers done, traffic moving and the line and
  // core copies equal to the registers.
  task automatic finish_run();
    logic [31:0] mode;
    logic [31:0] rows;
    logic [31:0] pad;
    logic [31:0] columns;

    phase     = "end";
    egr_ready = 1'b1;
    traffic   = 1'b1;
    settle();
    read_register(ADDR_CONTROL, mode);
    read_register(ADDR_FRAME_ROWS, rows);
    read_register(ADDR_PAD_WORDS, pad);
    read_register(ADDR_OTUC_COLUMNS, columns);
    frame_rows = int'(rows);
    expect_flow("at the end");

    if (dut.line_config_valid !== 1'b1 || dut.core_config_valid !== 1'b1) begin
      fail("line_held", $sformatf("configuration valid line %b core %b at the end",
                                  dut.line_config_valid, dut.core_config_valid));
    end
    if (dut.line_config.frame_rows !== rows[10:0] || dut.core_config.frame_rows !== rows[10:0]
        || dut.core_config.client_mode !== mode[1:0] || dut.core_config.pad_words !== pad[5:0]
        || dut.core_config.otuc_columns !== columns[3:0]) begin
      fail("map_mismatch", $sformatf("line rows %0d, core mode %0d rows %0d pad %0d columns %0d, registers %0d %0d %0d %0d",
                                     dut.line_config.frame_rows, dut.core_config.client_mode,
                                     dut.core_config.frame_rows, dut.core_config.pad_words,
                                     dut.core_config.otuc_columns, mode, rows, pad, columns));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    power_up();
    armed = 1'b1;
    settle();
    traffic = 1'b1;
    expect_flow("first acquisition");

    phase = test;
    case (test)
      "traffic":           run_traffic();
      "backlog":           run_backlog();
      "quick":             run_quick();
      "fields":            run_fields();
      "idle":              run_idle();
      "cfg_reset_backlog": run_cfg_reset_backlog();
      "clear_while_held":  run_clear_while_held();
      "clear_map":         run_clear_map();
      "transfer_then_map": run_transfer_then_map();
      "gate_then_map":     run_gate_then_map();
      "stage":             run_stage();
      "random":            run_random();
      default:             fail("usage", $sformatf("unknown test %s", test));
    endcase

    finish_run();
    if (errors == 0) begin
      $display("MAP ORDER PASS %s: %0d rows checked, %0d egress words", test, rows_checked, egress_words);
    end else begin
      $display("MAP ORDER FAIL %s: %0d errors, %0d rows checked, %0d bad", test, errors, rows_checked, rows_bad);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog at %0.3f ns (%s): the run did not finish", $realtime, phase);
    $display("MAP ORDER FAIL %s: watchdog, %0d rows checked", test, rows_checked);
    $finish;
  end

endmodule
