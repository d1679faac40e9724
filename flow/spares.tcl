# ---------------------------------------------------------------------------
# spares.tcl : spare cell clusters and revision bit cells
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 4_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_um {value} {
    return [expr {double($value) / $::dbu}]
}

proc to_dbu {um} {
    return [expr {round($um * $::dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instances whose names match any of the patterns, taken from the database
proc find_insts {patterns} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------
# Regular-Vt gates at size x1, the smallest size that the flow does not bar,
# and the scan flop that the swap puts in for every register
set flavour   _ASAP7_75t_R
set gates     {nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1 ao22 AO22x1 xor2 XOR2x1}
set flop      SDFHx1$flavour
set tie_low   TIELOx1$flavour
set tie_high  TIEHIx1$flavour

foreach {kind name} $gates {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name$flavour]} {
            error "spare gate $name$flavour is barred by $pattern"
        }
    }
}

proc master_area {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

set cluster_area [expr {2 * [master_area $flop] + [master_area $tie_low] + [master_area $tie_high]}]
foreach {kind name} $gates {
    set cluster_area [expr {$cluster_area + [master_area $name$flavour]}]
}
set port_flop_area [master_area $flop]

# ---------------------------------------------------------------------------
# Cluster count
# ---------------------------------------------------------------------------
# About 1% of the logic's cells, counted in the ten cells of a cluster that
# a fix can use (the ties excepted). Spare and bit cells together stay within
# 90 um2, which keeps the starting utilisation inside its window.
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr logic_cells
    }
}
set spare_share   0.01
set usable_cells  10
set area_limit    90.0
set clusters [expr {int(ceil($spare_share * $logic_cells / $usable_cells))}]

# ---------------------------------------------------------------------------
# Keep-outs: macros with their halos, and each reader's macro row whole
# ---------------------------------------------------------------------------
# The row box spans the pin channels, back gaps and the delay buffer's gap,
# whose registers are the macros' own.
set halo [to_dbu $plan_macro_halo]
set core_centre [expr {([$core yMin] + [$core yMax]) / 2}]
set rows_of_macros [dict create north {} south {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [centre $inst] x y
    dict lappend rows_of_macros [expr {$y > $core_centre ? "north" : "south"}] [$inst getBBox]
}
set keepouts {}
dict for {side boxes} $rows_of_macros {
    if {![llength $boxes]} {
        error "no macro row on the $side side"
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    puts [format "spares: %s macro row kept out, %.1f to %.1f um east, %.1f to %.1f um north" \
        $side [to_um $x0] [to_um $x1] [to_um $y0] [to_um $y1]]
}

# A cluster's point stays this far from a keep-out and from the core edge, so
# that its two rows of cells fit beside it.
set clearance [to_dbu 3.0]
proc point_allowed {x y} {
    global core keepouts clearance
    if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance
        || $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            return 0
        }
    }
    return 1
}

# ---------------------------------------------------------------------------
# Control logic, from its registers' global placement
# ---------------------------------------------------------------------------
# Register bank and port, each reader's asperity detector, and the control
# of each reader's adaptation: loop enables, the baseline's update pipeline,
# the table's update, forwarding and clear, and the coefficient's load
set control_patterns {
    u_regs.* u_regport.* u_reader_?.u_ta.*
    u_reader_?.u_baseline.*_en_* u_reader_?.u_baseline.upd_valid* u_reader_?.u_baseline.upd_index*
    u_reader_?.u_baseline.upd_leak* u_reader_?.u_baseline.valid_* u_reader_?.u_baseline.table_count*
    u_reader_?.u_baseline.coef_step_enable*
    u_reader_?.u_table.valid_d* u_reader_?.u_table.index_d* u_reader_?.u_table.hit*
    u_reader_?.u_table.replace_d* u_reader_?.u_table.leak_d* u_reader_?.u_table.bypass_*
    u_reader_?.u_table.clear_* u_reader_?.u_asym.cacc_loaded*
}
set control {}
foreach inst [find_insts $control_patterns] {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        continue
    }
    lappend control [centre $inst]
}
if {[llength $control] < 100} {
    error "only [llength $control] control cells found"
}

