// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns / 1ps
module reset_check_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg cfg_phase = 1'b0;

  wire a_ready;
  wire w_ready;
  wire r_valid;
  wire r_last;
  wire [63:0] r_data;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;
  wire [31:0] scan_out;

  integer cycle;
  integer faults = 0;

  jacamar_gemm dut (
    .clk(clk), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n), .cfg_phase(cfg_phase),
    .a_valid(1'b0), .a_ready(a_ready), .a_data(256'd0),
    .w_valid(1'b0), .w_ready(w_ready), .w_data(256'd0),
    .r_valid(r_valid), .r_ready(1'b0), .r_last(r_last), .r_data(r_data),
    .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready), .s_axil_awaddr(12'd0),
    .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready), .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b0), .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready), .s_axil_araddr(12'd0),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(1'b0), .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .irq(irq), .test_mode(1'b0), .scan_en(1'b0), .scan_in(32'd0), .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // CONTROL OUTPUTS
  // Data outputs (r_data, the responses and read data) are qualified by
  // their valid bits and left out.
  task check_outputs;
    begin
      if (^{a_ready, w_ready, r_valid, r_last, s_axil_awready, s_axil_wready, s_axil_bvalid,
            s_axil_arready, s_axil_rvalid, irq, scan_out} === 1'bx) begin
        $display("RESET CHECK FAULT cycle %0d: a_ready=%b w_ready=%b r_valid=%b r_last=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b scan_out=%h",
                 cycle, a_ready, w_ready, r_valid, r_last, s_axil_awready, s_axil_wready, s_axil_bvalid,
                 s_axil_arready, s_axil_rvalid, irq, scan_out);
        faults = faults + 1;
      end
    end
  endtask

  // Both resets are held for their minimum length of 8 clk cycles from a
  // start in which every register is unknown, then released for 24 cycles.
  initial begin
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (cycle = 8; cycle < 32; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs;
    end
    if (faults == 0) begin
      $display("RESET CHECK PASS: no control output unknown in 24 cycles after the minimum reset");
    end else begin
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", faults);
    end
    $finish;
  end

endmodule
