# Laredo-NLC sign-off limits, revision C of the 1.0625 GHz part, from the specification
# Same block, clock, outline, pins and port budgets as the part; revision C carries
# ECO 2's function in its RTL, revision B's spare cells, and recovered power.

kind  = "block"
kit   = "asap7"
cells = 50000                   # ceiling: twice the planned size, corrected to 25,000 at synthesis

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"         # M8 and M9 belong to the chip's grid
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports, functional budgets by interface

[[timing.port]]
name     = ["adc_*"]
modes    = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name     = ["dec_*"]
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name     = ["rn_*"]
modes    = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name      = ["rs_*"]
modes     = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name   = ["clk", "reg_clk"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Every other port, and every port in shift

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# Throughput: both readers, four samples each per clk cycle

[[goal]]
figure = "bench_samples_per_cycle"
min    = 8

# Outline, fixed at RTL freeze: 128.898 x 92.340 um

[[goal]]
figure = "die_area_um2"
max    = 11902.5
