# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ---------------------------------------------------------------------------
set mode           shift
set clk_period     10000
set reg_clk_period 10000
set scan_enable    1

source constraints/laredo_nlc.sdc
