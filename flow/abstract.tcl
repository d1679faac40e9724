# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the final layout
# ---------------------------------------------------------------------------
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $views/input/final.def

# Every routing layer that the block uses is blocked over its whole outline,
# so that the chip routes over it on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