# The register port's place: the middle 80% of its cells in each direction
proc middle_range {values} {
    set sorted [lsort -integer $values]
    set last [expr {[llength $sorted] - 1}]
    return [list [lindex $sorted [expr {int(0.1 * $last)}]] [lindex $sorted [expr {int(0.9 * $last)}]]]
}
set port_cells [lmap inst [find_insts {u_regport.*}] {centre $inst}]
if {![llength $port_cells]} {
    error "no register port cells found"
}
lassign [middle_range [lmap point $port_cells {lindex $point 0}]] port_x0 port_x1
lassign [middle_range [lmap point $port_cells {lindex $point 1}]] port_y0 port_y1
puts [format "spares: register port at %.1f to %.1f um east, %.1f to %.1f um north" \
    [to_um $port_x0] [to_um $port_x1] [to_um $port_y0] [to_um $port_y1]]

# ---------------------------------------------------------------------------
# Timing-critical logic at global placement
# ---------------------------------------------------------------------------
# Legalisation pushes apart the cells beside a cluster. Cells of paths with
# less than 50 ps of setup slack at this stage get no cluster beside them,
# so that these paths are not lengthened.
estimate_parasitics -placement
set critical_slack 50
set critical {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $critical_slack] {
    foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [centre $inst] ni $critical} {
            lappend critical [centre $inst]
        }
    }
}
puts "spares: [llength $critical] cells on paths with less than $critical_slack ps at global placement"

set critical_reach [to_dbu 3.0]
proc beside_critical {x y} {
    global critical critical_reach
    foreach point $critical {
        lassign $point cx cy
        if {abs($cx - $x) < $critical_reach && abs($cy - $y) < $critical_reach} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Cluster points on a grid over the rows
# ---------------------------------------------------------------------------
# The 6 um grid is cut into blocks of four by four points, and each block
# gets a cluster at its free point nearest to the block's centre, for an
# even spread. The other clusters go to the free points with the most
# control cells within 9 um, 9 um apart at least.
set pitch      [to_dbu 6.0]
set base_step  4
set reach      [to_dbu 9.0]
set spacing    [to_dbu 9.0]

set columns [expr {int([$core dx] / $pitch)}]
set lines   [expr {int([$core dy] / $pitch)}]
set nearest [dict create]
set candidates {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $lines)}]
        if {![point_allowed $x $y] || [beside_critical $x $y]} {
            continue
        }

        set centre_i [expr {$i / $base_step * $base_step + $base_step / 2}]
        set centre_j [expr {$j / $base_step * $base_step + $base_step / 2}]
        if {$centre_i < $columns && $centre_j < $lines} {
            set square [list [expr {$i / $base_step}] [expr {$j / $base_step}]]
            set distance [expr {abs($i - $centre_i) + abs($j - $centre_j)}]
            if {![dict exists $nearest $square] || $distance < [lindex [dict get $nearest $square] 2]} {
                dict set nearest $square [list $x $y $distance]
            }
        }

        set score 0
        foreach point $control {
            lassign $point cx cy
            if {hypot($cx - $x, $cy - $y) <= $reach} {
                incr score
            }
        }
        lappend candidates [list $x $y $score]
    }
}
set base [lmap square [dict keys $nearest] {lrange [dict get $nearest $square] 0 1}]

if {[llength $base] > $clusters} {
    error "the base grid has [llength $base] points for $clusters clusters"
}

proc far_from_all {x y points} {
    foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $::spacing} {
            return 0
        }
    }
    return 1
}

set points $base
foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    if {[llength $points] >= $clusters} {
        break
    }
    lassign $candidate x y score
    if {[far_from_all $x $y $points]} {
        lappend points [list $x $y]
    }
}
if {[llength $points] < $clusters} {
    error "only [llength $points] cluster points found for $clusters clusters"
}

proc at_port {x y} {
    global port_x0 port_x1 port_y0 port_y1
    return [expr {$x >= $port_x0 && $x <= $port_x1 && $y >= $port_y0 && $y <= $port_y1}]
}

# The register port needs a cluster with a reg_clk flop. Where the busiest
# points miss its place, its busiest free point comes right after the base
# grid, ahead of the other busy points, and the last of them is dropped.
set port_points 0
foreach point $points {
    incr port_points [at_port {*}$point]
}
if {!$port_points && [llength $points] > [llength $base]} {
    foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
        lassign $candidate x y score
        if {[at_port $x $y] && [far_from_all $x $y [lrange $points 0 end-1]]} {
            set points [linsert [lrange $points 0 end-1] [llength $base] [list $x $y]]
            puts [format "spares: register port point %.1f %.1f um taken in place of the last busy point" \
                [to_um $x] [to_um $y]]
            break
        }
    }
}

