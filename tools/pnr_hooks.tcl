# ---------------------------------------------------------------------------
# pnr_hooks.tcl : layout tool options beyond OpenROAD's own
# ---------------------------------------------------------------------------
# Bound on the clock tree's skew and the slew aimed at at its sinks, in the
# session's time unit. laypnr's tree builder spends skew on data paths unless
# -max_skew bounds it; OpenROAD's builder has neither option. A slew aim,
# where given, replaces the one that laypnr takes from the libraries
# (-max_slew, reported as LPN-0154).
proc tree_bounds {skew sink_slew {slew_aim ""}} {
    set options [list -max_skew $skew -max_sink_slew $sink_slew]
    if {$slew_aim ne ""} {
        lappend options -max_slew $slew_aim
    }
    return $options
}

# Options of hold repair. laypnr pads ends that meet the hold margin
# narrowly as well; -hold_missed_only keeps it to the ends under the margin.
proc hold_options {missed_only} {
    if {$missed_only} {
        return [list -hold_missed_only]
    }
    return {}
}
