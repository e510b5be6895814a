// Verdict formatting, east port register and counter events.
module cft_verdict (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        accept,

  // Header in S4
  input  wire        x_valid,
  input  wire [3:0]  x_code,
  input  wire [31:0] x_side,
  input  wire [1:0]  x_setting,
  input  wire [4:0]  x_cid_len,

  // Server-ID decode in S5
  input  wire        d_decoded,
  input  wire [15:0] d_sid,

  // Table result, held from E7
  input  wire [3:0]  result_code,
  input  wire        result_unplaced,
  input  wire [1:0]  result_state,
  input  wire [2:0]  result_port,
  input  wire [9:0]  result_backend,
  input  wire        result_bound,
  input  wire [10:0] result_location,
  input  wire [8:0]  result_tuple_set,

  input  wire [2:0]  expired_count,

  output reg         vrd_valid,
  output reg  [95:0] vrd_data,
  output wire [47:0] cnt_add
);

  // VALID PIPELINE
  reg valid_s5;
  reg valid_s6;
  reg valid_s7;
  reg valid_s8;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      valid_s5  <= 1'b0;
      valid_s6  <= 1'b0;
      valid_s7  <= 1'b0;
      valid_s8  <= 1'b0;
      vrd_valid <= 1'b0;
    end else begin
      valid_s5  <= x_valid;
      valid_s6  <= valid_s5;
      valid_s7  <= valid_s6;
      valid_s8  <= valid_s7;
      vrd_valid <= valid_s8;
    end
  end

  // HEADER FIELDS
  // Headers are at least two cycles apart, so each field register holds for
  // two stages and is loaded at E5 and again at E7.
  reg [31:0] side_a;
  reg [3:0]  code_a;
  reg [1:0]  setting_a;
  reg [4:0]  length_a;
  reg        decoded_a;
  reg [15:0] sid_a;

  reg [31:0] side_b;
  reg [3:0]  code_b;
  reg [1:0]  setting_b;
  reg [4:0]  length_b;
  reg        decoded_b;
  reg [15:0] sid_b;

  always @(posedge clk) begin
    if (x_valid) begin
      side_a    <= x_side;
      code_a    <= x_code;
      setting_a <= x_setting;
      length_a  <= x_cid_len;
    end
    if (valid_s5) begin
      decoded_a <= d_decoded;
      sid_a     <= d_sid;
    end
    if (valid_s6) begin
      side_b    <= side_a;
      code_b    <= code_a;
      setting_b <= setting_a;
      length_b  <= length_a;
      decoded_b <= decoded_a;
      sid_b     <= sid_a;
    end
  end

  // S8 FORMAT
  wire        tracked = code_b == 4'd0;
  wire [3:0]  code    = tracked ? result_code : code_b;
  wire [59:0] detail  = {result_port, result_backend, result_state, result_location, result_bound, decoded_b, sid_b, setting_b, length_b, result_tuple_set};

  // Slow-path codes (8 to 15) carry only side and code.
  always @(posedge clk) begin
    if (valid_s8) begin
      vrd_data <= {side_b, code, {60{~code[3]}} & detail};
    end
  end

  // COUNTER EVENTS
  // Registered apart from the port register, so that the counter adders see
  // a flop and the east pins carry no internal load.
  wire [11:0] code_counted = {code == 4'd15, code == 4'd14, code == 4'd13, code == 4'd12,
                              code == 4'd11, code == 4'd10, code == 4'd9, code == 4'd8,
                              code == 4'd3, code == 4'd2, code == 4'd1, code == 4'd0};

  reg        accept_q;
  reg [11:0] code_q;
  reg        unplaced_q;
  reg        hashed_q;
  reg [2:0]  expired_q;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      accept_q   <= 1'b0;
      code_q     <= 12'd0;
      unplaced_q <= 1'b0;
      hashed_q   <= 1'b0;
      expired_q  <= 3'd0;
    end else begin
      accept_q   <= accept;
      code_q     <= {12{valid_s8}} & code_counted;
      unplaced_q <= valid_s8 & tracked & result_unplaced;
      hashed_q   <= valid_s8 & tracked & ~decoded_b;
      expired_q  <= expired_count;
    end
  end

  assign cnt_add[2:0]   = {2'd0, accept_q};
  assign cnt_add[5:3]   = {2'd0, code_q[0]};
  assign cnt_add[8:6]   = {2'd0, code_q[1]};
  assign cnt_add[11:9]  = {2'd0, code_q[2]};
  assign cnt_add[14:12] = {2'd0, code_q[3]};
  assign cnt_add[17:15] = {2'd0, code_q[4]};
  assign cnt_add[20:18] = {2'd0, code_q[5]};
  assign cnt_add[23:21] = {2'd0, code_q[6]};
  assign cnt_add[26:24] = {2'd0, code_q[7]};
  assign cnt_add[29:27] = {2'd0, code_q[8]};
  assign cnt_add[32:30] = {2'd0, code_q[9]};
  assign cnt_add[35:33] = {2'd0, code_q[10]};
  assign cnt_add[38:36] = {2'd0, code_q[11]};
  assign cnt_add[41:39] = {2'd0, unplaced_q};
  assign cnt_add[44:42] = expired_q;
  assign cnt_add[47:45] = {2'd0, hashed_q};

endmodule
