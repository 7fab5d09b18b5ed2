// Issue bus from the bend register to the registers beside each tile pair.
module jg_distribute
  import jg_pkg::*;
#(
  localparam int ROW_USED_BITS = 8 * CHANNELS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // slot registers
  input  logic                                  slot_valid,
  input  logic                                  slot_first,
  input  logic                                  slot_last,
  input  logic [ACT_BITS-1:0]                   slot_act,
  input  logic [SLOTS-1:0][ROW_USED_BITS-1:0]   slot_weight,

  // tile issue ports
  output logic [TILES-1:0]                      issue_valid,
  output logic [TILES-1:0]                      issue_first,
  output logic [TILES-1:0]                      issue_last,
  output logic [TILES-1:0][ACT_BITS-1:0]        issue_act,
  output logic [TILES-1:0][TILE_WEIGHT_BITS-1:0] issue_weight,

  // last window at the bend
  output logic                                  result_mark
);

  localparam int PAIRS = TILES / 2;
  localparam int PAIR_SLOT_BITS = 2 * SLOT_WEIGHT_BITS;

  // BEND REGISTER
  logic                                bend_valid;
  logic                                bend_first;
  logic                                bend_last;
  logic [ACT_BITS-1:0]                 bend_act;
  logic [SLOTS-1:0][ROW_USED_BITS-1:0] bend_weight;
  logic                                bend_clk;

  jg_clock_gate u_bend_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (bend_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bend_valid <= 1'b0;
    end else begin
      bend_valid <= slot_valid;
    end
  end

  always_ff @(posedge bend_clk) begin
    bend_first <= slot_first;
    bend_last <= slot_last;
    bend_act <= slot_act;
    bend_weight <= slot_weight;
  end

  assign result_mark = bend_valid & bend_last;

  // PAIR REGISTERS
  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    logic                                 pair_valid;
    logic                                 pair_first;
    logic                                 pair_last;
    logic [ACT_BITS-1:0]                  pair_act;
    logic [SLOTS-1:0][PAIR_SLOT_BITS-1:0] pair_weight;
    logic                                 pair_clk;

    jg_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (bend_valid),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= bend_valid;
      end
    end

    always_ff @(posedge pair_clk) begin
      pair_first <= bend_first;
      pair_last <= bend_last;
      pair_act <= bend_act;
      for (int j = 0; j < SLOTS; j++) begin
        pair_weight[j] <= bend_weight[j][PAIR_SLOT_BITS*q +: PAIR_SLOT_BITS];
      end
    end

    // ISSUE PORTS
    for (genvar h = 0; h < 2; h++) begin : g_tile
      assign issue_valid[2*q + h] = pair_valid;
      assign issue_first[2*q + h] = pair_first;
      assign issue_last[2*q + h] = pair_last;
      assign issue_act[2*q + h] = pair_act;
      for (genvar j = 0; j < SLOTS; j++) begin : g_slot
        assign issue_weight[2*q + h][SLOT_WEIGHT_BITS*j +: SLOT_WEIGHT_BITS] = pair_weight[j][SLOT_WEIGHT_BITS*h +: SLOT_WEIGHT_BITS];
      end
    end
  end

endmodule
