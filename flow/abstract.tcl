# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the final layout
# ---------------------------------------------------------------------------
set views $::env(VIEWS_DIR)
set lef   $views/$::env(DESIGN).lef
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef_file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef_file
}
read_def $views/input/final.def

# Every routing layer that the block uses is blocked over its whole outline,
# so that the chip routes over it on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $lef

# ---------------------------------------------------------------------------
# Pin openings in the obstructions
# ---------------------------------------------------------------------------
# The writer's obstructions also cover the pins, which would leave the chip's
# router no way in. Each pin shape, grown by the spacing that its width asks
# for on its layer, is cut out of that layer's obstruction. The layout keeps
# other nets that far from the pin, so the opening holds no foreign metal.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
}

set openings {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set narrow [expr {min([$box getDX], [$box getDY])}]
            set long   [expr {max([$box getDX], [$box getDY])}]
            set grow   [$layer getSpacing $narrow $long]
            dict lappend openings [$layer getName] [list \
                [expr {max(0, [$box xMin] - $grow)}] [expr {max(0, [$box yMin] - $grow)}] \
                [expr {min($width, [$box xMax] + $grow)}] [expr {min($height, [$box yMax] + $grow)}]]
        }
    }
}

# Outline less the openings, as rectangles in bands of equal y. Bands whose
# free spans are the same are joined.
proc outline_less {width height openings} {
    set edges [list 0 $height]
    foreach opening $openings {
        lappend edges [lindex $opening 1] [lindex $opening 3]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set band_start 0
    set band_spans {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set cuts {}
        foreach opening $openings {
            lassign $opening x0 y0 x1 y1
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend cuts [list $x0 $x1]
            }
        }
        set spans {}
        set x 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} {
                lappend spans [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $width} {
            lappend spans [list $x $width]
        }
        if {$spans ne $band_spans} {
            foreach span $band_spans {
                lappend rects [list [lindex $span 0] $band_start [lindex $span 1] $bottom]
            }
            set band_start $bottom
            set band_spans $spans
        }
    }
    foreach span $band_spans {
        lappend rects [list [lindex $span 0] $band_start [lindex $span 1] $height]
    }
    return $rects
}

# The OBS section is written again, the layers in the writer's order
set file [open $lef]
set lines [split [read $file] \n]
close $file
set first [lsearch -exact $lines "  OBS"]
set last  [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
    error "no OBS section in $lef"
}

set layers {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
        dict set layers $layer {}
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
        dict lappend layers $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } else {
        error "unexpected line in the OBS section of $lef: $line"
    }
}

set obs [list "  OBS"]
set cut 0
dict for {layer rects} $layers {
    lappend obs "    LAYER $layer ;"
    if {[dict exists $openings $layer]} {
        if {$rects ne [list [list 0 0 $width $height]]} {
            error "the $layer obstruction is not the whole outline, so no opening is cut"
        }
        set rects [outline_less $width $height [dict get $openings $layer]]
        incr cut [llength [dict get $openings $layer]]
    }
    foreach rect $rects {
        lappend obs "     RECT  [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;"
    }
}
set file [open $lef w]
puts -nonewline $file [join [concat [lrange $lines 0 [expr {$first - 1}]] $obs [lrange $lines $last end]] \n]
close $file
puts "abstract: $cut pin shapes cut out of the obstructions on [join [dict keys $openings] {, }]"
