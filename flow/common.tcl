# ---------------------------------------------------------------------------
# common.tcl : libraries, corners, stage loading and flow checks
# ---------------------------------------------------------------------------
set design  $::env(DESIGN)
set pnr_dir $::env(PNR_DIR)
set_thread_count $::env(THREADS)
source $pnr_dir/plan.tcl

# Corners: SS for setup, FF for hold. The register files have one typical
# view, which both corners read.
define_corners ss ff
foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# A stage that edits registers reads the constraints only afterwards (sdc none).
proc load_stage {stage {sdc default}} {
    global pnr_dir plan_signal_layers plan_clock_layers
    read_db $pnr_dir/$stage.odb
    if {$sdc eq "default"} {
        read_sdc $::env(SDC_FILE)
    } elseif {$sdc ne "none"} {
        read_sdc $sdc
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
    global pnr_dir
    write_db $pnr_dir/$stage.odb
    write_def $pnr_dir/$stage.def
    write_verilog $pnr_dir/$stage.v
}

# ---------------------------------------------------------------------------
# Checks that stop the flow
# ---------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers and ports without delays
proc require_constrained {} {
    if {![check_setup -verbose]} {
        error "the constraints leave paths untimed (check_setup above)"
    }
}

# Every macro placed and fixed, inside the core, on the grid, apart from the others
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges x0 y0 x1 y1
            if {[lindex $edges 0] < $x1 && $x0 < [lindex $edges 2]
                && [lindex $edges 1] < $y1 && $y0 < [lindex $edges 3]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $edges
    }
    if {![llength $boxes]} {
        error "no macro found"
    }
}

# Every supply pin of every instance on a supply net
proc require_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}
