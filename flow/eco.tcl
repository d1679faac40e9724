# ---------------------------------------------------------------------------
# eco.tcl : last routing and timing fixes on the routed design
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage_modes 10_detail_route

set block   [ord::get_db_block]
set reports $pnr_dir/reports
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

proc route_again {report} {
    file delete -force $report
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $report \
        -droute_end_iter 64 \
        -verbose 1
}

proc extracted_timing {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
}

proc worst_slacks {} {
    global timing_modes
    set setup 1e9
    set hold 1e9
    foreach mode $timing_modes {
        foreach corner {ss ff} {
            set setup [expr {min($setup, [sta::worst_slack -max -scene ${mode}_$corner])}]
            set hold  [expr {min($hold,  [sta::worst_slack -min -scene ${mode}_$corner])}]
        }
    }
    return [list $setup $hold]
}

# Signal nets named by the router's markers
proc marker_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $file
    return $nets
}

# ---------------------------------------------------------------------------
# Router markers: their nets are routed again from their guides
# ---------------------------------------------------------------------------
# A revision may allow further rounds (ECO_ROUTE_ROUNDS), each on the nets
# that the last round's markers name, where a pin's first access point is
# left at a marker.
set rounds [flow_setting ECO_ROUTE_ROUNDS 1]
set markers $reports/route_drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
    set nets [marker_nets $markers]
    puts "eco: [llength $nets] nets at router markers: $nets"
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "a router marker names net $name, which is not in the design"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {![llength $nets]} {
        break
    }
    if {$round > 1} {
        file copy -force $markers $reports/eco_drc_markers_[expr {$round - 1}].rpt
    }
    route_again $reports/eco_drc_markers.rpt
    set markers $reports/eco_drc_markers.rpt
    set left [router_markers $markers]
    puts "eco: [router_markers $reports/eco_drc_markers.rpt] router violations left"
    if {!$left} {
        break
    }
}

# The routed design is saved ahead of extraction, which in OpenROAD drops
# the router's patches from the design in memory.
check_placement -verbose
require_legal_macros
require_supplies
save_stage 11_eco

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
# Sign-off read up to 8 ps less slack than this extraction, so ends under
# that much are repaired too.
set eco_margin 8
set eco_hold_margin [flow_setting HOLD_MARGIN_ECO $eco_margin]
extracted_timing $pnr_dir/eco_before.spef
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps before repair" $setup_slack $hold_slack]

if {$setup_slack < $eco_margin || $hold_slack < $eco_hold_margin} {
    global_route -start_incremental
    if {$setup_slack < $eco_margin} {
        repair_timing -setup -setup_margin $eco_margin
    }
    if {$hold_slack < $eco_hold_margin} {
        repair_hold $eco_hold_margin
    }
    detailed_placement
    global_route -end_incremental
    global_connect
    route_again $reports/eco_drc_timing.rpt
    puts "eco: [router_markers $reports/eco_drc_timing.rpt] router violations left"
    check_placement -verbose
    require_legal_macros
    require_supplies
    save_stage 11_eco
    extracted_timing $pnr_dir/eco_after.spef
}
report_stage 11_eco
