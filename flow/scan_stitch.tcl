# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ---------------------------------------------------------------------------
source flow/common.tcl

# Global placement, or the stage that edited it (STITCH_INPUT)
set input_stage 4_global_place
if {[info exists ::env(STITCH_INPUT)]} {
    set input_stage $::env(STITCH_INPUT)
}
load_stage $input_stage

set block       [ord::get_db_block]
set core_chains 8
set column_um   6.0

# The port whose clock reaches a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# A dead tie or buffer behind a disconnected port goes, with what fed only it
proc sweep_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return
        }
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            sweep_net $input
        }
    }
    odb::dbNet_destroy $net
}

# Serpentine order: columns about column_um wide, an odd number of them, so
# that a chain enters in the north and leaves in the south.
proc serpentine {flops column_um} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $west, 1)}]
    set columns [expr {max(1, round($width / ($column_um * 1000.0)))}]
    if {$columns % 2 == 0} {
        incr columns
    }
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {min($columns - 1, int(($x - $west) * $columns / $width))}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# ---------------------------------------------------------------------------
# Scan flops by clock and place
# ---------------------------------------------------------------------------
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    # A chain mixing edges would need lockup latches, which the flow has not.
    if {![string match SDFH* $master]} {
        error "scan flop [$inst getName] ($master) takes the falling edge"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    set box [$inst getBBox]
    dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains 0 to 7: the clk flops cut west to east into strips of equal count
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last] $column_um]
}

# Chain 8: the reg_clk flops
lappend chains [serpentine [dict get $flops reg_clk] $column_um]

# ---------------------------------------------------------------------------
# Stitching: scan_in[k], QN to SI along the chain, last QN to scan_out[k]
# ---------------------------------------------------------------------------
set record [open $pnr_dir/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "scan chain $chain has no flops"
    }
    set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]

    set port_in [$block findBTerm [format {scan_in[%d]} $chain]]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [format {scan_in[%d]} $chain]]
        $port_in connect $net
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $output connect $net
        }
        puts $record "$chain\t$position\t[$inst getName]\t$clock"
        incr position
    }
    if {[regexp {\.meta(\$|$)} [[lindex $members end] getName]]} {
        error "scan chain $chain ends on a synchroniser's first stage"
    }

    set port_out [$block findBTerm [format {scan_out[%d]} $chain]]
    set old [$port_out getNet]
    $port_out disconnect
    $port_out connect $net
    if {$old ne "NULL"} {
        sweep_net $old
    }
    puts "scan chain $chain: [llength $members] flops on $clock"
}
close $record

set sizes [lmap chain [lrange $chains 0 [expr {$core_chains - 1}]] {llength $chain}]
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
    error "core scan chains differ in length: $sizes"
}
require_constrained

save_stage 5_scan_stitch
