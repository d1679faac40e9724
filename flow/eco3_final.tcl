# ---------------------------------------------------------------------------
# eco3_final.tcl : ECO 3's database, netlist and extracted timing
# ---------------------------------------------------------------------------
source flow/common.tcl

set pnr_dir $::env(ECO3_PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

# The final DEF is the routed one with every held net's released text back
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $pnr_dir/final.def
set ::clock_tree_built 1
foreach mode $timing_modes {
    set_mode $mode
}
foreach mode $timing_modes {
    define_scene ${mode}_ss -mode $mode -liberty $libs_ss
    define_scene ${mode}_ff -mode $mode -liberty $libs_ff
}
stage_settings
foreach mode $timing_modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}

check_placement -verbose
require_legal_macros
require_supplies
write_db      $pnr_dir/final.odb
write_verilog $pnr_dir/final.v

# ---------------------------------------------------------------------------
# Extracted timing of both modes
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef  $pnr_dir/final.spef
foreach mode $timing_modes {
    report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_setup_$mode.rpt
    report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_hold_$mode.rpt
}
set file [open $pnr_dir/touched.txt]
set touched [split [string trim [read $file]] \n]
close $file
report_checks -path_delay max -scenes func_ss -through [get_nets $touched] -group_path_count 10 \
    -fields {slew capacitance fanout} > $reports/eco3_paths_setup.rpt
report_checks -path_delay min -scenes func_ff -through [get_nets $touched] -group_path_count 10 \
    -fields {slew capacitance fanout} > $reports/eco3_paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_stage eco3
