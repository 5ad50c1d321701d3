// ----------------------------------------------------------------------------
// clock_rates.v
// Fast clock rises counted per clk_cfg period
// ----------------------------------------------------------------------------
// Plain Verilog, because the count runs on the formal global clock, which
// read_slang does not take.
module clock_rates (
  input            clk_line,
  input            clk_core,
  input            clk_cfg,
  output           cfg_rise,
  output reg [2:0] line_edges,
  output reg [2:0] core_edges
);

  reg line_last;
  reg core_last;
  reg cfg_last;

  initial begin
    line_last  = 1'b0;
    core_last  = 1'b0;
    cfg_last   = 1'b0;
    line_edges = 3'd0;
    core_edges = 3'd0;
  end

  assign cfg_rise = clk_cfg && !cfg_last;

  // saturating counts since the last clk_cfg rise
  always @($global_clock) begin
    line_last <= clk_line;
    core_last <= clk_core;
    cfg_last  <= clk_cfg;

    if (cfg_rise)
      line_edges <= 3'd0;
    else if (clk_line && !line_last && line_edges != 3'd7)
      line_edges <= line_edges + 3'd1;

    if (cfg_rise)
      core_edges <= 3'd0;
    else if (clk_core && !core_last && core_edges != 3'd7)
      core_edges <= core_edges + 3'd1;
  end

endmodule
