# ---------------------------------------------------------------------------
# report_timing.tcl : placed timing of one mode, setup at SS, hold at FF
# ---------------------------------------------------------------------------
source flow/common.tcl
set mode $::env(MODE)
load_stage 6_detail_place $::env(SDC_DIR)/$mode.sdc
require_constrained
estimate_parasitics -placement

set reports $pnr_dir/reports
file mkdir $reports
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/setup_$mode.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$mode.rpt

set figures [open $reports/timing_$mode.txt w]
foreach {name value} [list \
        setup_wns_ss_ps [sta::worst_slack -max -scene ss] \
        setup_tns_ss_ps [sta::total_negative_slack -max -scene ss] \
        hold_wns_ff_ps  [sta::worst_slack -min -scene ff] \
        hold_tns_ff_ps  [sta::total_negative_slack -min -scene ff]] {
    puts $figures [format "%-16s %10.1f" $name $value]
    puts [format "%s %-16s %10.1f" $mode $name $value]
}
close $figures
