// Sixteen one-flop scan chains and one plain flop that no chain takes.
module cft (clk, hclk, rst_n, hresetn, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire tie_low;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 DFFHQNx1_ASAP7_75t_L stray_q (.CLK(clk), .D(tie_low), .QN());
 SDFHx1_ASAP7_75t_L flop_0 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L flop_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L flop_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L flop_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L flop_6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L flop_7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L flop_8 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L flop_9 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L flop_10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L flop_11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L flop_12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L flop_13 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L flop_14 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L flop_15 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
