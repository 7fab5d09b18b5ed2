// Activation port: beat acceptance and the activation buffer pins.
module jg_act_loader
  import jg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // activation port
  input  logic                         a_valid,
  output logic                         a_ready,
  input  logic [WORD_BITS-1:0]         a_data,

  // buffers
  input  logic [1:0]                   buffer_open,
  input  logic [1:0][GROUP_BITS-1:0]   buffer_last_group,
  output logic                         load_done,
  output logic                         load_buffer,

  // feeder read
  input  logic                         read_enable,
  input  logic                         read_buffer,
  input  logic [GROUP_BITS-1:0]        read_group,

  // buffer pins
  output logic [1:0]                   buffer_enable,
  output logic [1:0]                   buffer_write,
  output logic [1:0][GROUP_BITS-1:0]   buffer_address,
  output logic [WORD_BITS-1:0]         buffer_write_data
);

  // BEAT COUNT
  // The ready flop looks one beat ahead: a beat that completes its buffer
  // hands the port to the other buffer at the same edge.
  logic                  fill_buffer;
  logic [GROUP_BITS-1:0] beat;
  logic                  beat_last;
  logic                  take;
  logic                  finish;

  assign beat_last = beat == buffer_last_group[fill_buffer];
  assign take = a_valid & a_ready;
  assign finish = take & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ready <= 1'b0;
      fill_buffer <= 1'b0;
      beat <= '0;
    end else begin
      a_ready <= finish ? buffer_open[~fill_buffer] : buffer_open[fill_buffer];
      if (finish) begin
        fill_buffer <= ~fill_buffer;
        beat <= '0;
      end else if (take) begin
        beat <= beat + 1'b1;
      end
    end
  end

  // PIN REGISTERS
  logic                  write_valid;
  logic                  write_buffer;
  logic [GROUP_BITS-1:0] write_address;
  logic                  write_last;
  logic                  data_clk;

  jg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    buffer_write_data <= a_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= fill_buffer;
    write_address <= beat;
    write_last <= beat_last;
  end

  assign load_done = write_valid & write_last;
  assign load_buffer = write_buffer;

  // BUFFER PINS
  // Only a complete buffer is read and only an incomplete one written, so a
  // buffer never sees both in one cycle.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_select;
    logic read_select;

    assign write_select = write_valid & (write_buffer == 1'(b));
    assign read_select = read_enable & (read_buffer == 1'(b));
    assign buffer_enable[b] = write_select | read_select;
    assign buffer_write[b] = write_select;
    assign buffer_address[b] = write_select ? write_address : read_group;
  end

endmodule
