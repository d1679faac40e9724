# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of the abutted pair
# ---------------------------------------------------------------------------
set mode           shift
set core_period    10000
set reg_clk_period 10000
set scan_enable    1

source constraints/pair/pair.sdc
