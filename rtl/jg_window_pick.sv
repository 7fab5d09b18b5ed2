// Window pick over the pending positions of the current group.
module jg_window_pick
  import jg_pkg::*;
#(
  parameter  int ENTRY_BITS = 2,
  localparam int POSITION_BITS = $clog2(GROUP_POSITIONS),
  localparam int ROWS = GROUP_POSITIONS / BANKS,
  localparam int ROW_INDEX_BITS = $clog2(ROWS)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // next queued group
  input  logic                                  next_valid,
  input  logic [GROUP_POSITIONS-1:0]            next_mask,
  input  logic [GROUP_BITS-1:0]                 next_group,
  input  logic                                  next_first,
  input  logic                                  next_last,
  input  logic [ENTRY_BITS-1:0]                 next_entry,
  output logic                                  next_load,

  input  logic                                  credit,

  // window register
  output logic                                  window_valid,
  output logic                                  window_first,
  output logic                                  window_last,
  output logic                                  window_group_done,
  output logic [GROUP_BITS-1:0]                 window_group,
  output logic [ENTRY_BITS-1:0]                 window_entry,
  output logic [SLOTS-1:0][POSITION_BITS-1:0]   window_slot_position,
  output logic [SLOTS-1:0]                      window_slot_valid,
  output logic [BANKS-1:0]                      window_bank_enable,
  output logic [BANKS-1:0][ROW_INDEX_BITS-1:0] window_bank_row
);

  // CURRENT GROUP
  logic                       current_valid;
  logic [GROUP_POSITIONS-1:0] pending;
  logic [GROUP_BITS-1:0]      current_group;
  logic [ENTRY_BITS-1:0]      current_entry;
  logic                       current_first;
  logic                       current_last;

  // POSITIONS AHEAD
  // Counts are kept as at-least-k flags (k = 0 to 4) and added by AND-OR
  // terms, which stays a few gates deep where a binary adder chain would not.
  localparam int LIMIT = SLOTS;

  logic [ROWS-1:0][LIMIT:0]            row_least;
  logic [ROWS-1:0][LIMIT:0]            rows_least;
  logic [GROUP_POSITIONS-1:0][LIMIT:0] within_least;
  logic [GROUP_POSITIONS-1:0][LIMIT:0] least;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k <= LIMIT; k++) begin
        row_least[r][k] = (k == 0);
      end
      for (int b = 0; b < BANKS; b++) begin
        within_least[BANKS*r + b] = row_least[r];
        for (int k = LIMIT; k > 0; k--) begin
          row_least[r][k] = row_least[r][k] | (row_least[r][k-1] & pending[BANKS*r + b]);
        end
      end
    end

    for (int k = 0; k <= LIMIT; k++) begin
      rows_least[0][k] = (k == 0);
    end
    for (int r = 1; r < ROWS; r++) begin
      for (int k = 0; k <= LIMIT; k++) begin
        rows_least[r][k] = 1'b0;
        for (int i = 0; i <= k; i++) begin
          rows_least[r][k] = rows_least[r][k] | (rows_least[r-1][i] & row_least[r-1][k-i]);
        end
      end
    end

    for (int p = 0; p < GROUP_POSITIONS; p++) begin
      for (int k = 0; k <= LIMIT; k++) begin
        least[p][k] = 1'b0;
        for (int i = 0; i <= k; i++) begin
          least[p][k] = least[p][k] | (rows_least[p / BANKS][i] & within_least[p][k-i]);
        end
      end
    end
  end

  // SELECT AND BANK CHECK
  logic [GROUP_POSITIONS-1:0] selected;
  logic [GROUP_POSITIONS-1:0] bank_taken;
  logic [GROUP_POSITIONS-1:0] issued;
  logic [GROUP_POSITIONS-1:0] remaining;

  always_comb begin
    for (int p = 0; p < GROUP_POSITIONS; p++) begin
      selected[p] = pending[p] & ~least[p][LIMIT];
      bank_taken[p] = 1'b0;
      for (int q = p - BANKS; q >= 0; q -= BANKS) begin
        bank_taken[p] = bank_taken[p] | pending[q];
      end
    end
  end

  assign issued = selected & ~bank_taken;
  assign remaining = pending & ~issued;

  // GROUP DONE
  // The window clears the group exactly when no bank holds two pending
  // positions, which is known without waiting for the select.
  logic [BANKS-1:0] bank_seen;
  logic [BANKS-1:0] bank_crowded;
  logic             group_done;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_seen[b] = 1'b0;
      bank_crowded[b] = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        bank_crowded[b] = bank_crowded[b] | (bank_seen[b] & pending[BANKS*r + b]);
        bank_seen[b] = bank_seen[b] | pending[BANKS*r + b];
      end
    end
  end

  assign group_done = ~|bank_crowded;

  // SLOT POSITIONS
  logic [SLOTS-1:0][POSITION_BITS-1:0] slot_position;
  logic [SLOTS-1:0]                    slot_valid;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_position[j] = '0;
      slot_valid[j] = 1'b0;
      for (int p = 0; p < GROUP_POSITIONS; p++) begin
        if (pending[p] && least[p][j] && !least[p][j+1]) begin
          slot_position[j] = slot_position[j] | POSITION_BITS'(p);
          slot_valid[j] = slot_valid[j] | ~bank_taken[p];
        end
      end
    end
  end

  // BANK ROWS
  logic [BANKS-1:0]                      bank_enable;
  logic [BANKS-1:0][ROW_INDEX_BITS-1:0] bank_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = 1'b0;
      bank_row[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (issued[BANKS*r + b]) begin
          bank_enable[b] = 1'b1;
          bank_row[b] = bank_row[b] | ROW_INDEX_BITS'(r);
        end
      end
    end
  end

  // ISSUE
  // The credit leaves with the registered last window, so a last window in
  // the window register already counts as spent.
  logic credit_held;
  logic stall;
  logic issue;
  logic advance;

  assign credit_held = credit & ~(window_valid & window_last);
  assign stall = group_done & current_last & ~credit_held;
  assign issue = current_valid & ~stall;
  assign advance = ~current_valid | (issue & group_done);
  assign next_load = advance & next_valid;

  // PENDING MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      pending <= next_mask;
      current_group <= next_group;
      current_entry <= next_entry;
      current_first <= next_first;
      current_last <= next_last;
    end else if (issue) begin
      pending <= remaining;
      current_first <= 1'b0;
    end
  end

  // WINDOW REGISTER
  logic window_clk;

  jg_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue;
    end
  end

  always_ff @(posedge window_clk) begin
    window_first <= current_first;
    window_last <= current_last & group_done;
    window_group_done <= group_done;
    window_group <= current_group;
    window_entry <= current_entry;
    window_slot_position <= slot_position;
    window_slot_valid <= slot_valid;
    window_bank_enable <= bank_enable;
    window_bank_row <= bank_row;
  end

endmodule
