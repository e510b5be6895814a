`timescale 1ns/1ps
// Four-state start of the block from reset: no control output may be unknown
// once its domain's reset has ended.
module cft_xprop_tb;
  localparam real CLK_HALF = 0.4715;
  localparam real HCLK_HALF = 1.0;
  localparam int RESET_NS = 40;             // 2.5 times the minimum reset
  localparam int CORE_CYCLES = 800;         // the start-up sweep and more

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Data buses stay unknown throughout, while every valid, select and
  // enable is held idle.
  logic         hdr_valid = 1'b0;
  logic [511:0] hdr_data = 'x;
  logic [31:0]  hdr_side = 'x;
  logic [575:0] pay_in = 'x;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = 'x;
  logic         hready = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  wire          hdr_ready;
  wire [575:0]  pay_out;
  wire          vrd_valid;
  wire [95:0]   vrd_data;
  wire          hreadyout;
  wire          hresp;
  wire [31:0]   hrdata;
  wire [15:0]   scan_out;

  cft dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // RESETS
  // The core reset is released at an arbitrary time, the fabric reset on a
  // falling hclk edge so that it meets the next rising one.
  initial begin
    #(RESET_NS) rst_n = 1'b1;
  end
  initial begin
    #(RESET_NS);
    @(negedge hclk) hresetn = 1'b1;
  end

  // CHECKS
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_samples++;
      if ($isunknown({hdr_ready, vrd_valid})) begin
        unknown++;
        if (unknown <= 10)
          $error("XPROP %0t: hdr_ready=%b vrd_valid=%b", $time, hdr_ready, vrd_valid);
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn) begin
      fabric_samples++;
      if ($isunknown({hreadyout, hresp})) begin
        unknown++;
        if (unknown <= 10)
          $error("XPROP %0t: hreadyout=%b hresp=%b", $time, hreadyout, hresp);
      end
    end
  end

  initial begin
    #(RESET_NS);
    repeat (CORE_CYCLES) @(posedge clk);
    $display("XPROP %0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples, unknown);
    if (unknown)
      $error("XPROP a control output was unknown after reset");
    $finish;
  end
endmodule
