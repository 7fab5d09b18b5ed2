// Configuration clock: clk gated by the registered phase input.
module jg_clock_divider (
  input  logic clk,
  input  logic cfg_phase,
  input  logic scan_en,
  output logic cfg_clk
);

  // PHASE REGISTER
  // Not reset, so cfg_clk keeps running through both resets.
  logic phase;

  always_ff @(posedge clk) begin
    phase <= cfg_phase;
  end

  // GATE
  jg_clock_gate u_cfg_clock_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

endmodule
