// ----------------------------------------------------------------------------
// controller_tb.sv
// Capture pulses and scan_en switching on the netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module controller_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real LINE_PERIOD = 1.064;
  localparam real CORE_PERIOD = 1.000;
  localparam real CFG_PERIOD  = 8.000;
  localparam real TCK_HIGH    = 5.000;
  localparam real TCK_LOW     = 5.000;
  localparam real QUIET_NS    = 2.000;
  localparam real CAPTURE_NS  = 40.000;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int  CHAIN_LOAD  = 450;

  // capture phases, as fractions of the reference PLL period
  localparam int PHASES = 6;

  function automatic real phase_of(int index);
    case (index % PHASES)
      0:       return 0.0;
      1:       return 0.125;
      2:       return 0.25;
      3:       return 0.5;
      4:       return 0.625;
      default: return 0.875;
    endcase
  endfunction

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

  // The core clock starts a quarter period late, so its edges never meet
  // the line clock's edges in the same picosecond.
  always #(LINE_PERIOD / 2.0) clk_line = !clk_line;
  always #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;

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
  // Observed clocks
  // ==========================================================================

  // sources first, then the domain clocks inside the netlist
  localparam int SOURCE_LINE = 0;
  localparam int SOURCE_CORE = 1;
  localparam int SOURCE_CFG  = 2;
  localparam int SOURCE_TCK  = 3;
  localparam int LINE_FREE   = 4;
  localparam int CORE_FREE   = 5;
  localparam int CFG_FREE    = 6;
  localparam int LINE_GATED  = 7;
  localparam int CORE_PIPE   = 8;
  localparam int CORE_EGRESS = 9;
  localparam int CFG_GATED   = 10;
  localparam int SIGNALS     = 11;

  function automatic string name_of(int index);
    case (index)
      SOURCE_LINE: return "clk_line";
      SOURCE_CORE: return "clk_core";
      SOURCE_CFG:  return "clk_cfg";
      SOURCE_TCK:  return "tck_scan";
      LINE_FREE:   return "clk_line_free";
      CORE_FREE:   return "clk_core_free";
      CFG_FREE:    return "clk_cfg_free";
      LINE_GATED:  return "clk_line_gated";
      CORE_PIPE:   return "clk_core_pipe";
      CORE_EGRESS: return "clk_core_egress";
      default:     return "clk_cfg_gated";
    endcase
  endfunction

  wire [SIGNALS-1:0] signal;

  assign signal[SOURCE_LINE] = clk_line;
  assign signal[SOURCE_CORE] = clk_core;
  assign signal[SOURCE_CFG]  = clk_cfg;
  assign signal[SOURCE_TCK]  = tck_scan;
  assign signal[LINE_FREE]   = dut.clk_line_free;
  assign signal[CORE_FREE]   = dut.clk_core_free;
  assign signal[CFG_FREE]    = dut.clk_cfg_free;
  assign signal[LINE_GATED]  = dut.clk_line_gated;
  assign signal[CORE_PIPE]   = dut.clk_core_pipe;
  assign signal[CORE_EGRESS] = dut.clk_core_egress;
  assign signal[CFG_GATED]   = dut.clk_cfg_gated;

  // ==========================================================================
  // Edge monitors
  // ==========================================================================

  int      errors   = 0;
  logic    watching = 1'b0;
  logic    quiet    = 1'b0;
  string   quiet_reason;
  int      rises      [SIGNALS];
  realtime last_change[SIGNALS];
  realtime first_rise [SIGNALS];
  realtime last_rise  [SIGNALS];
  realtime short_high [SIGNALS];

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("CONTROLLER FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // parent clock in the present mode
  function automatic int parent_of(int index);
    case (index)
      LINE_FREE:   return (test_mode && scan_en) ? SOURCE_TCK : SOURCE_LINE;
      CORE_FREE:   return (test_mode && scan_en) ? SOURCE_TCK : SOURCE_CORE;
      CFG_FREE:    return test_mode ? SOURCE_TCK : SOURCE_CFG;
      LINE_GATED:  return LINE_FREE;
      CORE_PIPE:   return CORE_FREE;
      CORE_EGRESS: return CORE_FREE;
      CFG_GATED:   return CFG_FREE;
      default:     return index;
    endcase
  endfunction

  function automatic real half_period_of(int index);
    case (index)
      LINE_FREE: return LINE_PERIOD / 2.0;
      CORE_FREE: return CORE_PERIOD / 2.0;
      default:   return 0.0;
    endcase
  endfunction

  task automatic clear_counts();
    for (int i = 0; i < SIGNALS; i++) begin
      rises[i]      = 0;
      first_rise[i] = 0.0;
      last_rise[i]  = 0.0;
      short_high[i] = 0.0;
    end
  endtask

  // Every edge of a domain clock must come from an edge of its parent in
  // the same time step, carry its parent's value and be 0 or 1. A pulse gate
  // output may drop only at the PLL clock's fall, so a runt pulse shows as a
  // short high time.
  for (genvar i = 0; i < SIGNALS; i++) begin : g_monitor
    logic previous = 1'bx;

    always @(signal[i]) begin
      last_change[i] = $realtime;
      if (watching && i >= LINE_FREE) begin
        if (signal[i] !== 1'b0 && signal[i] !== 1'b1)
          fail($sformatf("%s is %b", name_of(i), signal[i]));
        else if (quiet)
          fail($sformatf("%s moves to %b %s", name_of(i), signal[i], quiet_reason));
        else if (last_change[parent_of(i)] != $realtime || signal[parent_of(i)] !== signal[i])
          fail($sformatf("%s moves to %b without an edge of %s", name_of(i), signal[i],
                         name_of(parent_of(i))));
      end
      if (previous === 1'b0 && signal[i] === 1'b1) begin
        if (rises[i] == 0)
          first_rise[i] = $realtime;
        last_rise[i] = $realtime;
        rises[i]++;
      end
      if (previous === 1'b1 && signal[i] === 1'b0 && half_period_of(i) > 0.0 && test_mode && !scan_en
          && $realtime - last_rise[i] < half_period_of(i) - 0.001)
        short_high[i] = $realtime - last_rise[i];
      previous = signal[i];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_rises(int index, int expected, string window);
    if (rises[index] != expected)
      fail($sformatf("%s has %0d rising edges in %s, expected %0d", name_of(index), rises[index],
                     window, expected));
  endtask

  // At-speed pair: two full-width pulses one PLL period apart.
  task automatic expect_pulses(int index, bit enabled, real period, string window);
    expect_rises(index, enabled ? 2 : 0, window);
    if (enabled && rises[index] == 2 && (last_rise[index] - first_rise[index] > period + 0.001
                                          || last_rise[index] - first_rise[index] < period - 0.001))
      fail($sformatf("%s pulses in %s are %0.3f ns apart, expected %0.3f", name_of(index), window,
                     last_rise[index] - first_rise[index], period));
    if (short_high[index] > 0.0)
      fail($sformatf("%s has a %0.3f ns pulse in %s", name_of(index), short_high[index], window));
  endtask

  // Resets are held asserted through test mode, so the enable register
  // beside each root gate loads 1 on the launch edge and the capture pulse
  // always passes. The launch pulse passes only if the register already
  // held 1, which the scan data decides.
  task automatic expect_gated(int index, int free, string window);
    if (rises[index] > rises[free] || rises[index] < rises[free] - 1)
      fail($sformatf("%s has %0d rising edges in %s against %0d on %s", name_of(index), rises[index],
                     window, rises[free], name_of(free)));
  endtask

  // ==========================================================================
  // Tester steps
  // ==========================================================================

  // Scan data changes in the low phase, a full TCK_LOW before the edge.
  task automatic tck_pulse();
    #(TCK_LOW);
    tck_scan = 1'b1;
    #(TCK_HIGH);
    tck_scan = 1'b0;
  endtask

  // Change scan_en at a phase of one PLL clock, with no domain clock edge
  // allowed from QUIET_NS before the change to QUIET_NS after it.
  task automatic switch_scan_en(logic value, int reference, real phase);
    if (value)
      quiet_reason = $sformatf("within %0.1f ns of scan_en rising", QUIET_NS);
    else
      quiet_reason = $sformatf("within %0.1f ns of scan_en falling", QUIET_NS);
    quiet = 1'b1;
    #(QUIET_NS);
    if (reference == SOURCE_LINE) begin
      @(posedge clk_line);
      #(phase * LINE_PERIOD);
    end else begin
      @(posedge clk_core);
      #(phase * CORE_PERIOD);
    end
    scan_en = value;
    #(QUIET_NS);
    quiet = 1'b0;
  endtask

  // functional clocks
  // The window opens at an odd picosecond, where no clock has an edge.
  task automatic check_functional(string when);
    @(posedge clk_line);
    #0.101;
    clear_counts();
    #(4.0 * CFG_PERIOD);
    if (rises[SOURCE_LINE] < 20 || rises[SOURCE_CORE] < 20 || rises[SOURCE_CFG] < 3)
      fail($sformatf("PLL and cfg clocks did not run %s", when));
    expect_rises(LINE_FREE, rises[SOURCE_LINE], when);
    expect_rises(CORE_FREE, rises[SOURCE_CORE], when);
    expect_rises(CFG_FREE, rises[SOURCE_CFG], when);
    $display("functional %s: line %0d/%0d core %0d/%0d cfg %0d/%0d", when, rises[LINE_FREE], rises[SOURCE_LINE],
             rises[CORE_FREE], rises[SOURCE_CORE], rises[CFG_FREE], rises[SOURCE_CFG]);
  endtask

  // One pattern: load the two at-speed bits, then one capture. A tck_scan
  // pulse in the middle of some captures shows that the cfg domain follows
  // tck_scan there while the fast domains ignore it.
  task automatic run_pattern(bit at_speed_line, bit at_speed_core, int reference, real fall_phase,
                             real rise_phase, bit tck_in_capture);
    string window;

    window = $sformatf("the capture with A=%0b B=%0b, scan_en falling at %0.3f of %s", at_speed_line,
                       at_speed_core, fall_phase, name_of(reference));

    // shift
    switch_scan_en(1'b1, reference, rise_phase);
    clear_counts();
    scan_in[31] = at_speed_core;
    tck_pulse();
    scan_in[31] = at_speed_line;
    tck_pulse();
    scan_in[31] = 1'b0;
    for (int i = LINE_FREE; i < SIGNALS; i++)
      expect_rises(i, 2, "a two-bit shift");
    if (scan_out[31] !== at_speed_core)
      fail($sformatf("scan_out[31] is %b after loading B=%0b", scan_out[31], at_speed_core));

    // capture
    #(TCK_LOW);
    clear_counts();
    switch_scan_en(1'b0, reference, fall_phase);
    #(CAPTURE_NS / 2.0);
    if (tck_in_capture)
      tck_pulse();
    #(CAPTURE_NS / 2.0);
    expect_pulses(LINE_FREE, at_speed_line, LINE_PERIOD, window);
    expect_pulses(CORE_FREE, at_speed_core, CORE_PERIOD, window);
    expect_rises(CFG_FREE, tck_in_capture ? 1 : 0, window);
    expect_gated(LINE_GATED, LINE_FREE, window);
    expect_gated(CORE_PIPE, CORE_FREE, window);
    expect_gated(CORE_EGRESS, CORE_FREE, window);
    expect_gated(CFG_GATED, CFG_FREE, window);
    $display("capture A=%0b B=%0b %-9s fall %0.3f rise %0.3f: line %0d/%0d core %0d/%0d/%0d cfg %0d/%0d",
             at_speed_line, at_speed_core, name_of(reference), fall_phase, rise_phase,
             rises[LINE_FREE], rises[LINE_GATED], rises[CORE_FREE], rises[CORE_PIPE], rises[CORE_EGRESS],
             rises[CFG_FREE], rises[CFG_GATED]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int captures;

    // functional reset
    #(4.0 * CFG_PERIOD);
    rst_line_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #(4.0 * CFG_PERIOD);
    watching = 1'b1;
    check_functional("in functional mode");

    // test mode entry with tck_scan and clk_cfg low
    rst_line_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    @(negedge clk_cfg);
    #(CFG_PERIOD / 4.0);
    test_mode = 1'b1;
    #(4.0 * CFG_PERIOD);

    // chain load
    // A tester loads every chain before the first capture. Without it, the
    // stitched netlist shifts the unknown values of never-written datapath
    // flops into the gate enable registers, and a four-state simulation
    // then shows unknown gated clocks after test mode.
    switch_scan_en(1'b1, SOURCE_LINE, 0.5);
    repeat (CHAIN_LOAD) tck_pulse();
    #(TCK_LOW);
    switch_scan_en(1'b0, SOURCE_CORE, 0.5);
    #(CAPTURE_NS);

    // at-speed bits 11, 10, 01, 00
    captures = 0;
    for (int setting = 3; setting >= 0; setting--) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        run_pattern(setting[1], setting[0], (phase % 2) ? SOURCE_CORE : SOURCE_LINE, phase_of(phase),
                    phase_of(phase + 3), phase % 3 == 1);
        captures++;
      end
    end

    // back to functional mode
    switch_scan_en(1'b1, SOURCE_LINE, 0.5);
    scan_in[31] = 1'b0;
    tck_pulse();
    tck_pulse();
    #(TCK_LOW);
    switch_scan_en(1'b0, SOURCE_CORE, 0.5);
    #(CAPTURE_NS);
    @(negedge clk_cfg);
    #(CFG_PERIOD / 4.0);
    test_mode = 1'b0;
    rst_line_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #(2.0 * CFG_PERIOD);
    check_functional("after test mode");

    if (errors != 0) begin
      $display("CONTROLLER SIM FAIL: %0d errors in %0d captures", errors, captures);
      $fatal(1);
    end
    $display("CONTROLLER SIM PASS: %0d captures, at-speed bits 11 10 01 00, %0d phases each", captures, PHASES);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("CONTROLLER SIM FAIL: watchdog at %0.1f ns", WATCHDOG_NS);
    $fatal(1);
  end

endmodule
