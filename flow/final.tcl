# ---------------------------------------------------------------------------
# final.tcl : fill, final database and extracted timing
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage_modes 11_eco

set reports $pnr_dir/reports
file mkdir $reports

# Fill: every gap of every row, taps kept. Plain fillers only, since decap
# cells brought in after routing can break spacing to the wires. Each
# flavour's fillers go beside its own cells.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
require_legal_macros
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the design in memory.
write_db  $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

# ---------------------------------------------------------------------------
# Extracted timing of both modes
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef
foreach mode $timing_modes {
    report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_setup_$mode.rpt
    report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_hold_$mode.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_stage 12_final
