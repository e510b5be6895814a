// Four-phase request and acknowledge between the fabric and core clocks.
module cft_bridge (
  // Fabric half
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        freq,
  input  wire        fwrite,
  // Word transfers only, so the two low address bits are always 0
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0] faddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] fwdata,
  output wire        fdone,
  output wire        ferror,
  output wire [31:0] frdata,
  output wire        fcore_ready,

  // Core half
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        core_ready,
  output wire        creq,
  output wire        cwrite,
  output wire [11:0] caddr,
  output wire [31:0] cwdata,
  input  wire        cdone,
  input  wire [31:0] crdata
);

  // CROSSING REGISTERS
  reg        req_q;
  reg        held_write_q;
  reg [9:0]  held_word_q;
  reg [31:0] held_wdata_q;
  reg        ack_q;
  reg [31:0] read_data_q;

  // FABRIC HALF

  reg        pending_q;     // fields held, waiting for ack low
  reg [31:0] frdata_q;

  wire ack_seen;

  cft_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  cft_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (fcore_ready)
  );

  // A core reset seen here ends the transfer, even if its ack arrives in the same cycle.
  wire open_transfer = freq | pending_q | req_q;
  wire raise         = (freq | pending_q) & ~ack_seen & fcore_ready;

  assign ferror = open_transfer & ~fcore_ready;
  assign fdone  = req_q & ack_seen & fcore_ready;

  always @(posedge hclk) begin
    if (!hresetn) begin
      pending_q <= 1'b0;
      req_q     <= 1'b0;
    end else begin
      pending_q <= (freq | pending_q) & ack_seen & fcore_ready;
      req_q     <= raise | (req_q & ~ack_seen & fcore_ready);
    end
  end

  // Held from freq until the next request, so the core samples them while req is up
  always @(posedge hclk) begin
    if (freq) begin
      held_write_q <= fwrite;
      held_word_q  <= faddr[11:2];
      held_wdata_q <= fwdata;
    end
  end

  // Read data from the core, stable while ack is up
  always @(posedge hclk) begin
    if (fdone) begin
      frdata_q <= read_data_q;
    end
  end

  assign frdata = frdata_q;

  // CORE HALF

  reg        armed_q;       // req seen low since the core reset
  reg        busy_q;
  reg        creq_q;
  reg        write_q;
  reg [9:0]  word_q;
  reg [31:0] wdata_q;

  wire req_seen;

  cft_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_seen)
  );

  wire take = req_seen & armed_q & ~busy_q & ~ack_q & core_ready;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      armed_q <= 1'b0;
      busy_q  <= 1'b0;
      creq_q  <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      armed_q <= armed_q | ~req_seen;
      busy_q  <= take | (busy_q & ~cdone);
      creq_q  <= take;
      ack_q   <= (busy_q & cdone) | (ack_q & req_seen);
    end
  end

  // Fabric fields sampled once req is seen
  always @(posedge clk) begin
    if (take) begin
      write_q <= held_write_q;
      word_q  <= held_word_q;
      wdata_q <= held_wdata_q;
    end
  end

  always @(posedge clk) begin
    if (busy_q & cdone) begin
      read_data_q <= crdata;
    end
  end

  assign creq   = creq_q;
  assign cwrite = write_q;
  assign caddr  = {word_q, 2'b00};
  assign cwdata = wdata_q;

endmodule
