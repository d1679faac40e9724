# ---------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and port-register spread
# ---------------------------------------------------------------------------
# One corner a session (CORNER = ss, tt or ff), so that each corner's arrivals
# come from its own libraries alone.
set design  $::env(DESIGN)
set pnr_dir $::env(PNR_DIR)
set corner  $::env(CORNER)
set stage   $::env(STAGE)
set spef    $::env(SPEF)
set report  $::env(REPORT)
set_thread_count $::env(THREADS)

# Targets of the specification
set insertion_limit_ps 350.0
set skew_limit_ps      80.0
set slew_limit_ps      60.0
set port_share         0.05
set port_limit_ps      30.0

# A tighter skew bound, for the test that the report can fail
if {[info exists ::env(SKEW_LIMIT_PS)]} {
    set skew_limit_ps $::env(SKEW_LIMIT_PS)
}

# ---------------------------------------------------------------------------
# Design at one corner, clocks propagated through the built tree
# ---------------------------------------------------------------------------
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $pnr_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Early and late arrival of the rising clock edge at a pin, in ps
proc arrival {pin clock} {
    sta::with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of [get_name $clock] at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Register-file clock pins, by the macro's master
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {wclk rclk} {
            lappend macro_pins [get_pins [$inst getName]/$name]
        }
    }
}
if {![llength $macro_pins]} {
    error "no register-file clock pin found"
}

# Registers at the ends of port paths, as the constraints time them
proc port_registers {} {
    set found {}
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_name $port}] clk]
    set inputs [lsearch -all -inline -not -exact $inputs reg_clk]
    set ends [concat \
        [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] \
        [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]]
    foreach end $ends {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_full_name [get_property $pin instance]]
            dict set found $cell 1
        }
    }
    return [dict keys $found]
}
set port_cells [port_registers]
if {![llength $port_cells]} {
    error "no register on a port path found"
}

# ---------------------------------------------------------------------------
# Each clock: arrivals over every sink, register files included
# ---------------------------------------------------------------------------
set lines [list "clock tree at $corner, stage $stage, [expr {$spef eq {} ? {placement estimate} : [file tail $spef]}]"]
set failed {}
proc judge {name value limit} {
    upvar failed failed
    if {$value > $limit} {
        lappend failed $name
        return FAIL
    }
    return PASS
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {$pin ni $macro_pins} {
            dict set sinks [get_full_name $pin] [list register $pin]
        }
    }
    if {$name eq "clk"} {
        foreach pin $macro_pins {
            dict set sinks [get_full_name $pin] [list macro $pin]
        }
    }

    set middles {}
    set register_middles {}
    set latest 0.0
    set slew 0.0
    set slew_pin ""
    set cells {}
    dict for {label entry} $sinks {
        lassign $entry kind pin
        lassign [arrival $pin $clock] early late
        set middle [expr {($early + $late) / 2}]
        dict set middles $label $middle
        if {$kind eq "register"} {
            lappend register_middles $middle
            dict set cells [get_full_name [get_property $pin instance]] $middle
        }
        set latest [expr {max($latest, $late)}]
        set pin_slew [get_property $pin slew_max_rise]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_pin $label
        }
    }
    set values [dict values $middles]
    set earliest [tcl::mathfunc::min {*}$values]
    set skew [expr {[tcl::mathfunc::max {*}$values] - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}$register_middles] / [llength $register_middles]}]

    # Port registers about the registers' mean arrival
    set port_limit [expr {min($port_share * $period, $port_limit_ps)}]
    set spread 0.0
    set spread_cell ""
    set counted 0
    foreach cell $port_cells {
        if {![dict exists $cells $cell]} {
            continue
        }
        incr counted
        set off [expr {abs([dict get $cells $cell] - $mean)}]
        if {$off > $spread} {
            set spread $off
            set spread_cell $cell
        }
    }

    lappend lines "" [format "%-8s %d sinks (%d registers, %d register-file pins), period %.0f ps" $name \
        [dict size $sinks] [llength $register_middles] [expr {[dict size $sinks] - [llength $register_middles]}] $period]
    lappend lines [format "  %-34s %8.1f ps" "mean arrival at registers" $mean]
    lappend lines [format "  %-34s %8.1f ps" "earliest arrival" $earliest]
    if {$name eq "clk" && $corner eq "ss"} {
        lappend lines [format "  %-34s %8.1f ps  limit %5.0f  %s" "insertion delay (latest, late)" $latest \
            $insertion_limit_ps [judge "$name insertion" $latest $insertion_limit_ps]]
        lappend lines [format "  %-34s %8.1f ps  limit %5.0f  %s" "skew over every sink" $skew \
            $skew_limit_ps [judge "$name skew" $skew $skew_limit_ps]]
    } else {
        lappend lines [format "  %-34s %8.1f ps" "insertion delay (latest, late)" $latest]
        lappend lines [format "  %-34s %8.1f ps" "skew over every sink" $skew]
    }
    if {$name eq "clk"} {
        set macro_values [lmap pin $macro_pins {dict get $middles [get_full_name $pin]}]
        lappend lines [format "  %-34s %8.1f to %.1f ps" "register-file clock pins" \
            [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
    }
    if {!$counted} {
        lappend failed "$name port registers"
        lappend lines "  no port register found on this clock  FAIL"
    } else {
        lappend lines [format "  %-34s %8.1f ps  limit %5.1f  %s  (%d registers, farthest %s)" \
            "port registers from the mean" $spread $port_limit \
            [judge "$name port spread" $spread $port_limit] $counted $spread_cell]
    }
    # What the chip's clock driver sees at the pin
    set port_name [get_full_name [lindex [get_property $clock sources] 0]]
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set pin_box [$bterm getBBox]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set load_box [$load getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set distance [expr {(abs([$load_box xCenter] - [$pin_box xCenter])
                             + abs([$load_box yCenter] - [$pin_box yCenter])) / double($dbu)}]
        lappend lines [format "  %-34s %s (%s), %.1f um from the pin" "pin load" \
            [[$load getInst] getName] [[[$load getInst] getMaster] getName] $distance]
    } else {
        lappend lines [format "  %-34s %d cell inputs" "pin load" [llength $loads]]
    }
    if {$corner eq "tt"} {
        lappend lines [format "  %-34s %8.1f ps  limit %5.0f  %s  (%s)" "clock-pin slew" $slew \
            $slew_limit_ps [judge "$name slew" $slew $slew_limit_ps] $slew_pin]
    } else {
        lappend lines [format "  %-34s %8.1f ps  (%s)" "clock-pin slew" $slew $slew_pin]
    }
}

lappend lines "" [expr {[llength $failed] ? "clock report $corner: FAIL [join $failed {, }]" : "clock report $corner: PASS"}]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