# Fewer clusters, the least busy first, while the area would pass its limit
set bit_cells_area [expr {8 * ([master_area $tie_high] + [master_area $tie_low])}]
proc planned_area {points} {
    global cluster_area port_flop_area bit_cells_area
    set area $bit_cells_area
    foreach point $points {
        set area [expr {$area + $cluster_area + [at_port {*}$point] * $port_flop_area}]
    }
    return $area
}
while {[planned_area $points] > $area_limit && [llength $points] > [llength $base]} {
    set points [lrange $points 0 end-1]
}
set clusters [llength $points]

# ---------------------------------------------------------------------------
# Placement in rows
# ---------------------------------------------------------------------------
# The row that holds a point, as its box and orientation
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return "NULL"
}

proc snap_to_site {row x} {
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    return [expr {$origin + round(double($x - $origin) / $site) * $site}]
}

# Cells side by side in one row, centred on x
proc place_in_row {row x insts} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set left [snap_to_site $row [expr {$x - $width / 2}]]
    set y [lindex [$row getOrigin] 1]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
}

# ---------------------------------------------------------------------------
# Nets of the spare flops
# ---------------------------------------------------------------------------
# The ungated core clock is the net that clocks reader A's input register,
# which must be the clk port's own net ahead of the tree. The register
# clock is found the same way from the register port.
proc clock_net {register port} {
    set found [find_insts [list $register]]
    if {![llength $found]} {
        error "no register $register"
    }
    set net [[[lindex $found 0] findITerm CLK] getNet]
    set bterm [$::block findBTerm $port]
    if {$net eq "NULL" || $bterm eq "NULL" || [$bterm getNet] ne $net} {
        error "$register is not clocked from port $port directly"
    }
    return $net
}
set core_clock     [clock_net {u_reader_a.x0*} clk]
set register_clock [clock_net {u_regport.rdata_stage*} reg_clk]
set scan_enable    [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
set table {}
set spare_area 0.0
set port_clusters 0
set dont_touch_cells {}
set dont_touch_nets {}

proc add_cell {cluster kind master} {
    global block db spare_area
    set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_$kind]
    set spare_area [expr {$spare_area + [master_area $master]}]
    return $inst
}

set number 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y
    set cluster [format spare%02d $number]
    incr number

    # Tie cells: the low one ties every input, the high one stays open
    set low [add_cell $cluster tielo $tie_low]
    set high [add_cell $cluster tiehi $tie_high]
    set low_net [odb::dbNet_create $block ${cluster}_low]
    [$low findITerm L] connect $low_net
    lappend dont_touch_cells $low $high
    lappend dont_touch_nets $low_net

    # Gates, outputs open
    set cells {}
    set count [dict create]
    foreach {kind name} $gates {
        dict incr count $kind
        set gate [add_cell $cluster ${kind}_[expr {[dict get $count $kind] - 1}] $name$flavour]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low_net
            }
        }
        lappend cells $gate
        lappend dont_touch_cells $gate
    }

    # Flops on the ungated clocks, D low. They stay free of dont_touch,
    # because the tree builder refuses such sinks.
    set flops {}
    set clocks [list $core_clock $core_clock]
    if {[at_port $x $y]} {
        lappend clocks $register_clock
        incr port_clusters
    }
    set index 0
    foreach clock $clocks {
        set kind [expr {$clock eq $register_clock ? "regflop" : "flop_$index"}]
        set inst [add_cell $cluster $kind $flop]
        [$inst findITerm D] connect $low_net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        lappend flops $inst
        incr index
    }

    # Gates in the point's row, flops and ties in the row above (below at
    # the top of the core)
    set row [row_at $x $y]
    if {$row eq "NULL"} {
        error "cluster $cluster at [to_um $x] [to_um $y] um lies in no row"
    }
    place_in_row $row $x $cells
    set height [[$row getSite] getHeight]
    set second [row_at $x [expr {$y + $height}]]
    if {$second eq "NULL"} {
        set second [row_at $x [expr {$y - $height}]]
    }
    place_in_row $second $x [concat $flops [list $low $high]]

    foreach inst [concat [list $low $high] $cells $flops] {
        set master [[$inst getMaster] getName]
        set tie [expr {$inst eq $high ? "-" : [$low_net getName]}]
        set clock "-"
        if {[$inst findITerm CLK] ne "NULL"} {
            set clock [[[$inst findITerm CLK] getNet] getName]
        }
        lassign [$inst getLocation] ix iy
        lappend table [list $cluster [$inst getName] $master [to_um $ix] [to_um $iy] $tie $clock]
    }
}
if {!$port_clusters} {
    error "no cluster lies at the register port"
}
global_connect

