// AHB-Lite slave for the register map.
module cft_ahb (
  input  wire        hclk,
  input  wire        hresetn,

  // AHB-Lite
  input  wire        hsel,
  input  wire [11:0] haddr,
  // SEQ and NONSEQ are served alike, as are IDLE and BUSY
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,

  // Bridge
  output wire        freq,
  output wire        fwrite,
  output wire [11:0] faddr,
  output wire [31:0] fwdata,
  input  wire        fdone,
  input  wire        ferror,
  input  wire [31:0] frdata,
  input  wire        fcore_ready
);

  // ADDRESS DECODE
  wire        taken = hsel & htrans[1] & hready;
  wire [9:0]  word  = haddr[11:2];

  wire word_size  = (hsize == 3'b010);
  wire aligned    = (haddr[1:0] == 2'b00);

  wire low_page   = (haddr[11:8] == 4'h0);
  wire base_area  = low_page & (word[5:3] == 3'b000) & (word[2:0] <= 3'd4);
  wire key_area   = low_page & ~haddr[7] & (haddr[6:5] != 2'b00) & (~haddr[4] | (haddr[3:2] == 2'b00));
  wire snapshot   = low_page & (word[5:0] == 6'h3f);
  wire count_area = (haddr[11:6] == 6'b000100);
  wire map_area   = haddr[11];

  wire mapped     = base_area | key_area | snapshot | count_area | map_area;
  wire status     = (word == 10'd1);
  wire legal      = word_size & aligned & mapped;

  // A core access is refused up front while the core is in reset or sweeping.
  wire to_core    = legal & ~status;
  wire refuse     = ~legal | (to_core & ~fcore_ready);

  // RESPONSE STATE
  reg        ready_q;      // hreadyout
  reg        error_q;      // hresp
  reg        start_q;      // first data-phase cycle of a core access
  reg        status_q;     // data phase of a STATUS access
  reg        write_q;
  reg [9:0]  word_q;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ready_q  <= 1'b1;
      error_q  <= 1'b0;
      start_q  <= 1'b0;
      status_q <= 1'b0;
    end else if (ready_q) begin
      // Address phase, possibly overlapping the last cycle of the previous data phase
      ready_q  <= ~(taken & (refuse | to_core));
      error_q  <= taken & refuse;
      start_q  <= taken & ~refuse & to_core;
      status_q <= taken & status;
    end else if (error_q) begin
      // Second cycle of ERROR
      ready_q  <= 1'b1;
    end else begin
      // Wait states until the bridge answers
      ready_q  <= fdone;
      error_q  <= ferror;
      start_q  <= 1'b0;
    end
  end

  // Held for the bridge, which loads its own copy with freq
  always @(posedge hclk) begin
    if (ready_q & taken & to_core) begin
      write_q <= hwrite;
      word_q  <= word;
    end
  end

  // OUTPUTS
  assign hreadyout = ready_q;
  assign hresp     = error_q;
  assign hrdata    = status_q ? {31'b0, fcore_ready} : frdata;

  assign freq   = start_q;
  assign fwrite = write_q;
  assign faddr  = {word_q, 2'b00};
  assign fwdata = hwdata;

endmodule
