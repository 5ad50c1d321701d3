// ----------------------------------------------------------------------------
// status_link_tb.sv
// Status snapshot crossing under a fast-domain reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module status_link_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CFG_PERIOD  = 8.000;
  localparam real FAST_PERIOD = 1.000;
  localparam real SETTLE_NS   = 1.000;
  localparam real TRIAL_NS    = 256.0;
  localparam real WATCHDOG_NS = 20000000.0;

  // trial schedule, from the start of a trial
  localparam real RESET_END_NS    = 24.0;
  localparam real CFG_RELEASE_NS  = 36.0;
  localparam real READ_REQUEST_NS = 124.0;
  localparam real READ_EDGE_NS    = 132.0;
  localparam real CHECK_NS        = 250.0;

  // sweep
  localparam real RESET_FIRST_NS = 128.0;
  localparam real RESET_LAST_NS  = 164.0;
  localparam real RESET_STEP_NS  = 0.25;
  localparam int  PHASES         = 8;
  localparam real PHASE_STEP_NS  = 0.125;
  localparam int  WIDTHS         = 8;
  localparam int  CLEARS         = 3;

  localparam logic [2:0] READ_INDEX = 3'd2;

  function automatic real width_of(int index);
    case (index)
      0:       return 1.0;
      1:       return 2.0;
      2:       return 3.0;
      3:       return 5.0;
      4:       return 8.0;
      5:       return 10.0;
      6:       return 13.0;
      default: return 20.0;
    endcase
  endfunction

  function automatic int clear_edges_of(int index);
    case (index)
      0:       return 3;
      1:       return 24;
      default: return 64;
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_cfg      = 1'b0;
  logic clk_cfg_free;
  logic clk_fast     = 1'b0;

  assign clk_cfg_free = clk_cfg;

  // clk_cfg rises at 4 ns and every 8 ns after
  always #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;

  // The fast clock starts 0.5 ns behind clk_cfg. A trial moves it by
  // setting fast_shift while both domains are held in reset, which
  // stretches one half period.
  real fast_phase = 0.5;
  real fast_shift = 0.0;

  initial begin
    forever begin
      #(FAST_PERIOD / 2.0);
      if (fast_shift > 0.0) begin
        #(fast_shift);
        fast_shift = 0.0;
      end
      clk_fast = !clk_fast;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both reset pins change just after a clock edge, because they are driven
  // by nonblocking assignments.
  logic rst_cfg_n  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n_sync;
  logic rst_core_n_sync;
  logic rst_cfg;
  logic rst_fast;

  rfa_reset_sync u_reset_sync_cfg (
    .clk         (clk_cfg_free),
    .rst_n_async (rst_cfg_n),
    .test_mode   (1'b0),
    .rst_n_sync  (rst_cfg_n_sync)
  );

  rfa_reset_sync u_reset_sync_core (
    .clk         (clk_fast),
    .rst_n_async (rst_core_n),
    .test_mode   (1'b0),
    .rst_n_sync  (rst_core_n_sync)
  );

  assign rst_cfg  = !rst_cfg_n_sync;
  assign rst_fast = !rst_core_n_sync;

  // ==========================================================================
  // Core status counters
  // ==========================================================================

  logic [31:0]      cycle_count;
  logic [4:0][31:0] status_words;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  always_comb begin
    for (int word = 0; word < 5; word++) begin
      status_words[word] = {4'(word + 1), cycle_count[27:0]};
    end
  end

  // ==========================================================================
  // Domain in reset
  // ==========================================================================

  // In the block this is the in-reset flag of the core configuration link.
  // The core reset sets it and the next transfer to land clears it, which is
  // the third edge after the reset ends when a transfer is already waiting,
  // and a few tens of edges later when cfg must first see the flag and start
  // one. The model clears it 3, 24 or 64 edges after the reset ends and
  // passes it to cfg through a two-stage synchronizer reset by rst_cfg, as
  // the block does.
  int   clear_edges = 3;
  int   edges_since_release;
  logic in_reset_fast;
  logic domain_in_reset;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      in_reset_fast       <= 1'b1;
      edges_since_release <= 0;
    end else if (in_reset_fast) begin
      if (edges_since_release == clear_edges - 1) begin
        in_reset_fast <= 1'b0;
      end
      edges_since_release <= edges_since_release + 1;
    end
  end

  rfa_sync u_in_reset_sync (
    .clk      (clk_cfg_free),
    .rst      (rst_cfg),
    .async_in (in_reset_fast),
    .sync_out (domain_in_reset)
  );

  // ==========================================================================
  // Link under test
  // ==========================================================================

  // A read starts as in the register unit: only with the link ready and the
  // domain not seen in reset.
  logic        read_request = 1'b0;
  logic        start;
  logic [2:0]  index        = READ_INDEX;
  logic        ready;
  logic        waiting;
  logic        capture;
  logic        abort;
  logic        busy;
  logic [31:0] snapshot_word;
  logic        hold_open;

  assign start = read_request & ready & !domain_in_reset;

  // Implicit ports, so the same bench also takes release 1.3's module, which
  // has a fast reset port (rst_fast).
  rfa_status_link dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int HELD_WORD      = 0;
  localparam int CAPTURE_WINDOW = 1;
  localparam int CAPTURED_VALUE = 2;
  localparam int HANDSHAKE      = 3;
  localparam int CHECKS         = 4;

  function automatic string check_name(int check);
    case (check)
      HELD_WORD:      return "held word";
      CAPTURE_WINDOW: return "capture window";
      CAPTURED_VALUE: return "captured value";
      default:        return "handshake";
    endcase
  endfunction

  // Messages give times from the start of the trial.
  int      failures_file;
  int      printed      = 0;
  realtime trial_origin = 0.0;
  string   trial_label;
  bit      trial_failed [CHECKS];

  task automatic fail(int check, string message);
    string line;

    line = $sformatf("FAIL %s: %s: %s", check_name(check), trial_label, message);
    if (printed < 20) begin
      $display("%s", line);
      printed++;
    end
    if (failures_file != 0)
      $fdisplay(failures_file, "%s", line);
    trial_failed[check] = 1'b1;
  endtask

  // per-read state
  logic        reading          = 1'b0;
  logic        holding          = 1'b0;
  logic        expected_valid   = 1'b0;
  logic [31:0] expected_word;
  realtime     hold_start       = 0.0;
  realtime     last_word_change = -100.0;
  realtime     last_capture     = -100.0;
  int          answers          = 0;
  int          captures         = 0;
  int          aborts           = 0;

  task automatic clear_read_state();
    reading          = 1'b0;
    holding          = 1'b0;
    expected_valid   = 1'b0;
    last_word_change = -100.0;
    last_capture     = -100.0;
    answers          = 0;
    captures         = 0;
    aborts           = 0;
  endtask

  // The first acknowledge of a read opens the hold, which lasts until cfg
  // drops its request. The word of that snapshot is read half a fast period
  // later, when it has settled.
  always @(posedge dut.ack) begin
    if (reading && !holding && !expected_valid) begin
      holding    = 1'b1;
      hold_start = $realtime;
    end
  end

  always @(negedge clk_fast) begin
    if (holding && !expected_valid) begin
      expected_word  = snapshot_word;
      expected_valid = 1'b1;
    end
  end

  always @(negedge dut.request) begin
    holding = 1'b0;
  end

  // A change in the same time step as the first acknowledge is the snapshot
  // itself. A change in the time step of a capture edge lands just after it.
  always @(snapshot_word) begin
    last_word_change = $realtime;
    if (holding && $realtime > hold_start)
      fail(HELD_WORD, $sformatf("word changed at %0.3f ns, held since %0.3f ns",
                                $realtime - trial_origin, hold_start - trial_origin));
    if ($realtime == last_capture)
      fail(CAPTURE_WINDOW, $sformatf("word changed at %0.3f ns, captured at %0.3f ns",
                                     $realtime - trial_origin, last_capture - trial_origin));
  end

  // These run before the edge updates any register, so they see what the
  // cfg registers sample.
  always @(posedge clk_cfg) begin
    if (start === 1'b1) begin
      reading = 1'b1;
    end

    if (capture === 1'b1) begin
      answers++;
      captures++;
      reading      = 1'b0;
      last_capture = $realtime;
      if ($realtime - last_word_change <= SETTLE_NS)
        fail(CAPTURE_WINDOW, $sformatf("word changed at %0.3f ns, captured at %0.3f ns",
                                       last_word_change - trial_origin, $realtime - trial_origin));
      if (!expected_valid)
        fail(CAPTURED_VALUE, $sformatf("captured %h at %0.3f ns before any snapshot",
                                       snapshot_word, $realtime - trial_origin));
      else if (snapshot_word !== expected_word)
        fail(CAPTURED_VALUE, $sformatf("captured %h at %0.3f ns, snapshot %h",
                                       snapshot_word, $realtime - trial_origin, expected_word));
    end

    if (abort === 1'b1) begin
      answers++;
      aborts++;
      reading = 1'b0;
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  int total_trials   = 0;
  int total_captures = 0;
  int total_aborts   = 0;
  int failed_trials  = 0;
  int check_failures [CHECKS];

  // per phase
  int  phase_trials;
  int  phase_failed;
  int  phase_check_failures [CHECKS];
  real phase_first_fail [CHECKS];
  real phase_last_fail [CHECKS];

  task automatic run_trial(real phase, real reset_start, real reset_width, int clear);
    realtime origin;
    real     shift;
    bit      any_failure;

    origin       = $realtime;
    trial_origin = origin;
    trial_label  = $sformatf("phase %0.3f ns, reset at %0.2f ns for %0.2f ns, flag clear after %0d edges",
                            phase, reset_start, reset_width, clear);
    for (int check = 0; check < CHECKS; check++)
      trial_failed[check] = 1'b0;

    // both domains in reset, fast clock moved
    rst_cfg_n    <= 1'b0;
    rst_core_n   <= 1'b0;
    read_request <= 1'b0;
    wait_until(origin + 0.0625);
    clear_read_state();
    clear_edges = clear;
    shift = phase - fast_phase;
    if (shift < 0.0)
      shift += FAST_PERIOD;
    fast_shift = shift;
    fast_phase = phase;

    wait_until(origin + RESET_END_NS);
    rst_core_n <= 1'b1;
    wait_until(origin + CFG_RELEASE_NS);
    rst_cfg_n <= 1'b1;

    // read raised for the edge at READ_EDGE_NS
    wait_until(origin + READ_REQUEST_NS);
    read_request <= 1'b1;
    wait_until(origin + READ_EDGE_NS);
    if (start !== 1'b1)
      fail(HANDSHAKE, $sformatf("read not started, ready %b, domain_in_reset %b", ready, domain_in_reset));
    read_request <= 1'b0;

    // core reset pulse
    wait_until(origin + reset_start);
    rst_core_n <= 1'b0;
    wait_until(origin + reset_start + reset_width);
    rst_core_n <= 1'b1;

    // answer and handshake
    wait_until(origin + CHECK_NS);
    if (answers != 1)
      fail(HANDSHAKE, $sformatf("%0d answers to one read", answers));
    if (dut.request !== 1'b0 || waiting !== 1'b0)
      fail(HANDSHAKE, $sformatf("request %b, waiting %b at %0.3f ns", dut.request, waiting,
                                $realtime - trial_origin));

    wait_until(origin + TRIAL_NS);

    // tally
    total_trials++;
    phase_trials++;
    total_captures += captures;
    total_aborts   += aborts;
    any_failure = 1'b0;
    for (int check = 0; check < CHECKS; check++) begin
      if (trial_failed[check]) begin
        any_failure = 1'b1;
        check_failures[check]++;
        if (phase_check_failures[check] == 0 || reset_start < phase_first_fail[check])
          phase_first_fail[check] = reset_start;
        if (phase_check_failures[check] == 0 || reset_start > phase_last_fail[check])
          phase_last_fail[check] = reset_start;
        phase_check_failures[check]++;
      end
    end
    if (any_failure) begin
      failed_trials++;
      phase_failed++;
    end
  endtask

  initial begin
    string failures_path;
    string summary;
    int    starts;

    failures_file = 0;
    if ($value$plusargs("failures=%s", failures_path)) begin
      failures_file = $fopen(failures_path, "w");
      if (failures_file == 0)
        $fatal(1, "STATUS LINK SIM FAIL: cannot write %s", failures_path);
    end
    for (int check = 0; check < CHECKS; check++)
      check_failures[check] = 0;

    starts = $rtoi((RESET_LAST_NS - RESET_FIRST_NS) / RESET_STEP_NS) + 1;

    // A trial lasts a whole number of cfg periods, so clk_cfg rises at 4 ns
    // into every trial.
    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      phase_trials = 0;
      phase_failed = 0;
      for (int check = 0; check < CHECKS; check++)
        phase_check_failures[check] = 0;

      for (int width_index = 0; width_index < WIDTHS; width_index++) begin
        for (int clear_index = 0; clear_index < CLEARS; clear_index++) begin
          for (int start_index = 0; start_index < starts; start_index++) begin
            run_trial(phase_index * PHASE_STEP_NS,
                      RESET_FIRST_NS + start_index * RESET_STEP_NS,
                      width_of(width_index),
                      clear_edges_of(clear_index));
          end
        end
      end

      summary = $sformatf("phase %0.3f ns: %0d trials, %0d failed", phase_index * PHASE_STEP_NS,
                          phase_trials, phase_failed);
      for (int check = 0; check < CHECKS; check++) begin
        if (phase_check_failures[check] != 0)
          summary = {summary, $sformatf(", %s %0d (reset at %0.2f to %0.2f ns)", check_name(check),
                                        phase_check_failures[check], phase_first_fail[check],
                                        phase_last_fail[check])};
      end
      $display("%s", summary);
    end

    if (failures_file != 0)
      $fclose(failures_file);

    $display("%0d trials: %0d reads captured, %0d aborted", total_trials, total_captures, total_aborts);
    if (failed_trials != 0) begin
      $display("STATUS LINK SIM FAIL: %0d of %0d trials, held word %0d, capture window %0d, captured value %0d, handshake %0d",
               failed_trials, total_trials, check_failures[HELD_WORD], check_failures[CAPTURE_WINDOW],
               check_failures[CAPTURED_VALUE], check_failures[HANDSHAKE]);
      $fatal(1);
    end
    $display("STATUS LINK SIM PASS: %0d trials, reset at %0.2f to %0.2f ns in %0.2f ns steps, %0d widths, %0d flag clears, %0d phases",
             total_trials, RESET_FIRST_NS, RESET_LAST_NS, RESET_STEP_NS, WIDTHS, CLEARS, PHASES);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("STATUS LINK SIM FAIL: watchdog at %0.1f ns after %0d trials", WATCHDOG_NS, total_trials);
    $fatal(1);
  end

endmodule
