// Bank reads, slot activation select and the weight crossbar.
module jg_bank_xbar
  import jg_pkg::*;
#(
  localparam int POSITION_BITS = $clog2(GROUP_POSITIONS),
  localparam int ROW_INDEX_BITS = $clog2(GROUP_POSITIONS / BANKS),
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int ROW_USED_BITS = 8 * CHANNELS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // window register
  input  logic                                  window_valid,
  input  logic                                  window_first,
  input  logic                                  window_last,
  input  logic [GROUP_BITS-1:0]                 window_group,
  input  logic [SLOTS-1:0][POSITION_BITS-1:0]   window_slot_position,
  input  logic [SLOTS-1:0]                      window_slot_valid,
  input  logic [BANKS-1:0]                      window_bank_enable,
  input  logic [BANKS-1:0][ROW_INDEX_BITS-1:0]  window_bank_row,
  input  logic [WORD_BITS-1:0]                  window_word,

  // bank read port
  output logic [BANKS-1:0]                      bank_read_enable,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]  bank_read_address,
  input  logic [BANKS-1:0][ROW_USED_BITS-1:0]   bank_read_data,

  // slot registers
  output logic                                  slot_valid,
  output logic                                  slot_first,
  output logic                                  slot_last,
  output logic [ACT_BITS-1:0]                   slot_act,
  output logic [SLOTS-1:0][ROW_USED_BITS-1:0]   slot_weight
);

  localparam int SLOT_ACT_BITS = TOKENS * 8;

  // BANK ADDRESSES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_read_enable[b] = window_valid & window_bank_enable[b];
    assign bank_read_address[b] = {window_group, window_bank_row[b]};
  end

  // ACTIVATION SELECT
  // A hole carries zero activations, so its weight bytes add nothing.
  logic [ACT_BITS-1:0] act_pick;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (window_slot_valid[j]) begin
        act_pick[SLOT_ACT_BITS*j +: SLOT_ACT_BITS] = window_word[SLOT_ACT_BITS*window_slot_position[j] +: SLOT_ACT_BITS];
      end else begin
        act_pick[SLOT_ACT_BITS*j +: SLOT_ACT_BITS] = '0;
      end
    end
  end

  // SELECT STAGE
  logic                            select_valid;
  logic                            select_first;
  logic                            select_last;
  logic [ACT_BITS-1:0]             select_act;
  logic [SLOTS-1:0][BANK_BITS-1:0] select_bank;
  logic [SLOTS-1:0]                select_slot_valid;
  logic                            select_clk;

  jg_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= window_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    select_first <= window_first;
    select_last <= window_last;
    select_act <= act_pick;
    select_slot_valid <= window_slot_valid;
    for (int j = 0; j < SLOTS; j++) begin
      select_bank[j] <= window_slot_position[j][BANK_BITS-1:0];
    end
  end

  // SLOT STAGE
  logic slot_clk;

  jg_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= select_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_first <= select_first;
    slot_last <= select_last;
    slot_act <= select_act;
  end

  // CROSSBAR
  // The bank rows go straight from the macro outputs through the crossbar,
  // and a hole keeps its old weights.
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic                     weight_clk;
    logic [ROW_USED_BITS-1:0] weight_q;

    jg_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (select_valid & select_slot_valid[j]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= bank_read_data[select_bank[j]];
    end

    assign slot_weight[j] = weight_q;
  end

endmodule
