// West header port register.
module cft_hdr_port (
  input  wire         clk,
  input  wire         rst_core_n,
  input  wire         scan_en,
  input  wire         accept,
  input  wire [511:0] hdr_data,
  input  wire [31:0]  hdr_side,
  output reg          s0_valid,
  output reg  [511:0] s0_data,
  output reg  [31:0]  s0_side
);

  wire port_clk;

  cft_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always @(posedge port_clk) begin
    s0_data <= hdr_data;
    s0_side <= hdr_side;
  end

  always @(posedge clk) begin
    if (!rst_core_n)
      s0_valid <= 1'b0;
    else
      s0_valid <= accept;
  end

endmodule
