# ---------------------------------------------------------------------------
# picture.tcl : image of a stage's layout from its DEF
# ---------------------------------------------------------------------------
set pnr_dir $::env(PNR_DIR)
set stage   $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $pnr_dir/$stage.def

# The viewer draws only once it is shown, so the image is taken inside it.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
}
append view "save_image -width 1600 $pnr_dir/$stage.png"
gui::show $view false
