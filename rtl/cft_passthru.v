// Payload bus from the west edge to the east edge, two cycles late.
module cft_passthru (
  input  wire         clk,
  input  wire [575:0] pay_in,
  output wire [575:0] pay_out
);

  // The stages have neither reset nor enable, so the bus keeps moving through either reset.
  reg [575:0] west_q;
  reg [575:0] east_q;

  always @(posedge clk) begin
    west_q <= pay_in;
    east_q <= west_q;
  end

  assign pay_out = east_q;

endmodule
