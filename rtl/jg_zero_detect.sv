// Group feeder: activation buffer reads, zero detection and the group queue.
module jg_zero_detect
  import jg_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 4,
  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH),
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1),
  localparam int POSITION_BITS = $clog2(GROUP_POSITIONS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // buffers
  input  logic [1:0]                          buffer_complete,
  input  logic [1:0][GROUP_BITS-1:0]          buffer_last_group,
  input  logic [1:0][POSITION_BITS-1:0]       buffer_last_position,
  output logic                                release_valid,
  output logic                                release_buffer,

  // buffer read port
  output logic                                read_enable,
  output logic                                read_buffer,
  output logic [GROUP_BITS-1:0]               read_group,
  input  logic [1:0][WORD_BITS-1:0]           read_data,

  // next group for the pick
  output logic                                next_valid,
  output logic [GROUP_POSITIONS-1:0]          next_mask,
  output logic [GROUP_BITS-1:0]               next_group,
  output logic                                next_first,
  output logic                                next_last,
  output logic [ENTRY_BITS-1:0]               next_entry,
  input  logic                                next_load,

  // window register
  input  logic                                window_valid,
  input  logic                                window_group_done,
  input  logic [ENTRY_BITS-1:0]               window_entry,
  output logic [WORD_BITS-1:0]                window_word
);

  localparam int POSITION_BYTES = TOKENS;

  // FEED POINTER
  // Groups are read only while an entry can be reserved for them; an entry
  // stays reserved until the last window of its group has left the slot select.
  logic                  feed_buffer;
  logic [GROUP_BITS-1:0] feed_group;
  logic                  feed_last;
  logic [COUNT_BITS-1:0] reserved;

  assign feed_last = feed_group == buffer_last_group[feed_buffer];
  assign read_enable = buffer_complete[feed_buffer] & (reserved < COUNT_BITS'(QUEUE_DEPTH));
  assign read_buffer = feed_buffer;
  assign read_group = feed_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_buffer <= 1'b0;
      feed_group <= '0;
    end else if (read_enable) begin
      if (feed_last) begin
        feed_buffer <= ~feed_buffer;
        feed_group <= '0;
      end else begin
        feed_group <= feed_group + 1'b1;
      end
    end
  end

  // READ STAGE
  logic                       fetch_valid;
  logic                       fetch_buffer;
  logic [GROUP_BITS-1:0]      fetch_group;
  logic                       fetch_last;
  logic [GROUP_POSITIONS-1:0] fetch_limit;
  logic [GROUP_POSITIONS-1:0] limit_next;

  always_comb begin
    for (int p = 0; p < GROUP_POSITIONS; p++) begin
      limit_next[p] = ~feed_last | (POSITION_BITS'(p) <= buffer_last_position[feed_buffer]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer <= feed_buffer;
    fetch_group <= feed_group;
    fetch_last <= feed_last;
    fetch_limit <= limit_next;
  end

  // ZERO DETECT
  // No register stands between the buffer output and the detector, so this
  // stage spends the macro's clock-to-output inside its own cycle.
  logic [WORD_BITS-1:0]       word;
  logic [GROUP_POSITIONS-1:0] nonzero;
  logic [GROUP_POSITIONS-1:0] mask;
  logic                       queue_write;
  logic                       first_pending;

  assign word = read_data[fetch_buffer];

  for (genvar p = 0; p < GROUP_POSITIONS; p++) begin : g_position
    assign nonzero[p] = |word[8*POSITION_BYTES*p +: 8*POSITION_BYTES];
  end

  assign mask = nonzero & fetch_limit;
  assign queue_write = fetch_valid & (|mask | fetch_last);
  assign release_valid = fetch_valid & fetch_last;
  assign release_buffer = fetch_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (queue_write) begin
      first_pending <= fetch_last;
    end
  end

  // GROUP QUEUE
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0]       entry_word;
  logic [QUEUE_DEPTH-1:0][GROUP_POSITIONS-1:0] entry_mask;
  logic [QUEUE_DEPTH-1:0][GROUP_BITS-1:0]      entry_group;
  logic [QUEUE_DEPTH-1:0]                      entry_first;
  logic [QUEUE_DEPTH-1:0]                      entry_last;
  logic [ENTRY_BITS-1:0]                       write_entry;
  logic [ENTRY_BITS-1:0]                       load_entry;
  logic [COUNT_BITS-1:0]                       unloaded;
  logic                                        window_free;
  logic                                        group_dropped;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    jg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write && write_entry == ENTRY_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WORD_BITS-1:0]       word_q;
    logic [GROUP_POSITIONS-1:0] mask_q;
    logic [GROUP_BITS-1:0]      group_q;
    logic                       first_q;
    logic                       last_q;

    always_ff @(posedge entry_clk) begin
      word_q <= word;
      mask_q <= mask;
      group_q <= fetch_group;
      first_q <= first_pending;
      last_q <= fetch_last;
    end

    assign entry_word[i] = word_q;
    assign entry_mask[i] = mask_q;
    assign entry_group[i] = group_q;
    assign entry_first[i] = first_q;
    assign entry_last[i] = last_q;
  end

  assign window_free = window_valid & window_group_done;
  assign group_dropped = fetch_valid & ~queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      load_entry <= '0;
      unloaded <= '0;
      reserved <= '0;
    end else begin
      write_entry <= write_entry + ENTRY_BITS'(queue_write);
      load_entry <= load_entry + ENTRY_BITS'(next_load);
      unloaded <= unloaded + COUNT_BITS'(queue_write) - COUNT_BITS'(next_load);
      reserved <= reserved + COUNT_BITS'(read_enable) - COUNT_BITS'(group_dropped) - COUNT_BITS'(window_free);
    end
  end

  // NEXT GROUP
  // With the queue drained, the group being written goes to the pick in the
  // same cycle.
  logic stored;

  assign stored = unloaded != '0;
  assign next_valid = stored | queue_write;
  assign next_mask = stored ? entry_mask[load_entry] : mask;
  assign next_group = stored ? entry_group[load_entry] : fetch_group;
  assign next_first = stored ? entry_first[load_entry] : first_pending;
  assign next_last = stored ? entry_last[load_entry] : fetch_last;
  assign next_entry = load_entry;

  // SLOT SELECT READ
  assign window_word = entry_word[window_entry];

endmodule
