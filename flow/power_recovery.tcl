# ---------------------------------------------------------------------------
# power_recovery.tcl : slower threshold voltage where slack allows
# ---------------------------------------------------------------------------
# Sourced by a stage whose timing is loaded. Registers, clock cells, spare
# and bit cells keep their masters.
set recovery_margin [flow_setting POWER_RECOVERY_MARGIN 20]
set recovery_slew   [flow_setting POWER_RECOVERY_SLEW 150]
set block [ord::get_db_block]

proc slower_flavour {name} {
    if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower]} {
        return $slower
    }
    return ""
}

proc output_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

proc output_slack {cell} {
    set slack 1e9
    foreach pin [output_pins $cell] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

# Edges at every pin of a cell: the outputs' for the cell itself, the
# inputs' for the nets that drive it, which a larger input pin slows
proc pin_slews {cell} {
    return [lmap pin [get_pins -of_objects $cell] {get_property $pin slew_max}]
}

proc slews_kept {before after bound} {
    foreach old $before new $after {
        if {$new > max($old, $bound)} {
            return 0
        }
    }
    return 1
}

# A cell on a port's net sets the port's arcs in the timing models, whose
# tables a slower threshold bends beyond the models' accuracy.
proc on_port_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Cells that drive a clock belong to the tree, whose balance they would upset.
proc drives_clock {cell} {
    foreach pin [output_pins $cell] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Candidates, most slack first
# ---------------------------------------------------------------------------
set kept_masters {^(SDF|DFF|DHL|DLL|ICG|TAP|FILLER|DECAP|TIE)}
set kept_names   {^spare|u_revision\.g_bit}
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [slower_flavour [$master getName]] eq ""
        || [regexp $kept_masters [$master getName]] || [regexp $kept_names [$inst getName]]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    if {[drives_clock $cell] || [on_port_net $inst]} {
        continue
    }
    set slack [output_slack $cell]
    if {$slack > $recovery_margin} {
        lappend candidates [list $slack [$inst getName]]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "power recovery: [llength $candidates] LVT and SLVT cells with more than $recovery_margin ps of slack"

# ---------------------------------------------------------------------------
# Swaps, two rounds so that SLVT can reach RVT
# ---------------------------------------------------------------------------
# A swap stays only while the paths through the cell keep the margin and the
# worst slack of the design does not fall below it. The second test is
# needed because a slower edge at one input of a gate is carried to its
# output for the paths from its other inputs too. The edges at the cell's
# pins, its inputs' too, must also stay under the slew bound, or no slower
# than they were, since no repair of slew follows.
set floor [expr {min($recovery_margin, [sta::worst_slack -max])}]
set swaps 0
foreach round {1 2} {
    foreach entry $candidates {
        set cell [get_cells [lindex $entry 1]]
        set master [get_property $cell ref_name]
        set slower [slower_flavour $master]
        if {$slower eq "" || [output_slack $cell] <= $recovery_margin} {
            continue
        }
        set slews [pin_slews $cell]
        replace_cell $cell $slower
        if {[output_slack $cell] < $recovery_margin || [sta::worst_slack -max] < $floor
            || ![slews_kept $slews [pin_slews $cell] $recovery_slew]} {
            replace_cell $cell $master
        } else {
            incr swaps
        }
    }
}
puts [format "power recovery: %d threshold swaps, worst setup %.1f ps" $swaps [sta::worst_slack -max]]
