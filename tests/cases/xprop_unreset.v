// Block whose error response comes from a flop that no reset clears.
module cft (
  input  wire         clk,
  input  wire         hclk,
  input  wire         rst_n,
  input  wire         hresetn,
  input  wire         hdr_valid,
  output wire         hdr_ready,
  input  wire [511:0] hdr_data,
  input  wire [31:0]  hdr_side,
  input  wire [575:0] pay_in,
  output wire [575:0] pay_out,
  output wire         vrd_valid,
  output wire [95:0]  vrd_data,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  reg ready_q;
  reg error_q;

  always @(posedge clk)
    ready_q <= rst_n;

  // The fault under test: error_q only ever follows itself.
  always @(posedge hclk)
    error_q <= error_q;

  assign hdr_ready = ready_q;
  assign vrd_valid = 1'b0;
  assign hreadyout = 1'b1;
  assign hresp = error_q;
  assign pay_out = pay_in;
  assign vrd_data = 96'd0;
  assign hrdata = 32'd0;
  assign scan_out = scan_in;
endmodule
