# ---------------------------------------------------------------------------
# common.tcl : libraries, corners, stage loading and flow checks
# ---------------------------------------------------------------------------
set design  $::env(DESIGN)
set pnr_dir $::env(PNR_DIR)
set_thread_count $::env(THREADS)
source $pnr_dir/plan.tcl
source $::env(PNR_HOOKS)

# Libraries: SS for setup, FF for hold. The register files have one typical
# view, which both corners read.
set libs_ss [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
set libs_ff [concat $::env(LIBS_FF) $::env(MACRO_LIBS)]
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_FF) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# A setting of a revision from the environment, else the default that
# every earlier layout was built with
proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Repair of slew and load. A revision may aim a margin below the limits
# (REPAIR_SLEW_MARGIN, in percent of the slew limit), since the router's
# wires come out longer than the estimate; without it the limits are aimed at
# as they stand.
proc repair_slew {} {
    set margin [flow_setting REPAIR_SLEW_MARGIN ""]
    if {$margin eq ""} {
        repair_design
    } else {
        repair_design -slew_margin $margin
    }
}

# Hold repair. A revision may free delay cells for this step alone
# (HOLD_BUFFERS), which the platform's pattern bars everywhere else, and
# have only the ends under the margin repaired (HOLD_MISSED_ONLY).
proc repair_hold {margin} {
    set cells [flow_setting HOLD_BUFFERS ""]
    if {$cells ne ""} {
        unset_dont_use $cells
    }
    repair_timing -hold -hold_margin $margin {*}[hold_options [flow_setting HOLD_MISSED_ONLY 0]]
    if {$cells ne ""} {
        set_dont_use $cells
    }
}

proc stage_settings {} {
    global plan_signal_layers plan_clock_layers
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

# One mode, timed at scenes ss and ff. A stage that edits registers reads
# the constraints only afterwards (sdc none).
proc load_stage {stage {sdc default}} {
    global pnr_dir libs_ss libs_ff
    read_db $pnr_dir/$stage.odb
    if {$sdc eq "default"} {
        read_sdc $::env(SDC_FILE)
    } elseif {$sdc ne "none"} {
        read_sdc $sdc
    }
    define_scene ss -liberty $libs_ss
    define_scene ff -liberty $libs_ff
    stage_settings
}

# Both modes behind the clock tree, timed at scenes func_ss, func_ff,
# shift_ss and shift_ff. Port budgets then count from the built tree. The
# wires are estimated before the constraints are read, so that the budgets
# count from a register chosen on the tree's arrivals with wires, as at
# sign-off, rather than on bare cell delays.
set timing_modes {func shift}
proc load_stage_modes {stage} {
    global pnr_dir libs_ss libs_ff timing_modes
    read_db $pnr_dir/$stage.odb
    set ::clock_tree_built 1
    foreach mode $timing_modes {
        set_mode $mode
    }
    foreach mode $timing_modes {
        define_scene ${mode}_ss -mode $mode -liberty $libs_ss
        define_scene ${mode}_ff -mode $mode -liberty $libs_ff
    }
    stage_settings
    estimate_parasitics -placement
    foreach mode $timing_modes {
        read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
    }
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

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------
# Markers in a router report, one "violation type" line each
proc router_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[string match "violation type*" [string trim $line]]} {
                incr markers
            }
        }
        close $file
    }
    return $markers
}

# Worst and total slack of each scene, cell count, area and the SLVT share,
# in reports/STAGE.txt and the log
proc report_stage {stage} {
    global pnr_dir
    set reports $pnr_dir/reports
    file mkdir $reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set lines {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        if {![regexp {_(ss|ff)$|^(ss|ff)$} $scene]} {
            continue
        }
        lappend lines [format "%-24s %10.1f" setup_wns_${scene}_ps [sta::worst_slack -max -scene $scene]]
        lappend lines [format "%-24s %10.1f" setup_tns_${scene}_ps [sta::total_negative_slack -max -scene $scene]]
        lappend lines [format "%-24s %10.1f" hold_wns_${scene}_ps [sta::worst_slack -min -scene $scene]]
        lappend lines [format "%-24s %10.1f" hold_tns_${scene}_ps [sta::total_negative_slack -min -scene $scene]]
    }
    lappend lines [format "%-24s %10d" cells $cells]
    lappend lines [format "%-24s %10.1f" cell_area_um2 $area]
    lappend lines [format "%-24s %10.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
    set file [open $reports/$stage.txt w]
    foreach line $lines {
        puts $file $line
        puts "$stage $line"
    }
    close $file
}
