# ---------------------------------------------------------------------------
# pair_flat_timing.tcl : flat timing of the abutted pair's seam
# ---------------------------------------------------------------------------
# One mode and corner per session, because several corners in one session
# mix their clock latencies. FLAT_MODE summary reads the sessions' results.
set started [clock milliseconds]
set mode    $::env(FLAT_MODE)
set out     $::env(FLAT_OUT)
file mkdir $out

set failures {}
set results  {}

proc fail {text} {
    lappend ::failures $text
    puts "fail: $text"
}

proc record {args} {
    lappend ::results [join $args \t]
}

proc finish {} {
    set seconds [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
    foreach failure $::failures {
        record failure $failure
    }
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    record seconds $seconds
    record verdict $verdict
    set file [open $::out/results.tsv w]
    puts $file [join $::results \n]
    close $file
    puts "FLAT $verdict $::session ([llength $::failures] failures, $seconds s)"
    exit [expr {$verdict ne "PASS"}]
}

# A step that stops with an error fails the check and ends the session.
proc step {name body} {
    if {[catch {uplevel 1 $body} message]} {
        fail "$name: [lindex [split $message \n] 0] (the session log has the tool's message)"
        finish
    }
}

# Times of path objects are in seconds
proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc read_rows {file} {
    set channel [open $file]
    set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
    close $channel
    return $rows
}

# ---------------------------------------------------------------------------
# Summary of the sessions
# ---------------------------------------------------------------------------
# FLAT_CASES lists mode and corner of each session, whose results.tsv lies
# in FLAT_OUT/MODE_CORNER.
if {$mode eq "summary"} {
    set hops       {}
    set skews      {}
    set crossings  {}
    set pair_worst {}
    foreach {case_mode case_corner} $::env(FLAT_CASES) {
        set file $out/${case_mode}_$case_corner/results.tsv
        if {![file exists $file]} {
            fail "no results of $case_mode $case_corner ($file)"
            continue
        }
        set verdict ""
        foreach row [read_rows $file] {
            switch -- [lindex $row 0] {
                hop      { lappend hops [lrange $row 1 end] }
                skew     { lappend skews [lrange $row 1 end] }
                worst    { lappend pair_worst [lrange $row 1 end] }
                crossing { dict lappend crossings "$case_mode $case_corner [lindex $row 1] to [lindex $row 2], [lindex $row 7]" [lindex $row 6] }
                failure  { fail "$case_mode $case_corner: [lindex $row 1]" }
                verdict  { set verdict [lindex $row 1] }
                seconds  { puts [format "session %-5s %-3s %6s s" $case_mode $case_corner [lindex $row 1]] }
                annotation {}
                default  { fail "unparsed line of $file: [join $row { }]" }
            }
        }
        if {$verdict eq ""} {
            fail "$file has no verdict, so its session did not end"
        }
    }
    if {![llength $hops]} {
        fail "no hop paths in any session"
    }

    # Worst hops
    puts "\nWorst hop paths (ps; difference is flat less sign-off at the same seam pin)"
    puts [format "%-5s %-6s %-8s %-5s %9s %9s %8s  %-14s %s" mode corner group side flat signoff diff seam "start -> end"]
    foreach hop [lsort -index 2 -dictionary [lsort -index 1 [lsort -index 0 $hops]]] {
        lassign $hop hop_mode hop_corner group seam side slack start end launch capture signoff difference rank
        if {$rank ne "worst"} continue
        puts [format "%-5s %-6s %-8s %-5s %9s %9s %8s  %-14s %s -> %s" $hop_mode $hop_corner $group $side \
            $slack $signoff $difference [string map {u_south/ {}} $seam] $start $end]
    }

    # Flat against sign-off
    set largest {}
    foreach hop $hops {
        lassign $hop hop_mode hop_corner group seam side slack start end launch capture signoff difference
        if {$difference eq "-"} continue
        set key [list $hop_mode $hop_corner $group $side]
        if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 0])} {
            dict set largest $key [list $difference $seam]
        }
    }
    if {[dict size $largest]} {
        puts "\nLargest difference of flat less sign-off over each group's seam pins (ps)"
        dict for {key value} $largest {
            puts [format "%-5s %-6s %-8s %-5s %8s  %s" {*}$key {*}$value]
        }
    }

    # Tolerated skew
    puts "\nSkew of the south copy's clock pin against the north copy's that the hops tolerate (ps):"
    puts "earliest before setup fails, latest before hold fails"
    puts [format "%-5s %-8s %-20s %-6s %10s %10s" mode group pins corner earliest latest]
    set window {}
    foreach skew [lsort -index 2 -dictionary [lsort -index 1 $skews]] {
        lassign $skew skew_mode skew_corner group pins early late
        puts [format "%-5s %-8s %-20s %-6s %+10.1f %+10.1f" $skew_mode $group $pins $skew_corner [expr {-$early}] $late]
        foreach key [list [list $skew_mode $group $pins] [list $skew_mode all $pins]] {
            if {[dict exists $window $key]} {
                lassign [dict get $window $key] known_early known_late
                set early [expr {min($early, $known_early)}]
                set late  [expr {min($late, $known_late)}]
            }
            dict set window $key [list $early $late]
        }
    }
    foreach key [lsort -index 1 -dictionary [dict keys $window]] {
        lassign $key skew_mode group pins
        lassign [dict get $window $key] early late
        puts [format "%-5s %-8s %-20s %-6s %+10.1f %+10.1f" $skew_mode $group $pins all [expr {-$early}] $late]
    }

    # Whole pair
    puts ""
    foreach row $pair_worst {
        lassign $row worst_mode worst_corner check slack start end launch capture
        puts "worst $check path of the pair, $worst_mode $worst_corner: $slack ps, $start ($launch) -> $end ($capture)"
    }

    # Paths between clk_n and clk_s
    puts ""
    dict for {clocks endpoints} $crossings {
        puts "paths from $clocks: [llength $endpoints] (setup and hold), at [llength [lsort -unique $endpoints]] endpoints"
    }

    puts ""
    foreach failure $failures {
        puts "fail: $failure"
    }
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    puts "FLAT $verdict ([llength $failures] failures)"
    exit [expr {$verdict ne "PASS"}]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set corner       $::env(FLAT_CORNER)
