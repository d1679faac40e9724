# ---------------------------------------------------------------------------
# path_classes.tcl : worst slack of named path classes
# ---------------------------------------------------------------------------
set stage    $::env(STAGE)
set database $::env(DATABASE)
set report   $::env(REPORT)
set_thread_count $::env(THREADS)

# Setup at SS, or hold at FF with CHECK=hold
set check setup
if {[info exists ::env(CHECK)] && $::env(CHECK) ne ""} {
    set check $::env(CHECK)
}
switch -- $check {
    setup   { set delay max; set corner SS; set corner_libs $::env(LIBS_SS) }
    hold    { set delay min; set corner FF; set corner_libs $::env(LIBS_FF) }
    default { error "unknown check $check, setup or hold" }
}

# Every problem is collected and ends the session with exit 1
set problems {}
set failed_classes {}
proc problem {class text} {
    upvar #0 problems problems failed_classes failed_classes
    set line "problem: $class: $text"
    lappend problems $line
    if {$class ni $failed_classes} {
        lappend failed_classes $class
    }
    puts "path_classes: $line"
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Each class names the ends of its paths: -from, -through or -to, each with
# a kind (registers, pins or ports) and its patterns. The lookup macros'
# read data is registered in the table (look_data, stage 9), and the offset
# add (z, stage 10) takes that register, so the two legs are classes of
# their own.
set classes {
    table_read           {-through {pins u_reader_*.u_table.u_look_*.u_mem/rdata_out[*}
                          -to {registers u_reader_*.u_table.look_data[*}}
    table_offset_add     {-from {registers u_reader_*.u_table.look_data[*}
                          -to {registers u_reader_*.u_pattern.z[*}}
    baseline_accumulate  {-from {registers u_reader_*.u_baseline.acc[*}
                          -to {registers u_reader_*.u_baseline.acc[*}}
    table_forwarding     {-from {registers u_reader_*.u_table.entry_d4[*}
                          -to {registers u_reader_*.u_table.entry_d4[*}}
    table_update         {-to {registers u_reader_*.u_table.entry_d4[*}}
    asym_square          {-from {registers u_reader_*.u_baseline.r_1[*}
                          -to {registers u_reader_*.u_asym.q[*}}
    asym_partial         {-to {registers u_reader_*.u_asym.partial_lo[* u_reader_*.u_asym.partial_hi[*}}
    asym_product         {-to {registers u_reader_*.u_asym.product[*}}
    coef_step_from_error {-from {registers u_reader_*.u_baseline.error_2[*}
                          -to {registers u_reader_*.u_baseline.coef_step[*}}
    coef_step            {-to {registers u_reader_*.u_baseline.coef_step[*}}
    decision_inputs      {-from {ports dec_*}}
    out_valid            {-to {ports out_valid}}
    sample_inputs        {-from {ports adc_*}}
    sample_outputs       {-to {ports out_a_* out_b_*}}
    chain_inputs         {-from {ports rn_*}}
    chain_outputs        {-to {ports rs_*}}
}

# A further class from make, for the test that a bad class is refused
if {[info exists ::env(EXTRA_CLASSES)]} {
    lappend classes {*}$::env(EXTRA_CLASSES)
}

# ---------------------------------------------------------------------------
# Design at SS in functional mode
# ---------------------------------------------------------------------------
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Placed: ideal clocks and placement-estimated wires, as in the flow's placed
# timing report. Final: the built tree, with the SPEF read ahead of the
# constraints so that the port budgets count from a register chosen on wired
# arrivals, as at sign-off.
if {$stage eq "final"} {
    set parasitics [file tail $::env(SPEF)]
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_DIR)/func.sdc
    set_propagated_clock [all_clocks]
} elseif {$stage eq "placed"} {
    set parasitics "placement estimate"
    read_sdc $::env(SDC_DIR)/func.sdc
    estimate_parasitics -placement
} else {
    error "unknown stage $stage, placed or final"
}

set period [get_property [get_clocks clk] period]

# ---------------------------------------------------------------------------
# Paths of each class
# ---------------------------------------------------------------------------
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# Objects of one end, or a problem for each pattern that finds none
proc end_objects {class kind patterns} {
    upvar #0 registers registers
    set found {}
    if {![llength $patterns]} {
        problem $class "no pattern given for $kind"
    }
    foreach pattern $patterns {
        switch -- $kind {
            registers {
                set objects [lmap cell [get_cells -quiet $pattern] {
                    if {![dict exists $registers [get_full_name $cell]]} continue
                    set cell
                }]
            }
            pins  { set objects [get_pins -quiet $pattern] }
            ports { set objects [get_ports -quiet $pattern] }
            default {
                problem $class "unknown kind $kind"
                return {}
            }
        }
        if {![llength $objects]} {
            problem $class "$kind pattern $pattern matches nothing"
        }
        lappend found {*}$objects
    }
    return $found
}

# The scan flops' test pins are left out: their paths shift only in shift
# mode, yet a setup check is still made at SI with scan_en held at 0.
set test_pins {SI SE}

set rows {}
foreach {class ends} $classes {
    set arguments {}
    set complete [llength $ends]
    if {!$complete} {
        problem $class "no -from, -through or -to given"
    }
    foreach {option end} $ends {
        if {$option ni {-from -through -to}} {
            problem $class "unknown option $option"
            set complete 0
            continue
        }
        set objects [end_objects $class [lindex $end 0] [lrange $end 1 end]]
        if {![llength $objects]} {
            set complete 0
        }
        lappend arguments $option $objects
    }
    if {!$complete} {
        lappend rows [list $class - - "no path reported"]
        continue
    }

    set path_ends [find_timing_paths {*}$arguments -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints {}
    set worst ""
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        set endpoint [get_property $path_end endpoint]
        if {![string is double -strict $slack]
            || (![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] in $test_pins)} {
            continue
        }
        dict set endpoints [get_full_name $endpoint] 1
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name $endpoint]]
        }
    }
    if {$worst eq ""} {
        problem $class "no timed path"
        lappend rows [list $class - - "no path reported"]
        continue
    }
    lassign $worst slack start end
    lappend rows [list $class [dict size $endpoints] [format %.1f $slack] "$start -> $end"]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines [list \
    "Path classes, $check at $corner, func mode, stage $stage" \
    "database   $database" \
    "parasitics $parasitics" \
    [format "clock clk  period %.0f ps (%s/func.sdc)" $period $::env(SDC_DIR)] \
    [format "design     worst $check slack %.1f ps" [sta::worst_slack -$delay]] \
    "" \
    [format "%-21s %9s %10s  %s" Class Endpoints "Slack ps" "Worst path"]]
foreach row $rows {
    lappend lines [format "%-21s %9s %10s  %s" {*}$row]
}
lappend lines "" {*}$problems
if {[llength $problems]} {
    lappend lines "path_classes: FAILED [join $failed_classes {, }]"
} else {
    lappend lines "path_classes: PASS [llength $rows] classes"
}

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $problems]} {
    exit 1
}
