# ---------------------------------------------------------------------------
# floorplan.tcl : outline, copies and pins of the abutted pair
# ---------------------------------------------------------------------------
set pnr_dir $::env(PAIR_PNR_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(PAIR_COPY_LEF)
read_verilog $::env(PAIR_NETLIST)
link_design laredo_nlc_pair

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Two copies of one outline, stacked with nothing between or around them.
# The top has no rows: it holds no standard cell.
set copy_master [[ord::get_db] findMaster laredo_nlc]
set copy_width  [$copy_master getWidth]
set copy_height [$copy_master getHeight]
set die [odb::new_Rect 0 0 $copy_width [expr {2 * $copy_height}]]
$block setDieArea $die
$block setCoreArea $die
puts [format "outline %.3f x %.3f um" [expr {double($copy_width) / $dbu}] [expr {2.0 * $copy_height / $dbu}]]

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
# Both in orientation N at x = 0, so that each M7 strap of the south copy
# continues in the north copy and the seam pins meet their twins.
foreach {name y} [list u_south 0 u_north $copy_height] {
    set copy [$block findInst $name]
    $copy setOrient R0
    $copy setLocation 0 $y
    $copy setPlacementStatus FIRM
    puts [format "%s at (0, %.3f) um, N" $name [expr {double($y) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each port's net ends on exactly one copy's pin, and the port takes that
# pin's shapes at the same place and layer, so no wire joins them.
set placed 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    set ends [$net getITerms]
    if {[llength $ends] != 1} {
        error "port [$port getName] reaches [llength $ends] copy pins"
    }
    set end [lindex $ends 0]
    set copy [$end getInst]
    set transform [$copy getTransform]
    set pin [odb::dbBPin_create $port]
    foreach master_pin [[$end getMTerm] getMPins] {
        foreach shape [$master_pin getGeometry] {
            set box [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            $transform apply $box
            odb::dbBox_create $pin [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $pin setPlacementStatus FIRM
    incr placed
}
puts "pins: $placed ports on their copies' pins"

# ---------------------------------------------------------------------------
# Seam
# ---------------------------------------------------------------------------
# Every other signal net joins a north pin to its south twin by abutment.
set seam 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set ends [$net getITerms]
    set copies [lsort -unique [lmap end $ends {[$end getInst] getName}]]
    if {[llength $ends] != 2 || $copies ne {u_north u_south}} {
        error "net [$net getName] is neither a port's nor a seam net"
    }
    incr seam
}
puts "seam: $seam nets"

write_db  $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
