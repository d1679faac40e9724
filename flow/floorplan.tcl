# ---------------------------------------------------------------------------
# floorplan.tcl : outline, tracks, macros, pins and taps
# ---------------------------------------------------------------------------
source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
require_constrained

# Outline from the plan
initialize_floorplan -die_area $plan_die_area -core_area $plan_core_area -site $plan_site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers

source flow/macros.tcl
source flow/pins.tcl

# Taps; rows are cut a halo away from every macro
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $plan_macro_halo \
    -halo_width_y $plan_macro_halo

save_stage 1_floorplan
