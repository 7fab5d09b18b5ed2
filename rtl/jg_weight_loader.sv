// Weight port: row pointer, row writes and the bank pins.
module jg_weight_loader
  import jg_pkg::*;
#(
  localparam int POINTER_BITS = $clog2(MAX_K),
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // weight port
  input  logic                                 w_valid,
  output logic                                 w_ready,
  input  logic [ROW_BITS-1:0]                  w_data,

  // pass control
  input  logic                                 start_event,
  input  logic                                 weights_open,
  output logic [POINTER_BITS-1:0]              weight_row,

  // crossbar read
  input  logic [BANKS-1:0]                     read_enable,
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] read_address,

  // bank pins
  output logic [BANKS-1:0]                     bank_enable,
  output logic [BANKS-1:0]                     bank_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address,
  output logic [ROW_BITS-1:0]                  bank_write_data
);

  // ROW POINTER
  // A beat taken at the edge that queues a pass is written at the old
  // pointer, and the pointer restarts at row 0.
  logic take;

  assign take = w_valid & w_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ready <= 1'b0;
      weight_row <= '0;
    end else begin
      w_ready <= weights_open;
      if (start_event) begin
        weight_row <= '0;
      end else if (take) begin
        weight_row <= weight_row + 1'b1;
      end
    end
  end

  // PIN REGISTERS
  logic                      write_valid;
  logic [BANK_BITS-1:0]      write_bank;
  logic [BANK_ADDR_BITS-1:0] write_address;
  logic                      data_clk;

  jg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_write_data <= w_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= weight_row[BANK_BITS-1:0];
    write_address <= weight_row[POINTER_BITS-1:BANK_BITS];
  end

  // BANK PINS
  // Rows are written only while no queued pass still reads the banks.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_select;

    assign write_select = write_valid & (write_bank == BANK_BITS'(b));
    assign bank_enable[b] = write_select | read_enable[b];
    assign bank_write[b] = write_select;
    assign bank_address[b] = write_select ? write_address : read_address[b];
  end

endmodule
