# ---------------------------------------------------------------------------
# timing_model.tcl : Liberty model of one corner and mode
# ---------------------------------------------------------------------------
set design $::env(DESIGN)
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

# One corner only, so that no arc takes another corner's delays. The model
# SDC has no driving cells, because the writer would count the clock
# driver's delay into every arc.
set ::clock_tree_built 1
read_sdc $views/sdc/${mode}_model.sdc

set model_name ${design}_${corner}_$mode
write_timing_model -library_name $model_name -cell_name $design $views/$model_name.lib
