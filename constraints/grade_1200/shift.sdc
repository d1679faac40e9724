# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of the 1.2 GHz speed grade
# ---------------------------------------------------------------------------
set mode           shift
set core_period    833
set clk_period     10000
set reg_clk_period 10000
set scan_enable    1

source constraints/laredo_nlc.sdc