set_dont_touch [get_cells [lmap inst $dont_touch_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $dont_touch_nets {$net getName}]]

# ---------------------------------------------------------------------------
# Revision bit cells
# ---------------------------------------------------------------------------
# Each bit's tie-high and tie-low cells are fixed side by side at the free
# place nearest to the gates that read the bit, so that a via or a short
# wire can move the bit's net from one to the other.
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_place {x y width} {
    global block fixed_by_row
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
    }
    set best ""
    set best_cost 0
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry distance_y row
        if {$best ne "" && $distance_y >= $best_cost} {
            break
        }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [snap_to_site $row [expr {$x - $width / 2}]]
        for {set step 0} {$step < 200} {incr step} {
            foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set right [expr {$left + $width}]
                set cost [expr {$distance_y + abs($left + $width / 2 - $x)}]
                if {$left < [$box xMin] || $right > [$box xMax] || ($best ne "" && $cost >= $best_cost)} {
                    continue
                }
                set clear 1
                foreach span [expr {[dict exists $fixed_by_row [$box yMin]] ? [dict get $fixed_by_row [$box yMin]] : {}}] {
                    if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set best [list $row $left]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

set bit_area 0.0
set bits [dict create]
foreach inst [find_insts {u_regs.u_revision.g_bit*}] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {g_bit\[(\d+)\]\.u_(high|low)$} $name -> bit side]} {
        error "unexpected revision cell $name"
    }
    dict set bits $bit $side $inst
}
if {[dict size $bits] != 8} {
    error "[dict size $bits] revision bits found, not 8"
}
foreach bit [lsort -integer [dict keys $bits]] {
    set high [dict get $bits $bit high]
    set low  [dict get $bits $bit low]

    # The bit's net is the one of the pair with loads
    set readers {}
    set bit_net ""
    foreach inst [list $high $low] {
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} {
            error "revision cell [$inst getName] has no net"
        }
        lappend dont_touch_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend readers [centre [$iterm getInst]]
                set bit_net $net
            }
        }
    }
    if {![llength $readers]} {
        error "revision bit $bit is read by no gate"
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $readers {lindex $point 0}]] / double([llength $readers]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $readers {lindex $point 1}]] / double([llength $readers]))}]

    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set place [free_place $x $y $width]
    if {$place eq ""} {
        error "no free place for revision bit $bit"
    }
    lassign $place row left
    place_in_row $row [expr {$left + $width / 2}] [list $high $low]
    foreach inst [list $high $low] {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
        set bit_area [expr {$bit_area + [master_area [[$inst getMaster] getName]]}]
        lassign [$inst getLocation] ix iy
        set net [[$inst getFirstOutput] getNet]
        lappend table [list revision [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
            [to_um $ix] [to_um $iy] [string map {\\ {}} [$net getName]] -]
    }
    puts [format "spares: revision bit %d at %.3f %.3f um, read from %s" $bit \
        [to_um [lindex [$high getLocation] 0]] [to_um [lindex [$high getLocation] 1]] \
        [string map {\\ {}} [$bit_net getName]]]
}
set_dont_touch [get_cells [lmap inst [find_insts {u_regs.u_revision.g_bit*}] {$inst getName}]]
set_dont_touch [get_nets [lmap net $dont_touch_nets {$net getName}]]

# ---------------------------------------------------------------------------
# Table and totals
# ---------------------------------------------------------------------------
set file [open $pnr_dir/spares.tsv w]
puts $file "cluster\tinstance\tmaster\tx_um\ty_um\ttie_net\tclock"
foreach row $table {
    lassign $row cluster name master x y tie clock
    puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $cluster $name $master $x $y $tie $clock]
}
close $file

set total [expr {$spare_area + $bit_area}]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
puts [format "spares: %d clusters (%d at the register port), %d cells, %.1f um2" \
    $clusters $port_clusters [expr {[llength $table] - 16}] $spare_area]
puts [format "spares: 16 revision bit cells, %.1f um2" $bit_area]
puts [format "spares: %.1f um2 in all, %.2f points of the core, limit %.0f um2; %d logic cells before" \
    $total [expr {100 * $total / $core_area}] $area_limit $logic_cells]
if {$total > $area_limit} {
    error "spare and bit cells take $total um2, over $area_limit"
}

save_stage 4_spares
