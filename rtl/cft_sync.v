// Two-flop synchronizer for a single-bit level.
module cft_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  // No reset, since the stages flush within two cycles.
  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
