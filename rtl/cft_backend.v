// Backend map: header lookups at even edges, register accesses at odd edges.
module cft_backend (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        phase,
  input  wire        init_busy,
  input  wire [7:0]  init_row,

  // Header lookup, index in S5 and entry in S6
  input  wire        lookup_s5,
  input  wire [8:0]  map_index,
  output wire        map_valid,
  output wire [2:0]  map_port,
  output wire [9:0]  map_backend,

  // Register slot
  input  wire        map_req,
  input  wire        map_write,
  input  wire [8:0]  map_addr,
  input  wire [31:0] map_wdata,
  output reg         map_ack,
  output reg  [31:0] map_rdata
);

  // MACROS
  wire [1:0]  ram_ce;
  wire [1:0]  ram_we;
  wire [7:0]  ram_addr;
  wire [31:0] ram_wdata;
  wire [63:0] ram_rdata;

  cft_sram_256x32 u_ram_b0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[31:0])
  );

  cft_sram_256x32 u_ram_b1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[63:32])
  );

  // REGISTER SLOT
  // The access waits out the acknowledge cycle, because the request falls
  // only at the edge after the acknowledge.
  wire access = phase & map_req & ~map_ack & ~init_busy;

  reg access_q;
  reg access_bank;
  reg entry_bank;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      access_q <= 1'b0;
      map_ack  <= 1'b0;
    end else begin
      access_q <= access;
      map_ack  <= access_q;
    end
  end

  always @(posedge clk) begin
    access_bank <= map_addr[8];
    entry_bank  <= map_index[8];
    if (access_q) begin
      map_rdata <= access_bank ? ram_rdata[63:32] : ram_rdata[31:0];
    end
  end

  // HEADER ENTRY
  // Bits 30:13 of an entry have no function for headers.
  assign map_valid                = entry_bank ? ram_rdata[63] : ram_rdata[31];
  assign {map_port, map_backend}  = entry_bank ? ram_rdata[44:32] : ram_rdata[12:0];

  // MACRO PINS
  // Header reads fall in even-edge cycles and register accesses in odd-edge
  // cycles, so the two never meet on the shared row.
  genvar bank;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire header_read = lookup_s5 & (map_index[8] == bank);
      wire slot_access = access & (map_addr[8] == bank);

      assign ram_ce[bank] = init_busy | header_read | slot_access;
      assign ram_we[bank] = init_busy | (slot_access & map_write);
    end
  endgenerate

  assign ram_addr  = lookup_s5 ? map_index[7:0] : init_busy ? init_row : map_addr[7:0];
  assign ram_wdata = {32{~init_busy}} & map_wdata;

endmodule
