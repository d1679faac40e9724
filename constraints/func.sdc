# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints of the 1.0625 GHz part
# ---------------------------------------------------------------------------
set mode           func
set core_period    941
set clk_period     $core_period
set reg_clk_period 4000
set scan_enable    0

source constraints/laredo_nlc.sdc
