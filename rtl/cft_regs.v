// Core registers, keys, counters and the forward path to the backend map.
module cft_regs (
  input  wire         clk,
  input  wire         rst_core_n,
  input  wire         scan_en,

  // Bridge
  input  wire         creq,
  input  wire         cwrite,
  // Word accesses only, so the two low address bits are always 0
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0]  caddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0]  cwdata,
  output wire         cdone,
  output wire [31:0]  crdata,

  // Counter events
  input  wire [47:0]  cnt_add,

  // Backend map
  output wire         map_req,
  output wire         map_write,
  output wire [8:0]   map_addr,
  output wire [31:0]  map_wdata,
  input  wire         map_ack,
  input  wire [31:0]  map_rdata,

  // Configuration
  output wire         cfg_enable,
  output wire [15:0]  cfg_service_port,
  output wire [7:0]   cfg_timeout,
  output wire [23:0]  cfg_tick,
  output wire [4:0]   cfg_len0,
  output wire [4:0]   cfg_len1,
  output wire [4:0]   cfg_len2,
  output wire [127:0] cfg_key0,
  output wire [127:0] cfg_key1,
  output wire [127:0] cfg_key2
);

  // ADDRESS DECODE
  // The slave refuses every address outside the map, so only the bits
  // that tell mapped registers apart are decoded here.
  wire       map_sel      = caddr[11];
  wire       count_sel    = ~caddr[11] & caddr[8];
  wire       low_sel      = ~caddr[11] & ~caddr[8];
  wire       snapshot_sel = low_sel & caddr[7];
  wire       setting_sel  = low_sel & ~caddr[7] & (caddr[6:5] != 2'b00);
  wire       base_sel     = low_sel & ~caddr[7] & (caddr[6:5] == 2'b00);
  wire       key_sel      = setting_sel & ~caddr[4];
  wire       len_sel      = setting_sel & caddr[4];
  wire [1:0] setting      = caddr[6:5] - 2'd1;
  wire [2:0] base_word    = caddr[4:2];

  wire write = creq & cwrite;

  // CONFIGURATION
  reg        enable_q;
  reg [15:0] service_port_q;
  reg [7:0]  timeout_q;
  reg [23:0] tick_q;
  reg [4:0]  len_q [0:2];

  wire ctrl_write    = write & base_sel & (base_word == 3'd0);
  wire service_write = write & base_sel & (base_word == 3'd2);
  wire timeout_write = write & base_sel & (base_word == 3'd3);
  wire tick_write    = write & base_sel & (base_word == 3'd4);
  wire len_write     = write & len_sel;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      enable_q <= 1'b0;
    end else if (ctrl_write) begin
      enable_q <= cwdata[0];
    end
  end

  always @(posedge clk) begin
    if (!rst_core_n) begin
      service_port_q <= 16'd443;
    end else if (service_write) begin
      service_port_q <= cwdata[15:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_core_n) begin
      timeout_q <= 8'd120;
    end else if (timeout_write) begin
      timeout_q <= cwdata[7:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_core_n) begin
      tick_q <= 24'h0fcb93;
    end else if (tick_write) begin
      tick_q <= cwdata[23:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_core_n) begin
      len_q[0] <= 5'd0;
      len_q[1] <= 5'd0;
      len_q[2] <= 5'd0;
    end else if (len_write) begin
      len_q[setting] <= cwdata[4:0];
    end
  end

  assign cfg_enable       = enable_q;
  assign cfg_service_port = service_port_q;
  assign cfg_timeout      = timeout_q;
  assign cfg_tick         = tick_q;
  assign cfg_len0         = len_q[0];
  assign cfg_len1         = len_q[1];
  assign cfg_len2         = len_q[2];

  // KEYS
  // One gated word per register. The gate also opens during reset, because
  // the keys must read back as 0 after a core reset.
  wire [383:0] key_bits;
  wire [11:0]  key_word_hit = 12'b1 << {setting, caddr[3:2]};
  wire [11:0]  key_write    = {12{write & key_sel}} & key_word_hit;

  genvar index;
  generate
    for (index = 0; index < 12; index = index + 1) begin : key_word
      wire       word_clk;
      reg [31:0] value_q;

      cft_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_write[index] | ~rst_core_n),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always @(posedge word_clk) begin
        value_q <= rst_core_n ? cwdata : 32'b0;
      end

      // KEY<s>_0 holds bits 127:96 of the setting's key
      assign key_bits[128 * (index / 4) + 96 - 32 * (index % 4) +: 32] = value_q;
    end
  endgenerate

  assign cfg_key0 = key_bits[127:0];
  assign cfg_key1 = key_bits[255:128];
  assign cfg_key2 = key_bits[383:256];

  // COUNTERS AND SNAPSHOTS
  wire snapshot_write = write & snapshot_sel;
  wire snapshot_clk;

  cft_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_write | ~rst_core_n),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  wire [511:0] snapshot_bits;

  generate
    for (index = 0; index < 16; index = index + 1) begin : counter
      reg [31:0] count_q;
      reg [31:0] snapshot_q;

      always @(posedge clk) begin
        if (!rst_core_n) begin
          count_q <= 32'b0;
        end else begin
          count_q <= count_q + {29'b0, cnt_add[3 * index +: 3]};
        end
      end

      always @(posedge snapshot_clk) begin
        snapshot_q <= rst_core_n ? count_q : 32'b0;
      end

      assign snapshot_bits[32 * index +: 32] = snapshot_q;
    end
  endgenerate

  // BACKEND MAP
  reg map_req_q;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      map_req_q <= 1'b0;
    end else if (map_req_q) begin
      map_req_q <= ~map_ack;
    end else begin
      map_req_q <= creq & map_sel;
    end
  end

  assign map_req   = map_req_q;
  assign map_write = cwrite;
  assign map_addr  = caddr[10:2];
  assign map_wdata = cwdata;

  // READ AND DONE
  // Register accesses finish in the creq cycle, map accesses with map_ack.
  assign cdone = (creq & ~map_sel) | map_ack;

  wire [31:0] snapshot_word = snapshot_bits[32 * caddr[5:2] +: 32];
  wire [4:0]  len_value     = caddr[6] ? (caddr[5] ? len_q[2] : len_q[1]) : len_q[0];
  wire [31:0] len_word      = {27'b0, len_value};
  wire [31:0] base_value    = ({32{base_word == 3'd0}} & {31'b0, enable_q})
                            | ({32{base_word == 3'd2}} & {16'b0, service_port_q})
                            | ({32{base_word == 3'd3}} & {24'b0, timeout_q})
                            | ({32{base_word == 3'd4}} & {8'b0, tick_q});

  assign crdata = ({32{map_sel}} & map_rdata)
                | ({32{count_sel}} & snapshot_word)
                | ({32{len_sel}} & len_word)
                | ({32{base_sel}} & base_value);

endmodule
