# ---------------------------------------------------------------------------
# detail_route.tcl : detailed routing and antenna check
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage_modes 9_global_route

set reports $pnr_dir/reports
file mkdir $reports

file delete -force $reports/route_drc.rpt
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

puts "detail route: [router_markers $reports/route_drc.rpt] router violations"

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "detail route: $antennas antenna violations"

# Timing on extracted wires is read in the next stage, once no marker is left.
save_stage 10_detail_route