set session      "$mode $corner"
set copy_netlist $::env(FLAT_COPY_NETLIST)
set copy_spef    $::env(FLAT_COPY_SPEF)
set pair_netlist $::env(FLAT_PAIR_NETLIST)
set chain_table  $::env(FLAT_CHAINS)
set mode_sdc     $::env(FLAT_MODE_SDC)
set copy_sdc     $::env(FLAT_COPY_SDC)
set signoff      $::env(FLAT_SIGNOFF)

foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) \
                  [list $copy_netlist $copy_spef $pair_netlist $chain_table $mode_sdc $copy_sdc]] {
    if {![file exists $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    finish
}

# Chain ends by position
step "scan chain table" {
    set chain_rows [read_rows $chain_table]
    if {[lindex $chain_rows 0] ne {chain position instance clock}} {
        error "$chain_table does not start with the header chain, position, instance, clock"
    }
    set chains {}
    foreach row [lrange $chain_rows 1 end] {
        lassign $row chain position instance clock
        if {[llength $row] != 4 || ![string is integer -strict $chain] || ![string is integer -strict $position]} {
            error "unparsed line of $chain_table: [join $row { }]"
        }
        set instance [string map {\\ {}} $instance]
        if {![dict exists $chains $chain] || $position < [dict get $chains $chain first_position]} {
            dict set chains $chain first_position $position
            dict set chains $chain first $instance
        }
        if {![dict exists $chains $chain last_position] || $position > [dict get $chains $chain last_position]} {
            dict set chains $chain last_position $position
            dict set chains $chain last $instance
        }
        dict set chains $chain clock $clock
    }
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
step "design" {
    foreach lef $::env(FLAT_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_verilog $copy_netlist
    read_verilog $pair_netlist
    link_design -hier laredo_nlc_pair

    # The linker gives the second copy a module of its own, named after it.
    foreach copy {u_north u_south} {
        set cell [get_cells -quiet $copy]
        if {![llength $cell] || [get_property $cell ref_name] ni [list laredo_nlc laredo_nlc_$copy]} {
            error "the pair has no instance $copy of laredo_nlc"
        }
    }
}

step "parasitics" {
    read_spef -path u_north $copy_spef
    read_spef -path u_south $copy_spef
}

# Each copy's file ends at its port nodes, so a net that crosses a copy's
# edge keeps its halves, and the pair's port, apart, and its loads are not
# joined to its driver. The pins abut and the pair draws no wire, so the
# nodes are joined by 1 mOhm.
step "joints" {
    set joints {}
    foreach pin [get_pins {u_north/* u_south/*}] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict lappend joints [get_full_name $net] [get_full_name $pin]
        }
    }
    set spef [open $out/joints.spef w]
    puts $spef [join {
        {*SPEF "ieee 1481-1999"} {*DESIGN "laredo_nlc_pair"} {*DATE ""} {*VENDOR ""} {*PROGRAM "pair_flat_timing.tcl"}
        {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
        {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {}
    } \n]
    dict for {net pins} $joints {
        set nodes [concat [lmap port [get_ports -quiet -of_objects [get_nets $net]] { get_full_name $port }] $pins]
        if {[llength $nodes] < 2} continue
        puts $spef "*D_NET $net 0\n*RES"
        for {set index 1} {$index < [llength $nodes]} {incr index} {
            puts $spef "$index [lindex $nodes 0] [lindex $nodes $index] 0.001"
        }
        puts $spef "*END\n"
    }
    close $spef
    read_spef $out/joints.spef
}

# Only a net that no pin loads, or one that a tie cell holds, may lack
# parasitics. A step from the driver that stays on its own cell is one of
# the cell's arcs, not a load.
proc loaded {pin} {
    set instance [get_full_name [$pin instance]]
    foreach reached [get_fanout -from $pin -pin_levels 1] {
        if {[get_full_name [$reached instance]] ne $instance} {
            return 1
        }
    }
    return 0
}

step "annotation" {
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set channel [open $out/annotation.rpt]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set counts {}
    set kind ""
    foreach line $lines {
        set pin [get_pins -quiet [string trim $line]]
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {![llength $pin]} {
            fail "unparsed line of report_parasitic_annotation: $line"
        } elseif {$kind eq "partially unannotated"} {
            fail "parasitics in part only on the net of [get_full_name $pin]"
        } elseif {[loaded $pin] && ![string match TIE* [get_property [$pin instance] ref_name]]} {
            fail "no parasitics on the net of [get_full_name $pin]"
        }
    }
    if {[dict size $counts] != 2} {
        error "report_parasitic_annotation gave no count of unannotated and partly annotated drivers"
    }
    record annotation [dict get $counts unannotated] [dict get $counts {partially unannotated}]
    puts "parasitics: [dict get $counts unannotated] drivers without, on nets that no pin loads or a tie cell\
          holds, [dict get $counts {partially unannotated}] in part"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
step "constraints" {
    set ::clock_tree_built 1
    source $mode_sdc
    source $copy_sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    foreach clock [matched clocks {clk_n clk_s reg_clk}] {
        if {![get_property $clock is_propagated]} {
            error "[get_name $clock] is not propagated"
        }
    }
}

# Scan flip-flops' scan enables at the mode's value, and in shift the clock
# gates' test enables free
proc enable_pins {pattern} {
    get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" {u_north/* u_south/*}] -filter "lib_pin_name == SE"
}

step "scan enables" {
    set wanted [expr {$mode eq "shift" ? 1 : 0}]
    set wrong [lmap pin [enable_pins SDFH*] { if {[sta::pin_sim_logic_value $pin] eq $wanted} continue; get_full_name $pin }]
    if {[llength $wrong]} {
        fail "[llength $wrong] scan flip-flops' scan enables are not held at $wanted, first [lindex $wrong 0]"
    }
    if {$mode eq "shift"} {
        set held [lmap pin [enable_pins ICG*] { if {[sta::pin_sim_logic_value $pin] eq "X"} continue; get_full_name $pin }]
        if {[llength $held]} {
            fail "[llength $held] clock gates' test enables are held, first [lindex $held 0]"
        }
    }
}

# ---------------------------------------------------------------------------
# Seam
# ---------------------------------------------------------------------------
# Each rs_ output of the north copy meets its rn_ twin of the south copy, and
# each scan_out[k] meets scan_in[k].
set seam {}
step "seam" {
    foreach north [get_pins {u_north/rs_* u_north/scan_out*}] {
        set port [string range [get_full_name $north] [string length u_north/] end]
        set twin [regsub {^rs_} [regsub {^scan_out} $port scan_in] rn_]
        set south [get_pins -quiet u_south/$twin]
        set inside [get_nets -quiet u_south/$twin]
        if {![llength $south] || ![llength $inside]} {
            fail "u_south has no pin and net $twin for u_north/$port"
            continue
        }
        if {[get_full_name [get_nets -of_objects $north]] ne [get_full_name [get_nets -of_objects $south]]} {
            fail "the seam is open between u_north/$port and u_south/$twin"
        }
        if {[regexp {^scan_in\[(\d+)\]$} $twin -> chain]} {
            lappend seam [list chain$chain $south $inside]
        } else {
            lappend seam [list register $south $inside]
        }
    }
    set count [llength [get_pins {u_south/rn_* u_south/scan_in*}]]
    if {![llength $seam] || $count != [llength $seam]} {
        error "[llength $seam] seam pins found from u_north, $count on u_south"
    }
}

# Slack, start and end (instance or port) and clocks of a path
proc point {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    get_full_name [$pin instance]
}

proc clock_name {clock} {
    expr {[llength $clock] ? [get_name $clock] : "-"}
}

proc path_facts {end} {
    list [ps [$end slack]] [point [get_property $end startpoint]] [point [$end pin]] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]
}

# Worst setup and hold path through every seam pin. Every endpoint that a
# seam pin reaches must be timed through it. The walk starts inside the
# south copy, so that it finds the endpoints of an open seam too.
set worst {}
step "seam paths" {
    set endpoint_count 0
    foreach entry $seam {
        lassign $entry group south inside
        set seam_name [get_full_name $south]
        foreach side {max min} check {setup hold} {
            set ends [find_timing_paths -through $south -path_delay $side]
            if {![llength $ends]} {
                fail "no $check path across the seam through $seam_name"
                continue
            }
            set paths [lsort -real -index 0 [lmap end $ends { path_facts $end }]]
            dict set worst $group $check $seam_name [lindex $paths 0]
        }
        set timed {}
        foreach end [find_timing_paths -through $south -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            dict set timed [get_full_name [$end pin]] 1
        }
        set untimed [lmap pin [get_fanout -from $inside -endpoints_only] {
            if {[dict exists $timed [get_full_name $pin]]} continue
            get_full_name $pin
        }]
        if {[llength $untimed]} {
            fail "[llength $untimed] endpoints behind $seam_name are not timed through it, first [lindex $untimed 0]"
        }
        incr endpoint_count [dict size $timed]
    }
    puts "seam: [llength $seam] pins of u_south, $endpoint_count endpoints timed through them"
}

# ---------------------------------------------------------------------------
# Judged hops
# ---------------------------------------------------------------------------
# func judges the register chain, on reg_clk at both ends. shift judges the
# scan chains, each from the north copy's last flip-flop to the south copy's
# first, on its own clock at each end. An expected start or end that ends in
# / names the copy only.
step "judged hops" {
    if {$mode eq "func"} {
        set judged [dict create register {reg_clk reg_clk u_north/ u_south/ n_reg_clk/s_reg_clk}]
    } else {
        set judged {}
        dict for {chain facts} $chains {
            if {[dict get $facts clock] eq "reg_clk"} {
                lassign {reg_clk reg_clk n_reg_clk/s_reg_clk} launch_clock capture_clock pins
            } else {
                lassign {clk_n clk_s n_clk/s_clk} launch_clock capture_clock pins
            }
            dict set judged chain$chain [list $launch_clock $capture_clock \
                u_north/[dict get $facts last] u_south/[dict get $facts first] $pins]
        }
        set seam_groups [lsort -unique [lmap entry $seam { lindex $entry 0 }]]
        foreach group [dict keys $judged] {
            if {$group ni $seam_groups} {
                fail "$group of the chain table has no seam pin"
            }
        }
        foreach group $seam_groups {
            if {$group ne "register" && ![dict exists $judged $group]} {
                fail "$group crosses the seam but is not in the chain table"
            }
        }
    }
}

proc in_place {name expected} {
    if {[string index $expected end] eq "/"} {
        return [string match $expected* $name]
    }
    expr {$name eq $expected}
}

# Sign-off's slacks at the seam pins
step "sign-off slacks" {
    set signoff_slacks {}
    if {![file exists $signoff]} {
        fail "sign-off timing report $signoff is missing, so the seam paths are not compared"
    } else {
        set ended 0
        foreach row [read_rows $signoff] {
            if {[lindex $row 0] eq "end"} {
                set ended 1
            }
            if {[lindex $row 0] ne "slack"} continue
            lassign $row kind side role port slack endpoint startpoint
            if {[llength $row] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
                fail "unparsed line of $signoff: [join $row { }]"
                continue
            }
            set key [list $side $endpoint]
            set slack [format %.1f [expr {$slack * 1000.0}]]
            if {![dict exists $signoff_slacks $key] || $slack < [dict get $signoff_slacks $key]} {
                dict set signoff_slacks $key $slack
            }
        }
        if {!$ended} {
            fail "$signoff has no end line, so the sign-off's timing session did not finish"
        }
    }
}

step "hops" {
    puts "\nHop paths across the seam, $session (ps; difference is flat less sign-off)"
    puts [format "%-8s %-5s %9s %9s %8s  %-22s %s" group side flat signoff diff seam "start -> end"]
    dict for {group expected} $judged {
        lassign $expected launch_clock capture_clock expected_start expected_end pins
        set tolerance {}
        foreach side {max min} check {setup hold} {
            if {![dict exists $worst $group $check]} {
                fail "$group has no $check path across the seam"
                continue
            }
            set sorted [lsort -real -index 1 [lmap {seam_name facts} [dict get $worst $group $check] { list $seam_name {*}$facts }]]
            foreach row $sorted {
                lassign $row seam_name slack start end launch capture
                if {$launch ne $launch_clock || $capture ne $capture_clock} {
                    fail "$group $check path through $seam_name runs from $launch to $capture, not $launch_clock to $capture_clock"
                }
                if {![in_place $start $expected_start] || ![in_place $end $expected_end]} {
                    fail "$group $check path through $seam_name runs from $start to $end, not $expected_start to $expected_end"
                }
                set key [list $side $seam_name]
                if {[dict exists $signoff_slacks $key]} {
                    set theirs [dict get $signoff_slacks $key]
                    set difference [format %.1f [expr {$slack - $theirs}]]
                } else {
                    set theirs -
                    set difference -
                    if {[file exists $signoff]} {
                        fail "the sign-off report has no $check slack at $seam_name"
                    }
                }
                set rank [expr {$seam_name eq [lindex $sorted 0 0] ? "worst" : "other"}]
                record hop $mode $corner $group $seam_name $check $slack $start $end $launch $capture $theirs $difference $rank
                if {$rank eq "worst"} {
                    puts [format "%-8s %-5s %9s %9s %8s  %-22s %s -> %s" $group $check $slack $theirs $difference \
                        $seam_name $start $end]
                    dict set tolerance $check $slack
                }
            }
        }

        # The south copy's edge may come as much earlier as the setup slack
        # allows, and as much later as the hold slack allows.
        if {[dict size $tolerance] == 2} {
            record skew $mode $corner $group $pins [dict get $tolerance setup] [dict get $tolerance hold]
        }
    }
}

# Path reports
step "path reports" {
    file delete $out/hops_setup.rpt $out/hops_hold.rpt
    dict for {group expected} $judged {
        set pins [lmap entry $seam { if {[lindex $entry 0] ne $group} continue; lindex $entry 1 }]
        foreach side {max min} check {setup hold} {
            report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2 \
                >> $out/hops_$check.rpt
        }
    }
}

# ---------------------------------------------------------------------------
# Core clocks of the two copies
# ---------------------------------------------------------------------------
# clk_n and clk_s have unrelated phases in func, so any path between them is
# a fault of the design or of its constraints. Chains 0 to 7 leave the north
# copy on clk_n and enter the south copy on clk_s, and the scan flops' SI
# checks carry no condition on SE, so those eight seam hops are timed in
# func too. They are reported as scan paths, which scan_en deselects; any
# other path between the clocks fails.
if {$mode eq "func"} {
    step "core clocks" {
        foreach {from to} {clk_n clk_s clk_s clk_n} {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1]
            set scan_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
                               -through [get_pins u_south/scan_in*] -group_path_count 1000000 -endpoint_path_count 1]
            set scan_keys [lmap end $scan_ends { list [get_full_name [$end pin]] [$end check_role] }]
            set other 0
            foreach end $ends {
                lassign [path_facts $end] slack start
                set endpoint [get_full_name [$end pin]]
                set kind [expr {[list $endpoint [$end check_role]] in $scan_keys ? "scan seam" : "other"}]
                record crossing $from $to [$end check_role] $slack $start $endpoint $kind
                puts "path from $from to $to ($kind): [$end check_role] $start -> $endpoint, slack $slack ps"
                if {$kind eq "other"} {
                    incr other
                }
            }
            report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -group_path_count 1000 \
                -endpoint_path_count 1 -format full_clock_expanded -digits 2 > $out/${from}_to_$to.rpt
            if {$other} {
                fail "$other setup and hold paths from $from to $to outside the scan seam ($out/${from}_to_$to.rpt)"
            }
        }
    }
}

# Worst paths of the whole pair, not judged here
step "whole pair" {
    foreach side {max min} check {setup hold} {
        set paths [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side] { path_facts $end }]]
        if {[llength $paths]} {
            lassign [lindex $paths 0] slack start end launch capture
            record worst $mode $corner $check $slack $start $end $launch $capture
            puts "worst $check path of the pair: $slack ps, $start ($launch) -> $end ($capture)"
        }
    }
}

# Clock trees in the reports
foreach report [lsort [glob -nocomplain $out/*.rpt]] {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[string first "(ideal)" $text] >= 0} {
        fail "[file tail $report] holds paths on ideal clocks"
    }
}

finish
