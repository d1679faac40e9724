# ---------------------------------------------------------------------------
# global_route.tcl : global routing and repair on its wires
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage_modes 8_repair_timing

set reports $pnr_dir/reports
file mkdir $reports

# The router stops with an error on any overflow that it cannot remove.
global_route -congestion_report_file $reports/congestion_9.rpt -verbose
estimate_parasitics -global_routing
report_stage 9_global_route_first

# Repair on the routed wires, with the routes updated where cells changed
global_route -start_incremental
repair_slew
repair_timing -setup -setup_margin 5

# A revision may give slack beyond a margin back for power (POWER_RECOVERY).
# Hold is repaired afterwards, on the new cells.
if {[flow_setting POWER_RECOVERY 0]} {
    source flow/power_recovery.tcl
}

repair_hold [flow_setting HOLD_MARGIN_GROUTE 10]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_9_incremental.rpt
global_connect

estimate_parasitics -global_routing
check_placement -verbose
require_legal_macros
require_supplies

report_stage 9_global_route
save_stage 9_global_route
