# Laredo-NLC sign-off limits, the abutted pair of revision C, from the specification
# Two hardened copies stacked north to south, with no logic of its own. Each copy's
# west and east ports, clocks, resets and test pins carry the prefix n_ (north copy)
# or s_ (south copy); the chain enters at rn_ and scan_in and leaves at rs_ and scan_out.

kind = "block"
kit  = "asap7"

[limits]
ir_drop_pct = 0.8               # the pair's grid; with revision C's own 1.20% it keeps 2% per rail

[routing]
top_layer        = "M7"         # signals, as in the copy
top_supply_layer = "M9"         # the chip's grid over the pair: V7, M8, V8 and M9

# No [power] table: the register files lie inside the copies, and the pair counts each
# copy at its own run's power, which holds 3 mW for each register file.

# Clocks: one core clock per copy, unrelated in func; one tester clock in shift

[[timing.clock]]
name           = ["clk_n", "clk_s"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_n", "clk_s", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports, functional budgets by interface, as in the copy

[[timing.port]]
name     = ["n_adc_*", "s_adc_*"]
modes    = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name     = ["n_dec_*", "s_dec_*"]
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = ["n_out_*", "s_out_*"]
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
name   = ["n_clk", "s_clk", "n_reg_clk", "s_reg_clk"]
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

# Throughput: both copies, both readers, four samples each per core cycle

[[goal]]
figure = "bench_samples_per_cycle"
min    = 16

# Outline: two copies of 128.898 x 92.340 um, abutted, nothing around them

[[goal]]
figure = "die_area_um2"
max    = 23805.0
