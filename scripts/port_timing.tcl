# ---------------------------------------------------------------------------
# port_timing.tcl : routed port paths of one corner and mode
# ---------------------------------------------------------------------------
set corner $::env(CORNER)
set mode   $::env(MODE)
set views  $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

# Layout and parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $views/input/final.def
read_spef $views/input/final.spef

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so in the shift mode its registers would have no paths here,
# while the models and the sign-off time them. Where a revision asks for it
# (REFERENCE_GATE_TEST_FREE), the gates' test enables are taken off the
# scan enable, which is held for the mode, so that the clock passes them.
if {$mode eq "shift" && [info exists ::env(REFERENCE_GATE_TEST_FREE)] && $::env(REFERENCE_GATE_TEST_FREE) ne ""} {
    set freed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm SE]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
                incr freed
            }
        }
    }
    puts "port timing: $freed clock gates with the test enable taken off scan_en"
}

# The mode's own constraints, drivers and loads included
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc

# ---------------------------------------------------------------------------
# Worst path of every port, edge and clock
# ---------------------------------------------------------------------------
# Each report follows a line "PORT_PATH kind port edge clock", so that the
# comparison can take arrivals, slews and requirements from it.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set report [open $views/reference/port_timing_${corner}_$mode.rpt w]
proc report_port_path {kind port edge clock args} {
    upvar report report
    puts $report "PORT_PATH $kind $port $edge [get_name $clock]"
    with_output_to_variable text [list report_checks {*}$args \
        -format full_clock_expanded -fields {slew cap} -digits 3]
    puts $report $text
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                report_port_path setup $name $edge $clock -${edge}_from $port -rise_to $clock -path_delay max
                report_port_path hold  $name $edge $clock -${edge}_from $port -rise_to $clock -path_delay min
            } else {
                report_port_path late  $name $edge $clock -rise_from $clock -${edge}_to $port -path_delay max
                report_port_path early $name $edge $clock -rise_from $clock -${edge}_to $port -path_delay min
            }
        }
    }
}
close $report
