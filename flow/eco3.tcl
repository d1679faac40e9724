# ---------------------------------------------------------------------------
# eco3.tcl : ECO 3 in metal, rs_ gating from the retimed reset
# ---------------------------------------------------------------------------
source flow/common.tcl

# The start is the layout's released DEF with every net's wiring FIXED
# (scripts/eco_fixed_wires.py hold), since the router moves neighbours of
# the edited nets to make way unless their wires are fixed.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO3_START_DEF)
set ::clock_tree_built 1
foreach mode $timing_modes {
    set_mode $mode
}
foreach mode $timing_modes {
    define_scene ${mode}_ss -mode $mode -liberty $libs_ss
    define_scene ${mode}_ff -mode $mode -liberty $libs_ff
}
stage_settings
foreach mode $timing_modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}

set block   [ord::get_db_block]
set pnr_dir $::env(ECO3_PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Objects found by function
# ---------------------------------------------------------------------------
# The register reset synchroniser's two flops are found by name. Every other
# object is found by tracing nets from them, and each step checks what it
# finds, so that the script stops on a layout whose netlist differs.
proc only_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "eco3: [llength $found] instances match $pattern"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco3: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)[0-9a-z]*_ASAP7} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^INV[0-9a-z]*_ASAP7} [[$inst getMaster] getName]]
}

# Input pins on a net, without the driver
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco3: [$inst getName] has no connected output"
}

# Leaf input pins of the buffer tree on a net
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend leaves {*}[tree_leaves [output_net $inst]]
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

# The port that a gate's output reaches through buffers alone, or ""
proc port_behind {inst} {
    set net [output_net $inst]
    while {1} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        set loads [net_loads $net]
        if {[llength $ports] == 1 && [llength $loads] == 0} {
            return [lindex $ports 0]
        }
        if {[llength $ports] != 0 || [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return ""
        }
        set net [output_net [[lindex $loads 0] getInst]]
    }
}

set sync_flop    [only_inst {u_rst_sync_reg.sync*}]
set aligned_flop [only_inst {u_rst_sync_reg.aligned*}]
set unretimed    [pin_net $sync_flop QN]
set aligned_d    [pin_net $aligned_flop D]
set aligned_n    [pin_net $aligned_flop QN]
puts "eco3: synchroniser output (inverted sync) [$unretimed getName], retimed flop D [$aligned_d getName], QN [$aligned_n getName]"

# The synchroniser's output reaches the retimed flop and the rs_ gates alone.
# Each gate drives one rs_ port through buffers.
set gates {}
set ports {}
set aligned_found 0
foreach iterm [tree_leaves $unretimed] {
    set inst [$iterm getInst]
    if {$inst eq $aligned_flop} {
        incr aligned_found
        continue
    }
    set port [port_behind $inst]
    if {![string match rs_* $port]} {
        error "eco3: [$inst getName]/[[$iterm getMTerm] getName] on the synchroniser's output drives no rs_ port alone"
    }
    lappend gates $inst
    lappend ports $port
}
if {$aligned_found != 1} {
    error "eco3: the retimed flop's D is not on the synchroniser's output tree"
}
if {[llength $gates] != 80 || [llength [lsort -unique $ports]] != 80} {
    error "eco3: [llength $gates] gates reach [llength [lsort -unique $ports]] rs_ ports, 80 expected"
}
puts "eco3: 80 rs_ gates on the synchroniser's output, each on its own port"

# The retimed reset, true when in reset, is an inverter's output on the
# buffer tree of the retimed flop's QN.
set retimed ""
proc find_inverter {net} {
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_inverter $inst]} {
            return $inst
        }
        if {[is_buffer $inst]} {
            set found [find_inverter [output_net $inst]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set inverter [find_inverter $aligned_n]
if {$inverter eq ""} {
    error "eco3: no inverter of the retimed flop's QN"
}
set retimed [output_net $inverter]
puts "eco3: retimed reset [$retimed getName] from [$inverter getName] ([[$inverter getMaster] getName])"

# ---------------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------------
# The retimed flop's D moves to the synchroniser's output itself, and every
# other load of that net, the roots of the gates' buffer tree, moves to the
# retimed reset. Only connections change.
set touched [lsort -unique [list [$unretimed getName] [$aligned_d getName] [$retimed getName]]]

global_route -start_incremental

set d_pin [$aligned_flop findITerm D]
if {$aligned_d ne $unretimed} {
    $d_pin disconnect
    $d_pin connect $unretimed
    puts "eco3: [$aligned_flop getName]/D -> [$unretimed getName]"
}
foreach iterm [net_loads $unretimed] {
    if {$iterm eq $d_pin} {
        continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $retimed
    puts "eco3: [$inst getName]/$pin -> [$retimed getName]"
}

set d_loads [net_loads $unretimed]
if {[llength $d_loads] != 1 || [lindex $d_loads 0] ne $d_pin} {
    error "eco3: the synchroniser's output drives more than the retimed flop after the edit"
}

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------
# Only nets whose wiring lies in the planned masks are touched, M1 to M4
# unless the layout names a higher top (ECO3_TOP_LAYER), so that the layers
# above stay as released. Each is routed anew from M2 to that top, and every
# other net keeps its FIXED wires.
set top_layer [flow_setting ECO3_TOP_LAYER M4]
set top_level [string range $top_layer 1 end]
set mask_layers {}
for {set level 1} {$level <= $top_level} {incr level} {
    lappend mask_layers M$level
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set found [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set found [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } elseif {[catch {$decoder getLayer} layer] || $layer eq "NULL"} {
            continue
        } else {
            set found [list [$layer getName]]
        }
        foreach name $found {
            if {$name ni $layers} {
                lappend layers $name
            }
        }
    }
    return $layers
}

set touched_nets {}
foreach name $touched {
    set net [$block findNet $name]
    foreach layer [wire_layers $net] {
        if {$layer ni $mask_layers} {
            error "eco3: touched net $name has wiring on $layer, outside the planned masks"
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched_nets $net
}
set_net_routing -layers M2-$top_layer $touched_nets
global_route -end_incremental
puts "eco3: [llength $touched] nets touched: $touched"

file delete -force $reports/eco3_drc.rpt
detailed_route \
    -output_drc $reports/eco3_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
set markers [router_markers $reports/eco3_drc.rpt]
puts "eco3: $markers router violations"
if {$markers} {
    error "eco3: $markers router violations left, see $reports/eco3_drc.rpt"
}

foreach net $touched_nets {
    foreach layer [wire_layers $net] {
        if {$layer ni $mask_layers} {
            error "eco3: [$net getName] was routed on $layer"
        }
    }
}
set antennas [check_antennas -report_file $reports/eco3_antenna.rpt]
puts "eco3: $antennas antenna violations"

check_placement -verbose
require_legal_macros
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# The touched nets by name, for the final stage's path reports
set file [open $pnr_dir/touched.txt w]
puts $file [join $touched \n]
close $file

write_def $pnr_dir/routed.def
