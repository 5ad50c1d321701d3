// ----------------------------------------------------------------------------
// controller_tb.sv
// Controller programming sequence on the RTL or netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module controller_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real LINE_PERIOD = 1.064;
  localparam real CORE_PERIOD = 1.000;
  localparam real CFG_PERIOD  = 8.000;

  // tester cycle on tck_scan
  localparam real CYCLE_NS    = 10.0;
  localparam real APPLY_NS    = 2.0;
  localparam real TCK_FALL_NS = 5.0;
  localparam real STROBE_NS   = 8.0;

  localparam real QUIET_NS    = 2.0;
  localparam real WATCHDOG_NS = 200000.0;

  // The shift length is the longest chain of the build under test.
  int shift_cycles = 360;

  // scan_en phases, as fractions of a PLL period after its rising edge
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
  // PLL clocks
  // ==========================================================================

  // The PLL clocks are asynchronous to the tester. To place a scan_en change
  // at a chosen phase, a target time is set and the next low phase is
  // stretched so that a rising edge falls on it. Targets are set only in the
  // middle of the shift and in cycle L+3, where no controller counts edges.
  realtime line_target = -1.0;
  realtime core_target = -1.0;

  function automatic real stretch_to(realtime target, real period);
    real ahead;
    ahead = target - ($realtime + period / 2.0);
    return ahead - period * $floor(ahead / period);
  endfunction

  initial begin
    forever begin
      clk_line = 1'b1;
      #(LINE_PERIOD / 2.0);
      clk_line = 1'b0;
      if (line_target >= 0.0) begin
        #(LINE_PERIOD / 2.0 + stretch_to(line_target, LINE_PERIOD));
        line_target = -1.0;
      end else begin
        #(LINE_PERIOD / 2.0);
      end
    end
  end

  initial begin
    #(CORE_PERIOD / 4.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      if (core_target >= 0.0) begin
        #(CORE_PERIOD / 2.0 + stretch_to(core_target, CORE_PERIOD));
        core_target = -1.0;
      end else begin
        #(CORE_PERIOD / 2.0);
      end
    end
  end

  always #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;

  // ==========================================================================
  // Observed clocks
  // ==========================================================================

  // sources first, then the domain clocks inside the design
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

  int      errors        = 0;
  logic    watching      = 1'b0;
  logic    quiet         = 1'b0;
  logic    unwatched_cfg = 1'b0;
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

  // controller chain held in capture
  // The capture SDC drops the hold check from scan_in[31], because the
  // at-speed bits load only while scan_en is high. Bit B shows at scan_out[31];
  // bit A shows in the pulse counts of the following capture.
  logic chain_before;

  always @(negedge tck_scan) begin
    chain_before = scan_out[31];
  end

  always @(posedge tck_scan) begin
    #0.1;
    if (test_mode && !scan_en && scan_out[31] !== chain_before)
      fail($sformatf("scan_out[31] changed from %b to %b on a tck_scan edge with scan_en low",
                     chain_before, scan_out[31]));
  end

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
  // short high time. While test_mode switches, the cfg mux moves between two
  // unrelated clocks and the cfg domain, held in reset, is not watched.
  for (genvar i = 0; i < SIGNALS; i++) begin : g_monitor
    logic previous = 1'bx;

    always @(signal[i]) begin
      last_change[i] = $realtime;
      if (watching && i >= LINE_FREE && !(unwatched_cfg && (i == CFG_FREE || i == CFG_GATED))) begin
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

  // ==========================================================================
  // Registers with a synchronous reset
  // ==========================================================================

  // The reset hold counter and the gate enable registers of each domain are
  // written after the last shift edge, in place of a scan load, since the
  // RTL holds no chains. While a counter is not 0, every gate enable of its
  // domain loads 1 at the next edge, whatever the rest of the state. The
  // script writes the names for the RTL or netlist under test, and the
  // polarity of each bit is taken during the functional reset.
  `include "controller_registers.svh"

  localparam int LINE_COUNT    = 0;
  localparam int LINE_ENABLE   = 1;
  localparam int CORE_COUNT    = 2;
  localparam int PIPE_ENABLE   = 3;
  localparam int EGRESS_ENABLE = 4;
  localparam int CFG_COUNT     = 5;
  localparam int CFG_ENABLE    = 6;
  localparam int REGISTERS     = 7;

  localparam logic [2:0] COUNT_RESET  = 3'd4;
  localparam logic [2:0] ENABLE_RESET = 3'd1;

  logic [2:0] polarity [REGISTERS];
  logic [2:0] loaded   [REGISTERS];

  function automatic string register_name(int index);
    case (index)
      LINE_COUNT:    return "u_clocking.line_reset_count";
      LINE_ENABLE:   return "u_clocking.line_enable";
      CORE_COUNT:    return "u_clocking.core_reset_count";
      PIPE_ENABLE:   return "u_clocking.core_pipe_enable";
      EGRESS_ENABLE: return "u_clocking.core_egress_enable";
      CFG_COUNT:     return "u_clocking.cfg_reset_count";
      default:       return "u_clocking.cfg_enable";
    endcase
  endfunction

  function automatic logic [2:0] reset_value_of(int index);
    return (index == LINE_COUNT || index == CORE_COUNT || index == CFG_COUNT) ? COUNT_RESET : ENABLE_RESET;
  endfunction

  function automatic logic [2:0] state_of(int index);
    case (index)
      LINE_COUNT:    return `LINE_RESET_COUNT;
      LINE_ENABLE:   return {2'b00, `LINE_ENABLE};
      CORE_COUNT:    return `CORE_RESET_COUNT;
      PIPE_ENABLE:   return {2'b00, `CORE_PIPE_ENABLE};
      EGRESS_ENABLE: return {2'b00, `CORE_EGRESS_ENABLE};
      CFG_COUNT:     return `CFG_RESET_COUNT;
      default:       return {2'b00, `CFG_ENABLE};
    endcase
  endfunction

  task automatic write_state(int index, logic [2:0] value);
    case (index)
      LINE_COUNT:    `LINE_RESET_COUNT   = value;
      LINE_ENABLE:   `LINE_ENABLE        = value[0];
      CORE_COUNT:    `CORE_RESET_COUNT   = value;
      PIPE_ENABLE:   `CORE_PIPE_ENABLE   = value[0];
      EGRESS_ENABLE: `CORE_EGRESS_ENABLE = value[0];
      CFG_COUNT:     `CFG_RESET_COUNT    = value;
      default:       `CFG_ENABLE         = value[0];
    endcase
  endtask

  function automatic logic [2:0] value_of(int index);
    return state_of(index) ^ polarity[index];
  endfunction

  // Every register holds its reset value while its domain is in reset.
  task automatic take_polarity();
    for (int i = 0; i < REGISTERS; i++) begin
      polarity[i] = state_of(i) ^ reset_value_of(i);
      if ($isunknown(polarity[i]))
        fail($sformatf("%s is %b in the functional reset", register_name(i), state_of(i)));
    end
  endtask

  task automatic load_registers(logic [2:0] count, logic enable);
    for (int i = 0; i < REGISTERS; i++) begin
      loaded[i] = (reset_value_of(i) == COUNT_RESET) ? count : {2'b00, enable};
      write_state(i, loaded[i] ^ polarity[i]);
    end
  endtask

  // Each free pulse takes the counter one step down. A gate passes a pulse
  // if its enable register held 1 before it, that is the loaded value for
  // the first pulse and 1 for every later one.
  task automatic expect_count(int index, int free, string window);
    logic [2:0] expected;
    expected = loaded[index] - 3'(rises[free]);
    if (value_of(index) !== expected)
      fail($sformatf("%s is %0d after %s, expected %0d (loaded %0d, %0d rising edges on %s)", register_name(index),
                     value_of(index), window, expected, loaded[index], rises[free], name_of(free)));
  endtask

  task automatic expect_gated(int index, int free, int enable, string window);
    int expected;
    expected = (rises[free] == 0 || loaded[enable][0]) ? rises[free] : rises[free] - 1;
    if (rises[index] != expected)
      fail($sformatf("%s has %0d rising edges in %s against %0d on %s, expected %0d with %s loaded %0d",
                     name_of(index), rises[index], window, rises[free], name_of(free), expected,
                     register_name(enable), loaded[enable][0]));
  endtask

  // chain 31 as last loaded, seen again in the unload; unknown before the
  // first load, since the at-speed bits have no reset
  logic unload_known = 1'b0;
  logic unload_a     = 1'b0;
  logic unload_b     = 1'b0;

  task automatic expect_scan_out(logic expected, string when);
    if (scan_out[31] !== expected)
      fail($sformatf("scan_out[31] is %b %s, expected %b", scan_out[31], when, expected));
  endtask

  // ==========================================================================
  // Tester cycles
  // ==========================================================================

  // Each cycle is CYCLE_NS long: tck_scan rises at 0 ns in a cycle with a
  // pulse and falls at TCK_FALL_NS, inputs are applied at APPLY_NS and the
  // outputs are strobed at STROBE_NS. A cycle runs up to its apply point,
  // then up to its strobe point, then to its end.
  task automatic cycle_to_apply(bit pulse);
    tck_scan = pulse;
    #(APPLY_NS);
  endtask

  task automatic cycle_to_strobe();
    #(TCK_FALL_NS - APPLY_NS);
    tck_scan = 1'b0;
    #(STROBE_NS - TCK_FALL_NS);
  endtask

  task automatic cycle_to_end();
    #(CYCLE_NS - STROBE_NS);
  endtask

  task automatic drive_resets(logic value);
    rst_line_n = value;
    rst_core_n = value;
    rst_cfg_n  = value;
  endtask

  task automatic idle_cycle();
    cycle_to_apply(1'b0);
    cycle_to_strobe();
    cycle_to_end();
  endtask

  // scan_en changes in a cycle without a pulse, and no domain clock may
  // move from QUIET_NS before the change to QUIET_NS after it.
  task automatic scan_en_cycle(logic value);
    if (value)
      quiet_reason = $sformatf("within %0.1f ns of scan_en rising", QUIET_NS);
    else
      quiet_reason = $sformatf("within %0.1f ns of scan_en falling", QUIET_NS);
    quiet = 1'b1;
    cycle_to_apply(1'b0);
    scan_en = value;
    #(QUIET_NS);
    quiet = 1'b0;
    #(TCK_FALL_NS - APPLY_NS - QUIET_NS);
    #(STROBE_NS - TCK_FALL_NS);
    if (value && unload_known)
      expect_scan_out(unload_b, "at the first unload strobe");
    cycle_to_end();
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Load L = shift_cycles bits into every chain (cycles 0 to L), lower
  // scan_en in cycle L+1, wait in cycle L+2 for the PLL pulses, give the cfg
  // capture pulse in cycle L+3 if wanted, and strobe there. The unload of
  // the previous pattern runs in cycles 0 to L-1 of this one.
  task automatic run_pattern(bit bit_a, bit bit_b, bit cfg_capture, int phase, logic [30:0] fill,
                             logic [2:0] count, logic enable, string window);
    // cycle 0
    clear_counts();
    scan_en_cycle(1'b1);

    // cycles 1 to L
    for (int k = 1; k <= shift_cycles; k++) begin
      cycle_to_apply(1'b1);
      scan_in[30:0] = fill;
      if (k == shift_cycles - 2)
        scan_in[31] = bit_b;
      else if (k == shift_cycles - 1)
        scan_in[31] = bit_a;
      else
        scan_in[31] = 1'b0;
      if (k == shift_cycles / 2) begin
        line_target = $realtime + CYCLE_NS * (shift_cycles + 1 - k) - phase_of(phase) * LINE_PERIOD;
        core_target = $realtime + CYCLE_NS * (shift_cycles + 1 - k) - phase_of(phase + 2) * CORE_PERIOD;
      end
      cycle_to_strobe();
      if (k == 1 && unload_known)
        expect_scan_out(unload_a, "at the second unload strobe");
      if (k == shift_cycles)
        expect_scan_out(bit_b, "after the load");
      cycle_to_end();
    end
    for (int i = LINE_FREE; i < SIGNALS; i++)
      expect_rises(i, shift_cycles, "the shift");
    unload_known = 1'b1;
    unload_a     = bit_a;
    unload_b     = bit_b;

    // cycle L+1, after the scan load
    load_registers(count, enable);
    clear_counts();
    scan_en_cycle(1'b0);

    // cycle L+2
    idle_cycle();

    // cycle L+3, which also places the next scan_en rise
    cycle_to_apply(cfg_capture);
    line_target = $realtime + CYCLE_NS - phase_of(phase + 3) * LINE_PERIOD;
    core_target = $realtime + CYCLE_NS - phase_of(phase + 5) * CORE_PERIOD;
    cycle_to_strobe();
    expect_scan_out(bit_b, "at the capture strobe");
    cycle_to_end();

    expect_pulses(LINE_FREE, bit_a, LINE_PERIOD, window);
    expect_pulses(CORE_FREE, bit_b, CORE_PERIOD, window);
    expect_rises(CFG_FREE, cfg_capture ? 1 : 0, window);
    expect_gated(LINE_GATED, LINE_FREE, LINE_ENABLE, window);
    expect_gated(CORE_PIPE, CORE_FREE, PIPE_ENABLE, window);
    expect_gated(CORE_EGRESS, CORE_FREE, EGRESS_ENABLE, window);
    expect_gated(CFG_GATED, CFG_FREE, CFG_ENABLE, window);
    expect_count(LINE_COUNT, LINE_FREE, window);
    expect_count(CORE_COUNT, CORE_FREE, window);
    expect_count(CFG_COUNT, CFG_FREE, window);
    $display("capture A=%0b B=%0b cfg %0b, scan_en fall at line %0.3f core %0.3f, loaded %0d/%0b: line %0d/%0d core %0d/%0d/%0d cfg %0d/%0d, counters %0d %0d %0d",
             bit_a, bit_b, cfg_capture, phase_of(phase), phase_of(phase + 2), count, enable, rises[LINE_FREE],
             rises[LINE_GATED], rises[CORE_FREE], rises[CORE_PIPE], rises[CORE_EGRESS], rises[CFG_FREE], rises[CFG_GATED],
             value_of(LINE_COUNT), value_of(CORE_COUNT), value_of(CFG_COUNT));
  endtask

  // ==========================================================================
  // Functional clocks
  // ==========================================================================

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

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int captures;

    if ($value$plusargs("shift_cycles=%d", shift_cycles))
      $display("shift of %0d cycles", shift_cycles);

    // functional reset
    #(4.0 * CFG_PERIOD);
    take_polarity();
    drive_resets(1'b1);
    #(4.0 * CFG_PERIOD);
    watching = 1'b1;
    check_functional("in functional mode");

    // test mode entry: resets low, test_mode high, resets high, one cycle
    // each
    @(posedge clk_cfg);
    cycle_to_apply(1'b0);
    drive_resets(1'b0);
    cycle_to_strobe();
    cycle_to_end();
    cycle_to_apply(1'b0);
    unwatched_cfg = 1'b1;
    test_mode = 1'b1;
    cycle_to_strobe();
    cycle_to_end();
    unwatched_cfg = 1'b0;
    cycle_to_apply(1'b0);
    drive_resets(1'b1);
    cycle_to_strobe();
    cycle_to_end();

    // at-speed bits 11, 10, 01, 00, each at six scan_en phases, with the
    // counters loaded at 7 or 3 and the gate enables at 0 or 1
    captures = 0;
    for (int setting = 3; setting >= 0; setting--) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        run_pattern(setting[1], setting[0], phase % 3 == 1, phase, (captures % 2) ? '1 : '0,
                    (captures % 2) ? 3'd3 : 3'd7, (captures / 2) % 2,
                    $sformatf("capture %0d with A=%0b B=%0b", captures, setting[1], setting[0]));
        captures++;
      end
    end

    // last unload, with zeros into chain 31 so that its scan_en fall gives
    // no capture pulses
    clear_counts();
    scan_en_cycle(1'b1);
    for (int k = 1; k <= shift_cycles; k++) begin
      cycle_to_apply(1'b1);
      scan_in = '0;
      cycle_to_strobe();
      if (k == 1)
        expect_scan_out(unload_a, "at the second unload strobe");
      cycle_to_end();
    end
    unload_a = 1'b0;
    unload_b = 1'b0;
    clear_counts();
    scan_en_cycle(1'b0);
    idle_cycle();
    idle_cycle();
    expect_pulses(LINE_FREE, 1'b0, LINE_PERIOD, "the scan_en fall after the last unload");
    expect_pulses(CORE_FREE, 1'b0, CORE_PERIOD, "the scan_en fall after the last unload");

    // test mode exit: resets low, test_mode low two cycles later, resets
    // released two cycles after that
    cycle_to_apply(1'b0);
    drive_resets(1'b0);
    cycle_to_strobe();
    cycle_to_end();
    idle_cycle();
    cycle_to_apply(1'b0);
    unwatched_cfg = 1'b1;
    test_mode = 1'b0;
    cycle_to_strobe();
    cycle_to_end();
    idle_cycle();
    unwatched_cfg = 1'b0;
    cycle_to_apply(1'b0);
    drive_resets(1'b1);
    cycle_to_strobe();
    cycle_to_end();
    #(2.0 * CFG_PERIOD);
    check_functional("after test mode");

    if (errors != 0) begin
      $display("CONTROLLER SIM FAIL: %0d errors in %0d captures", errors, captures);
      $fatal(1);
    end
    $display("CONTROLLER SIM PASS: %0d captures of %0d shift cycles, at-speed bits 11 10 01 00, %0d phases each",
             captures, shift_cycles, PHASES);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("CONTROLLER SIM FAIL: watchdog at %0.1f ns", WATCHDOG_NS);
    $fatal(1);
  end

endmodule
