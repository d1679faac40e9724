# ---------------------------------------------------------------------------
# out_valid_paths.tcl : latest and earliest out_valid path per start point
# ---------------------------------------------------------------------------
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Released layout unless make names another
set def_file  build/flow/pnr/final.def
set spef_file build/flow/pnr/final.spef
set report    build/checks/out_valid/out_valid_$corner.txt
foreach {name variable} {def_file OUT_VALID_DEF spef_file OUT_VALID_SPEF report OUT_VALID_REPORT} {
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    }
}

# Every problem is collected and ends the session with exit 1
set problems {}
proc problem {text} {
    upvar #0 problems problems
    lappend problems $text
    puts "out_valid_paths: $text"
}

# Layout and parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $def_file
read_spef $spef_file

# Functional mode with its drivers, loads and port budgets
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
set port [get_ports out_valid]

# ---------------------------------------------------------------------------
# Start points
# ---------------------------------------------------------------------------
# Each pattern must name exactly one register of the layout.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set patterns [list synchroniser $::env(OUT_VALID_SYNC)]
foreach pattern $::env(OUT_VALID_READERS) {
    lappend patterns reader $pattern
}
set starts {}
# A tie cell that the flow adds for a register's pin takes the register's
# name with a number, so only registers count as matches.
foreach {group pattern} $patterns {
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $registers [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] != 1} {
        problem "start point $pattern matches [llength $cells] registers, not one"
        continue
    }
    lappend starts [list $group [get_full_name [lindex $cells 0]] [lindex $cells 0]]
}

# ---------------------------------------------------------------------------
# Paths to the port
# ---------------------------------------------------------------------------
# Reads one full report into {ok arrival slack} or {error reason}. The start
# point, end point, path type and edge at the port must be the ones asked for.
proc path_figures {text start delay edge} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    if {[string match "*No paths found*" $text]} {
        return [list error "no path"]
    }
    if {![regexp -line {^Startpoint: (\S+)} $text -> found_start] || $found_start ne $start} {
        return [list error "start point not found in the report"]
    }
    if {![regexp -line {^Endpoint: out_valid } $text]} {
        return [list error "end point out_valid not found in the report"]
    }
    if {![regexp -line {^Path Type: (\S+)} $text -> type] || $type ne $delay} {
        return [list error "path type $delay not found in the report"]
    }
    if {![regexp -line "^\\s+\\S+\\s+\\S+ (\\^|v) out_valid \\(out\\)\$" $text -> found_mark] || $found_mark ne $mark} {
        return [list error "$edge edge at out_valid not found in the report"]
    }
    if {![regexp -line {^\s+(-?[0-9.]+)\s+data arrival time$} $text -> arrival]} {
        return [list error "data arrival time not found in the report"]
    }
    if {![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $text -> slack]} {
        return [list error "slack not found in the report"]
    }
    return [list ok $arrival $slack]
}

set rows {}
set paths_text {}
foreach start $starts {
    lassign $start group name cell
    foreach edge {rise fall} {
        set row [list $group $name $edge]
        foreach delay {max min} {
            sta::with_output_to_variable text [list report_checks -from $cell -${edge}_to $port \
                -path_delay $delay -format full -digits 3]
            append paths_text "$group $name $edge $delay\n$text\n"
            lassign [path_figures $text $name $delay $edge] verdict first second
            if {$verdict eq "ok"} {
                set figures [list $first $second]
            } else {
                problem "$name $edge $delay: $first"
                set figures {n/a n/a}
            }
            lappend row {*}$figures
        }
        lappend rows $row
    }
}

# Latest arrival of each group and edge
proc latest {rows group edge} {
    set found {}
    foreach row $rows {
        lassign $row row_group name row_edge arrival
        if {$row_group eq $group && $row_edge eq $edge && [string is double -strict $arrival]} {
            if {$found eq "" || $arrival > $found} {
                set found $arrival
            }
        }
    }
    return $found
}

set differences {}
foreach edge {rise fall} {
    set reader       [latest $rows reader $edge]
    set synchroniser [latest $rows synchroniser $edge]
    if {$reader eq "" || $synchroniser eq ""} {
        problem "no latest $edge arrival for both groups, difference not formed"
        lappend differences $edge n/a
    } else {
        lappend differences $edge [format %+.3f [expr {$reader - $synchroniser}]]
    }
}

# ---------------------------------------------------------------------------
# Asynchronous clear of the synchroniser
# ---------------------------------------------------------------------------
# Clear arcs are untimed by default, so no model holds an arc from rst_n to
# out_valid. They are enabled here, after the table, only for the delay from
# rst_n to the falling out_valid. That path's single-cycle slack means nothing.
set clear_figures {}
set sta_preset_clear_arcs_enabled 1
foreach delay {max min} {
    sta::with_output_to_variable text [list report_checks -from [get_ports rst_n] -fall_to $port \
        -path_delay $delay -format full -digits 3]
    append paths_text "clear rst_n fall $delay\n$text\n"
    if {![regexp -line {^Startpoint: rst_n } $text]
            || ![regexp -line {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] input external delay$} $text -> - launch]
            || ![regexp -line {^\s+(-?[0-9.]+)\s+data arrival time$} $text -> arrival]
            || ![regexp -line "^\\s+\\S+\\s+\\S+ v out_valid \\(out\\)\$" $text]} {
        problem "rst_n fall $delay through the clear: no path or an unread report"
        lappend clear_figures n/a
    } else {
        lappend clear_figures [format %.3f [expr {$arrival - $launch}]]
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set out [open $report w]
puts $out "out_valid paths, corner $corner, mode func"
puts $out "layout $def_file"
puts $out "parasitics $spef_file"
puts $out ""
puts $out [format "%-13s %-34s %-5s %10s %10s %10s %10s" \
    Group "Start point" Edge Latest "Max slack" Earliest "Min slack"]
foreach row $rows {
    puts $out [format "%-13s %-34s %-5s %10s %10s %10s %10s" {*}$row]
}
puts $out ""
puts $out [format "rst_n to out_valid fall through the clear, driving cell included (ps): latest %s, earliest %s" {*}$clear_figures]
foreach problem_text $problems {
    puts $out "problem: $problem_text"
}
puts $out [format "difference reader minus synchroniser, latest arrival (ps): rise %s fall %s" \
    [dict get $differences rise] [dict get $differences fall]]
close $out

set paths [open [file rootname $report].paths w]
puts $paths $paths_text
close $paths

if {[llength $problems]} {
    puts "out_valid_paths: FAILED [llength $problems] problems, see $report"
    exit 1
}
puts "out_valid_paths: PASS $corner, [llength $rows] paths"
