// Hardened tile: two dot-product lanes per channel, accumulators and the result queue.
module jg_tile import jg_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,
  input  logic                        iss_valid,
  input  logic                        iss_first,
  input  logic                        iss_last,
  input  logic [ACT_BITS-1:0]         iss_act,
  input  logic [TILE_WEIGHT_BITS-1:0] iss_weight,
  input  logic                        res_shift,
  output logic [RESULT_BITS-1:0]      res_data
);

  // RESET
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CONTROL
  // First and last are qualified with valid at the input, so each later last
  // bit alone marks a valid last window.
  logic input_valid;
  logic input_first;
  logic input_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic sum_valid;
  logic sum_first;
  logic sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      input_valid <= iss_valid;
      input_first <= iss_valid & iss_first;
      input_last <= iss_valid & iss_last;
      product_valid <= input_valid;
      product_first <= input_first;
      product_last <= input_last;
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
    end
  end

  // RESULT QUEUE STROBES
  logic result_load;
  logic result_enable;

  assign result_load = sum_last;
  assign result_enable = result_load | res_shift;

  // CHANNELS
  logic [RESULT_BITS-1:0] result_queue [CHANNELS_PER_TILE];

  for (genvar c = 0; c < CHANNELS_PER_TILE; c++) begin : g_channel
    logic input_clk;
    logic product_clk;
    logic sum_clk;
    logic accumulator_clk;
    logic result_clk;

    // CLOCK GATES
    jg_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (iss_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    jg_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (input_valid),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    jg_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    jg_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (sum_valid),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    jg_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_enable),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    // INPUT STAGE
    // Each channel keeps its own copy of the activations, so an activation net
    // drives the lanes of one channel only.
    logic [ACT_BITS-1:0] act_q;
    logic [SLOTS*8-1:0] weight_in;
    logic [SLOTS*8-1:0] weight_q;

    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      assign weight_in[8*j +: 8] = iss_weight[SLOT_WEIGHT_BITS*j + 8*c +: 8];
    end

    always_ff @(posedge input_clk) begin
      act_q <= iss_act;
      weight_q <= weight_in;
    end

    // LANES
    logic [TOKENS-1:0][ACC_BITS-1:0] accumulator_next;

    for (genvar t = 0; t < TOKENS; t++) begin : g_token
      logic [SLOTS*8-1:0] lane_act;

      for (genvar j = 0; j < SLOTS; j++) begin : g_slot
        assign lane_act[8*j +: 8] = act_q[TOKENS*8*j + 8*t +: 8];
      end

      jg_dot4 u_dot (
        .product_clk      (product_clk),
        .sum_clk          (sum_clk),
        .accumulator_clk  (accumulator_clk),
        .first            (sum_first),
        .act              (lane_act),
        .weight           (weight_q),
        .accumulator_next (accumulator_next[t])
      );
    end

    // RESULT ENTRY
    // The tail entry takes the new sums at every strobe; after a shift its
    // value is never read before the next load.
    logic [RESULT_BITS-1:0] entry;

    if (c < CHANNELS_PER_TILE - 1) begin : g_entry
      always_ff @(posedge result_clk) begin
        if (result_load) begin
          entry <= accumulator_next;
        end else begin
          entry <= result_queue[c+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge result_clk) begin
        entry <= accumulator_next;
      end
    end

    assign result_queue[c] = entry;
  end

  // OUTPUTS
  assign res_data = result_queue[0];
  assign scan_out = '0;

endmodule
