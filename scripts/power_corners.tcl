# ---------------------------------------------------------------------------
# power_corners.tcl : workload power of the final layout at one corner
# ---------------------------------------------------------------------------
set corner   $::env(CORNER)
set report   $::env(POWER_REPORT)
set macro_mw $::env(POWER_MACRO_MW)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Layout at one corner, with the workload's activity
# ---------------------------------------------------------------------------
foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
}

# The register files are read from their power-free copies, because each
# one's whole power is the specification's figure per instance. Activity
# passes only through combinational arcs and flops, and the read data leave
# on a rising_edge arc from rclk, so they would lose the workload's figures
# together with every pin on their nets. The session's own copies give the
# read data a combinational arc from ren_in instead, which a clock can't
# follow either. The views carry no power and serve no timing here.
set read_arc {related_pin\s*:\s*"rclk"\s*;(\s*)timing_type\s*:\s*rising_edge\s*;}
foreach lib $::env(POWER_MACRO_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regexp -all {timing_type\s*:\s*rising_edge\s*;} $text] != 1
        || [regsub $read_arc $text {related_pin : "ren_in" ;\1timing_type : combinational ;} text] != 1} {
        error "$lib: the read arc from rclk is not the one rising_edge arc"
    }
    set copy [file join [file dirname $report] ${corner}_[file tail $lib]]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}

# The layout tool's database is of a newer schema than this session reads,
# so the layout comes from its DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# The activity file fills an array in the sign-off's namespace, which must
# exist before the file is sourced.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ---------------------------------------------------------------------------
# Source of each signal pin's activity
# ---------------------------------------------------------------------------
# On the clock tree the clocks' own activity takes precedence over the
# file's, as does a constant of the mode's case analysis. Those pins count as
# annotated, every other pin only with the file's figure.
set sources {file 0 clock 0 constant 0 missing 0}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "user"} {
        dict incr sources file
    } elseif {$origin eq "clock"} {
        dict incr sources clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict incr sources constant
    } else {
        dict incr sources missing
    }
}
set pins [tcl::mathop::+ {*}[dict values $sources]]
if {!$pins} {
    error "no signal pin found"
}

# ---------------------------------------------------------------------------
# Register files at the specification's figure each
# ---------------------------------------------------------------------------
set counts {}
set macro_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts [$master getName]
        lappend macro_insts [$inst getName]
    }
}
if {![dict size $counts]} {
    error "no register file found"
}
set figures {}
foreach entry $macro_mw {
    lassign [split $entry =] name value
    dict set figures $name $value
}
set macros_mw 0.0
foreach {master count} $counts {
    if {![dict exists $figures $master] || ![string is double -strict [dict get $figures $master]]} {
        error "no macro power given for $master in '$macro_mw'"
    }
    set macros_mw [expr {$macros_mw + $count * [dict get $figures $master]}]
}

# ---------------------------------------------------------------------------
# Power, in mW
# ---------------------------------------------------------------------------
# The register files' power-free views still drive their read data, whose
# switching is counted apart from the standard cells.
report_power -digits 4
set scene [sta::cmd_scene]
set design [lrange [sta::design_power $scene] 0 3]
set views {0.0 0.0 0.0 0.0}
foreach name $macro_insts {
    set views [lmap sum $views part [sta::instance_power [get_cells $name] $scene] {expr {$sum + $part}}]
}
lassign [lmap whole $design view $views {expr {1e3 * ($whole - $view)}}] internal switching leakage cells
set read_data [expr {1e3 * [lindex $views 3]}]

set lines [list \
    "corner $corner" \
    [format "internal_mw %.6f" $internal] \
    [format "switching_mw %.6f" $switching] \
    [format "leakage_mw %.6f" $leakage] \
    [format "cells_mw %.6f" $cells] \
    [format "read_data_mw %.6f" $read_data] \
    [format "register_files_mw %.6f" $macros_mw] \
    [format "total_mw %.6f" [expr {$cells + $read_data + $macros_mw}]] \
    "register_files [join [lmap {master count} $counts {string cat $count x $master}] {, }]" \
    "pins $pins" \
    "pins_file [dict get $sources file]" \
    "pins_clock [dict get $sources clock]" \
    "pins_constant [dict get $sources constant]" \
    "pins_missing [dict get $sources missing]"]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
