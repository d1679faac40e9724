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
# A window (x0 y0 x1 y1 in um) and cells to mark, for a close view of an
# edit, or cells to mark on the whole layout without its wires
set image $pnr_dir/$stage.png
if {[info exists ::env(PICTURE_IMAGE)]} {
    set image $::env(PICTURE_IMAGE)
}
if {[info exists ::env(PICTURE_AREA)] || [info exists ::env(PICTURE_MARK)]} {
    append view "\ngui::set_display_controls {Layers/*} visible false"
}
if {[info exists ::env(PICTURE_AREA)]} {
    append view "\ngui::set_display_controls {Misc/Instances/names} visible true"
}
if {[info exists ::env(PICTURE_MARK)]} {
    append view "\nselect -type Inst -name {$::env(PICTURE_MARK)} -highlight 0\n"
}
if {[info exists ::env(PICTURE_NETS)]} {
    append view "\nselect -type Net -name {$::env(PICTURE_NETS)} -highlight 1\n"
}
if {[info exists ::env(PICTURE_AREA)]} {
    append view "save_image -area {$::env(PICTURE_AREA)} -width 1200 $image"
} else {
    append view "save_image -width 1600 $image"
}
gui::show $view false
