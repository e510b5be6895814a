kind = "block"
kit = "asap7"
cells = 60000                      # twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # supply straps on M8 and M9

[power]
macro_mw.fakeram_256x64 = 3.4      # each 256x64 at full rate, 3.0 mW scaled by 943/833
macro_mw.fakeram7_256x32 = 2.3     # each 256x32 at full rate, 2.0 mW scaled by 943/833

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PORT BUDGETS, FUNCTION MODE

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["pay_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["vrd_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# PORT BUDGETS, SHIFT MODE

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS, EVERY MODE

[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "throughput_mhps"         # million headers a second
value = "bench_headers_per_kcycle / period_ns"
min = 600                          # 400GbE at 64-byte frames needs 595.2

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

# OUTLINE, THE COMPACT SLOT

[[goal]]
figure = "die_area_um2"            # 122.256 x 183.600 um, 1.5 tall to wide, 10% below the 24,999 um2 slot
min = 22440
max = 22450
