# ---------------------------------------------------------------------------
# pnr_hooks.tcl : layout tool options beyond OpenROAD's own
# ---------------------------------------------------------------------------
# Bound on the clock tree's skew and the slew aimed at at its sinks, in the
# session's time unit. laypnr's tree builder spends skew on data paths unless
# -max_skew bounds it; OpenROAD's builder has neither option.
proc tree_bounds {skew sink_slew} {
    return [list -max_skew $skew -max_sink_slew $sink_slew]
}
