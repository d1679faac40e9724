# ---------------------------------------------------------------------------
# detail_place.tcl : design repair and legal placement
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 5_scan_stitch

# A buffer at every port that switches, so that no port meets logic
# directly. Constant ports (scan_en) and clock inputs are left out.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Slew, capacitance and fanout repair, scan_en and the chain ends included
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring

check_placement -verbose
require_legal_macros
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
require_constrained

report_design_area

save_stage 6_detail_place
