// Slot phase, start-up sweep, header port ready and tick counter.
module cft_ctrl (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        hdr_valid,
  input  wire [23:0] cfg_tick,
  output reg         phase,             // 1 in cycles that end at a read edge
  output reg         hdr_ready,
  output wire        accept,
  output wire        init_busy,
  output reg  [7:0]  init_row,
  output reg         core_ready,
  output reg  [8:0]  tick_now
);

  // SLOT PHASE AND START-UP SWEEP
  // core_ready crosses to the fabric clock, so it comes straight from a flop
  // and init_busy is its complement.
  assign init_busy = ~core_ready;

  wire init_last = init_busy & (init_row == 8'hFF);

  always @(posedge clk) begin
    if (!rst_core_n) begin
      phase      <= 1'b0;
      hdr_ready  <= 1'b0;
      init_row   <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      phase     <= ~phase;
      hdr_ready <= phase & (core_ready | init_last);
      if (init_busy) begin
        init_row <= init_row + 8'd1;
      end
      if (init_last) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign accept = hdr_valid & hdr_ready;

  // TICK COUNTER
  // One tick is (TICK + 1) * 256 cycles.
  reg [7:0]  tick_low;
  reg [23:0] tick_high;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      tick_low  <= 8'd0;
      tick_high <= 24'd0;
      tick_now  <= 9'd0;
    end else begin
      tick_low <= tick_low + 8'd1;
      if (tick_low == 8'hFF) begin
        if (tick_high >= cfg_tick) begin
          tick_high <= 24'd0;
          tick_now  <= tick_now + 9'd1;
        end else begin
          tick_high <= tick_high + 24'd1;
        end
      end
    end
  end

endmodule
