interface cft_tb_if;
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [511:0] hdr_data;
  logic [31:0]  hdr_side;
  logic         vrd_valid;
  logic [95:0]  vrd_data;
  logic [575:0] pay_in;
  logic [575:0] pay_out;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;
endinterface

import cft_model_pkg::*;

// The bench lives in a class: the simulator inlines module tasks at every call, which
// makes the tests too large to compile, while class methods are built once.
`include "cft_tb_env.svh"

module cft_tb;

  cft_tb_if   bus ();
  cft_tb_env  env;
  real        clk_period;
  real        hclk_offset;
  int         seed;

  assign bus.hready = bus.hreadyout;

  // The simulator settles logic fed only by writes through the virtual interface
  // once, at start, so the slave's address decode never saw a later address. The AHB
  // inputs therefore reach the design through copies that this module makes itself.
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;

  cft dut (
    .clk       (bus.clk),
    .rst_n     (bus.rst_n),
    .hclk      (bus.hclk),
    .hresetn   (bus.hresetn),
    .hdr_valid (bus.hdr_valid),
    .hdr_ready (bus.hdr_ready),
    .hdr_data  (bus.hdr_data),
    .hdr_side  (bus.hdr_side),
    .vrd_valid (bus.vrd_valid),
    .vrd_data  (bus.vrd_data),
    .pay_in    (bus.pay_in),
    .pay_out   (bus.pay_out),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (bus.hready),
    .hreadyout (bus.hreadyout),
    .hresp     (bus.hresp),
    .hrdata    (bus.hrdata),
    .scan_in   (bus.scan_in),
    .scan_out  (bus.scan_out),
    .scan_en   (bus.scan_en),
    .test_mode (bus.test_mode)
  );

  // CLOCKS
  // clk follows +period_ns, and hclk runs at 2.0 ns from a phase that the seed picks.
  initial begin
    bus.clk = 0;
    bus.hclk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    hclk_offset = 0.25 + 0.001 * ((seed * 613) % 1500);
  end

  initial begin
    real high;
    #0.001;
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high) bus.clk = 1;
      #(high) bus.clk = 0;
    end
  end

  initial begin
    #(hclk_offset);
    forever begin
      bus.hclk = 1;
      #1.0 bus.hclk = 0;
      #1.0;
    end
  end

  // STEPS
  always @(posedge bus.clk)
    if (env != null)
      env.cyc = env.cyc + 1;

  always @(posedge bus.hclk)
    if (env != null)
      env.hcyc = env.hcyc + 1;

  always @(negedge bus.clk)
    if (env != null && env.started)
      env.clk_step();

  always @(negedge bus.hclk) begin
    if (env != null && env.started)
      env.ahb_step();
    ahb_hsel = bus.hsel;
    ahb_haddr = bus.haddr;
    ahb_htrans = bus.htrans;
    ahb_hwrite = bus.hwrite;
    ahb_hsize = bus.hsize;
    ahb_hwdata = bus.hwdata;
  end

  always @(negedge bus.rst_n)
    if (env != null && env.started)
      env.core_reset_fell();

  always @(posedge bus.rst_n)
    if (env != null && env.started)
      env.core_reset_rose();

  // MAIN
  initial begin
    env = new(bus);
    env.main();
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    env.fatal("watchdog: the run did not finish in 2 ms of simulated time");
  end

endmodule
