// Tuple index lookup, binding compare and binding writes.
module cft_tuple (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        init_busy,
  input  wire [7:0]  init_row,

  // Header in S4
  input  wire        lookup,
  input  wire [8:0]  tup_set,
  input  wire [19:0] tup_tag,

  // Session side
  input  wire [8:0]  lookup_set,        // CID set, S5
  input  wire        lookup_s6,
  input  wire        drop_en,
  input  wire [8:0]  drop_set,
  input  wire [1:0]  drop_way,
  input  wire        insert_en,
  input  wire [1:0]  insert_way,
  input  wire [10:0] write_location,    // session written at E8

  output reg  [3:0]  tuple_known,
  output reg  [3:0]  tuple_free,
  output reg  [8:0]  tuple_set,
  output reg  [8:0]  insert_set
);

  // Entry: valid 31, tag 30:11, session location 10:0 (set 10:2, way 1:0).

  // MACROS
  wire [7:0]   ram_ce;
  wire [7:0]   ram_we;
  wire [63:0]  ram_addr;                // one row per macro
  wire [255:0] ram_wdata;               // way v of bank b at 32 * (4b + v)
  wire [255:0] ram_rdata;

  cft_sram_256x32 u_ram_t00 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata[31:0]),
    .rdata (ram_rdata[31:0])
  );

  cft_sram_256x32 u_ram_t10 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[15:8]),
    .wdata (ram_wdata[63:32]),
    .rdata (ram_rdata[63:32])
  );

  cft_sram_256x32 u_ram_t20 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[23:16]),
    .wdata (ram_wdata[95:64]),
    .rdata (ram_rdata[95:64])
  );

  cft_sram_256x32 u_ram_t30 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[31:24]),
    .wdata (ram_wdata[127:96]),
    .rdata (ram_rdata[127:96])
  );

  cft_sram_256x32 u_ram_t01 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[39:32]),
    .wdata (ram_wdata[159:128]),
    .rdata (ram_rdata[159:128])
  );

  cft_sram_256x32 u_ram_t11 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[47:40]),
    .wdata (ram_wdata[191:160]),
    .rdata (ram_rdata[191:160])
  );

  cft_sram_256x32 u_ram_t21 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[55:48]),
    .wdata (ram_wdata[223:192]),
    .rdata (ram_rdata[223:192])
  );

  cft_sram_256x32 u_ram_t31 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[63:56]),
    .wdata (ram_wdata[255:224]),
    .rdata (ram_rdata[255:224])
  );

  // S4 LOOKUP
  reg [8:0]  read_set;
  reg [19:0] read_tag;

  always @(posedge clk) begin
    read_set <= tup_set;
    read_tag <= tup_tag;
  end

  // WRITE REGISTERS
  // The tag of a dropped binding is not known here, so a drop writes this
  // header's tag with valid 0. Nothing reads the tag of an invalid entry.
  reg        insert_q;
  reg        drop_q;
  reg [1:0]  insert_way_q;
  reg [8:0]  drop_set_q;
  reg [1:0]  drop_way_q;
  reg [19:0] write_tag;
  reg [19:0] decide_tag;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      insert_q <= 1'b0;
      drop_q   <= 1'b0;
    end else begin
      insert_q <= insert_en;
      drop_q   <= drop_en;
    end
  end

  always @(posedge clk) begin
    insert_way_q <= insert_way;
    drop_set_q   <= drop_set;
    drop_way_q   <= drop_way;
    write_tag    <= init_busy ? 20'd0 : decide_tag;
  end

  always @(posedge clk) begin
    if (lookup_s6) begin
      insert_set <= tuple_set;
    end
  end

  // S5 COMPARE
  // The header before this one writes at the edge after this read, so its
  // drop and insert are taken from the write registers instead of the macro.
  // The ways they hit are found in S4 and registered.
  reg [3:0] insert_hit;
  reg [3:0] drop_hit;

  always @(posedge clk) begin
    insert_hit <= {4{insert_en & (tuple_set == tup_set)}} & (4'd1 << insert_way);
    drop_hit   <= {4{drop_en & (drop_set == tup_set)}} & (4'd1 << drop_way);
  end

  wire [15:0] way_holds;                // tuple way v holds session way w at 4v + w
  wire [3:0]  way_free;

  genvar way;
  genvar bank;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_compare
      wire [31:0] stored   = read_set[8] ? ram_rdata[32 * (way + 4) +: 32] : ram_rdata[32 * way +: 32];
      wire        fresh    = insert_hit[way];
      wire        dropped  = drop_hit[way];
      wire        valid    = fresh | (~dropped & stored[31]);
      wire [19:0] tag      = fresh ? write_tag : stored[30:11];
      wire [10:0] location = fresh ? write_location : stored[10:0];
      wire        holds    = valid & (tag == read_tag) & (location[10:2] == lookup_set);

      assign way_holds[4 * way +: 4] = {4{holds}} & (4'd1 << location[1:0]);
      assign way_free[way]           = ~valid;
    end
  endgenerate

  always @(posedge clk) begin
    tuple_known <= way_holds[3:0] | way_holds[7:4] | way_holds[11:8] | way_holds[15:12];
    tuple_free  <= way_free;
    tuple_set   <= read_set;
    decide_tag  <= read_tag;
  end

  // MACRO PINS
  // Reads at odd edges and writes at even edges. A drop and an insert in one
  // bank lie in different rows, so every macro has its own row mux.
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire header_read = lookup & (tup_set[8] == bank);

      for (way = 0; way < 4; way = way + 1) begin : g_way
        wire insert_target = insert_q & (insert_set[8] == bank) & (insert_way_q == way);
        wire drop_target   = drop_q & (drop_set_q[8] == bank) & (drop_way_q == way);

        assign ram_ce[4 * bank + way] = init_busy | header_read | insert_target | drop_target;
        assign ram_we[4 * bank + way] = init_busy | insert_target | drop_target;
        assign ram_addr[8 * (4 * bank + way) +: 8] = lookup ? tup_set[7:0] : init_busy ? init_row : insert_target ? insert_set[7:0] : drop_set_q[7:0];
        assign ram_wdata[32 * (4 * bank + way) +: 32] = {insert_target, write_tag, write_location};
      end
    end
  endgenerate

endmodule
