# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints of the 1.2 GHz speed grade
# ---------------------------------------------------------------------------
set mode           func
set core_period    833
set clk_period     $core_period
set reg_clk_period 4000
set scan_enable    0

source constraints/laredo_nlc.sdc
