// One dot-product lane: four signed INT8 products, their sum and the INT32 accumulator.
module jg_dot4 import jg_pkg::*; (
  input  logic                product_clk,
  input  logic                sum_clk,
  input  logic                accumulator_clk,
  input  logic                first,             // sum stage holds the first window of a pass
  input  logic [SLOTS*8-1:0]  act,               // slot j at [8j +: 8]
  input  logic [SLOTS*8-1:0]  weight,            // slot j at [8j +: 8]
  output logic [ACC_BITS-1:0] accumulator_next
);

  typedef logic [DOT_BITS-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  localparam int BOOTH_ROWS = 4;

  // Each Booth row is kept 256 above its value with its sign bit inverted, so no
  // row needs sign extension. The sixteen offsets add up to -87,040, which is
  // added back modulo 2^18 as a constant row.
  localparam row_t ROW_OFFSET = row_t'(-87040);

  // 3:2 COMPRESSOR
  function automatic pair_t compress(row_t row_a, row_t row_b, row_t row_c);
    pair_t result;
    result.sum = row_a ^ row_b ^ row_c;
    result.carry = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
    return result;
  endfunction

  // BOOTH ROWS
  // The weight is recoded in radix 4 and the activation is the multiplicand.
  // Row i of a product sits at column 2i and carries the negate bit of row i-1
  // in its hole at column 2i-2.
  logic [SLOTS-1:0][BOOTH_ROWS-1:0] negate;
  row_t [SLOTS-1:0][BOOTH_ROWS-1:0] booth_row;

  for (genvar p = 0; p < SLOTS; p++) begin : g_product
    logic [8:0] multiplicand;
    logic [8:0] recode_bits;

    assign multiplicand = {act[8*p+7], act[8*p +: 8]};
    assign recode_bits = {weight[8*p +: 8], 1'b0};

    for (genvar i = 0; i < BOOTH_ROWS; i++) begin : g_row
      logic [2:0] triplet;
      logic single;
      logic double;
      logic [8:0] multiple;
      logic [8:0] term;
      row_t placed;

      assign triplet = recode_bits[2*i +: 3];
      assign single = triplet[1] ^ triplet[0];
      assign double = (triplet == 3'b100) | (triplet == 3'b011);
      assign negate[p][i] = triplet[2];
      assign multiple = ({9{single}} & multiplicand) | ({9{double}} & {multiplicand[7:0], 1'b0});
      assign term = multiple ^ {9{negate[p][i]}};
      assign placed = row_t'({~term[8], term[7:0]}) << (2 * i);

      if (i == 0) begin : g_first
        assign booth_row[p][i] = placed;
      end else begin : g_next
        assign booth_row[p][i] = placed | (row_t'(negate[p][i-1]) << (2 * i - 2));
      end
    end
  end

  // FIRST LEVEL
  // One 4:2 compressor per Booth row position across the four products. The
  // negate bits of the top row have no hole: two take the free carry positions
  // of the top compressor and the other two meet in a half adder.
  row_t [BOOTH_ROWS-1:0] group_sum;
  row_t [BOOTH_ROWS-1:0] group_carry;
  logic [1:0] spare;

  for (genvar i = 0; i < BOOTH_ROWS; i++) begin : g_group
    row_t carry_in;
    row_t carry_fill;
    pair_t partial;
    pair_t reduced;

    if (i == BOOTH_ROWS - 1) begin : g_top
      assign carry_in = row_t'(negate[0][i]) << (2 * i);
      assign carry_fill = row_t'(negate[1][i]) << (2 * i);
    end else begin : g_inner
      assign carry_in = '0;
      assign carry_fill = '0;
    end

    assign partial = compress(booth_row[0][i], booth_row[1][i], booth_row[2][i]);
    assign reduced = compress(partial.sum, partial.carry | carry_in, booth_row[3][i]);
    assign group_sum[i] = reduced.sum;
    assign group_carry[i] = reduced.carry | carry_fill;
  end

  assign spare = {negate[2][BOOTH_ROWS-1] & negate[3][BOOTH_ROWS-1], negate[2][BOOTH_ROWS-1] ^ negate[3][BOOTH_ROWS-1]};

  // SECOND LEVEL
  // Nine rows go to four in two levels of 3:2 compressors, so the offset row
  // costs no extra level here and none in the sum stage. The offset has no
  // bits below column 10, so the half-adder bits share its row at columns 6 and 7.
  row_t offset_row;
  pair_t partial_low;
  pair_t partial_middle;
  pair_t partial_high;
  pair_t low;
  pair_t high;

  assign offset_row = ROW_OFFSET | (row_t'(spare) << (2 * (BOOTH_ROWS - 1)));
  assign partial_low = compress(group_sum[0], group_carry[0], group_sum[1]);
  assign partial_middle = compress(group_carry[1], group_sum[2], group_carry[2]);
  assign partial_high = compress(group_sum[3], group_carry[3], offset_row);
  assign low = compress(partial_low.sum, partial_low.carry, partial_middle.sum);
  assign high = compress(partial_middle.carry, partial_high.sum, partial_high.carry);

  // PRODUCT STAGE
  pair_t low_q;
  pair_t high_q;

  always_ff @(posedge product_clk) begin
    low_q <= low;
    high_q <= high;
  end

  // FINAL REDUCTION
  pair_t merge_partial;
  pair_t merge;

  assign merge_partial = compress(low_q.sum, low_q.carry, high_q.sum);
  assign merge = compress(merge_partial.sum, merge_partial.carry, high_q.carry);

  // SUM STAGE
  logic [DOT_BITS-1:0] dot;

  always_ff @(posedge sum_clk) begin
    dot <= merge.sum + merge.carry;
  end

  // ACCUMULATOR
  // The first-window select follows the adder, so its wide fanout runs
  // beside the carry chain instead of in front of it.
  logic [ACC_BITS-1:0] dot_extended;
  logic [ACC_BITS-1:0] accumulator;

  assign dot_extended = ACC_BITS'(signed'(dot));
  assign accumulator_next = first ? dot_extended : accumulator + dot_extended;

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

endmodule
