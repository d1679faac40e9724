# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints
# ---------------------------------------------------------------------------
set mode           func
set clk_period     941
set reg_clk_period 4000
set scan_enable    0

source constraints/laredo_nlc.sdc
