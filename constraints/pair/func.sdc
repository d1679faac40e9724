# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints of the abutted pair
# ---------------------------------------------------------------------------
set mode           func
set core_period    941
set reg_clk_period 4000
set scan_enable    0

source constraints/pair/pair.sdc
