# ---------------------------------------------------------------------------
# clock_tree.tcl : clock trees, register files on the register tree
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 6_detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated as M5, where the tree's upper levels are routed.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Register-file clock pins off the net
# ---------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off while the tree is
# built and hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {wclk rclk} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "[$inst getName]/$name is not on clk"
        }
        $iterm disconnect
        lappend macro_pins $inst $name
    }
}
puts "clock tree: [expr {[llength $macro_pins] / 2}] register-file clock pins taken off clk"

# ---------------------------------------------------------------------------
# Trees of clk and reg_clk
# ---------------------------------------------------------------------------
# LVT buffers only. The skew bound keeps the builder from spending skew on
# data paths, so that port registers stay near the mean arrival. The sink
# slew is aimed at SS, which leaves the 60 ps limit at TT some room. A
# revision may aim at a slower edge at the registers and name the leaf
# buffers (CTS_*), so that each leaf drives more registers and the tree
# takes less power.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew_ps 30
set sink_slew_ps [flow_setting CTS_SINK_SLEW 50]
set slew_aim_ps  [flow_setting CTS_SLEW_AIM ""]
set leaf_buffer  [flow_setting CTS_LEAF_BUFFER ""]

set leaf_options {}
if {$leaf_buffer ne ""} {
    set leaf_options [list -sink_clustering_buffer $leaf_buffer]
}
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf BUFx16f_ASAP7_75t_L \
    {*}$leaf_options \
    {*}[tree_bounds $tree_skew_ps $sink_slew_ps $slew_aim_ps]

# ---------------------------------------------------------------------------
# Register files on the register tree
# ---------------------------------------------------------------------------
# Nets of the ungated clk tree, from the port through buffers and inverters
proc tree_nets {port} {
    set block [ord::get_db_block]
    set found {}
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $found
}

proc is_register_clock {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"
                  && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

# Leaf buffers: drivers of tree nets that clock registers
set leaves {}
foreach net [tree_nets clk] {
    set clocks_registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_register_clock $iterm]} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers && $driver ne ""} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    error "the clk tree has no leaf buffers"
}

# Each macro gets a buffer of its own, fed from the input net of its nearest
# leaf, so its pins see the leaf level of the tree. Its two clock pins load
# about 50 fF, as much as the largest leaves, which the builder drives with
# the largest tree buffer. The buffer stands just outside the halo, beside
# the pins.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set hung 0
foreach {inst name} $macro_pins {
    if {$name ne "wclk"} {
        continue
    }
    set pins [list [$inst findITerm wclk] [$inst findITerm rclk]]
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed ""
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} {
            set feed [$iterm getNet]
        }
    }
    foreach pin $pins {
        $pin connect $feed
    }

    set macro_box [$inst getBBox]
    set step [expr {round(($plan_macro_halo + 0.5) * $dbu)}]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set x [expr {[$macro_box xMin] - $step}]
    } else {
        set x [expr {[$macro_box xMax] + $step}]
    }
    set base [string map {. _ / _} [$inst getName]]
    set load_pins [list [$inst getName]/wclk [$inst getName]/rclk]
    insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins $load_pins] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${base}_clkbuf -net_name ${base}_clk
    incr hung
}
puts "clock tree: $hung register files hung on the register tree"

# ---------------------------------------------------------------------------
# Pin buffers ahead of the tree roots
# ---------------------------------------------------------------------------
# The builder stands each root buffer at the centre of its sinks, up to 60 um
# east of the west pin, and that wire would load the chip's clock driver. The
# macro's timing models and its own timing count that driver differently, so
# a buffer beside each pin drives the wire to the root, and the pin sees one
# input. The root stays where the tree was balanced from.
set pin_buffer BUFx16f_ASAP7_75t_L
foreach clock {clk reg_clk} {
    set root [$block findInst clkbuf_0_$clock]
    if {$root eq "NULL"} {
        error "no root buffer on $clock"
    }
    set pin_box [[$block findBTerm $clock] getBBox]
    set core_box [$block getCoreArea]
    set x [expr {double([$core_box xMin]) / $dbu + 2.0}]
    set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell $pin_buffer \
        -load_pins [get_pins clkbuf_0_$clock/A] \
        -location [list $x $y] \
        -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin
    puts "clock tree: pin buffer of $clock at $x $y um"
}

# ---------------------------------------------------------------------------
# Legal placement and checks
# ---------------------------------------------------------------------------
estimate_parasitics -placement
detailed_placement
check_placement -verbose
require_legal_macros
require_supplies

set reports $pnr_dir/reports
file mkdir $reports
report_clock_skew > $reports/clock_skew_7.rpt
report_clock_skew

save_stage 7_clock_tree
