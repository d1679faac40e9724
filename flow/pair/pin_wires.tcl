# ---------------------------------------------------------------------------
# pin_wires.tcl : a wire over the twin pins of each seam net
# ---------------------------------------------------------------------------
# The copies meet by abutment, so no net needs a wire, and the router draws
# none. Sign-off's extraction annotates only nets that have wiring, so each
# seam net gets one segment that lies exactly on its two pins' own metal, and
# the drawn metal stays the pins' metal. A port net gets none: its pin lies
# on the copy's pin, and the extractor stops on a wire that ends inside both
# (ODB-0420).
set pnr_dir $::env(PAIR_PNR_DIR)
set_thread_count $::env(THREADS)
read_db $pnr_dir/2_power.odb

set block [ord::get_db_block]
set encoder [odb::dbWireEncoder]
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue

    # Shapes of the copies' pins on this net, in the pair's coordinates
    set layers {}
    set boxes {}
    foreach end [$net getITerms] {
        set origin [[$end getInst] getLocation]
        foreach master_pin [[$end getMTerm] getMPins] {
            foreach shape [$master_pin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
                lappend boxes [list [expr {[$shape xMin] + [lindex $origin 0]}] [expr {[$shape yMin] + [lindex $origin 1]}] \
                                    [expr {[$shape xMax] + [lindex $origin 0]}] [expr {[$shape yMax] + [lindex $origin 1]}]]
            }
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
        error "net [$net getName] has pins on [llength $layers] layers"
    }
    set layer [[[ord::get_db] getTech] findLayer [lindex $layers 0]]

    # The pins must form one bar of the layer's own width
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    if {$x1 - $x0 == $width} {
        set points [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
    } elseif {$y1 - $y0 == $width} {
        set points [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
    } else {
        error "net [$net getName]: pins span [expr {$x1 - $x0}] x [expr {$y1 - $y0}] dbu, not one bar of width $width"
    }
    set covered 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        incr covered [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    }
    if {$covered != ($x1 - $x0) * ($y1 - $y0)} {
        error "net [$net getName]: its pins leave a gap or overlap along their bar"
    }

    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [lindex $points 0] [lindex $points 1]
    $encoder addPoint [lindex $points 2] [lindex $points 3]
    $encoder end
    incr wired
}
puts "pin wires: $wired seam nets"

write_db  $pnr_dir/3_pin_wires.odb
write_def $pnr_dir/3_pin_wires.def
