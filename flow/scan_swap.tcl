# ---------------------------------------------------------------------------
# scan_swap.tcl : functional flops become scan flops
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 2_power none

set db         [ord::get_db]
set block      [ord::get_db_block]
set scan_net   [[$block findBTerm scan_en] getNet]

# Synchroniser stages (meta, sync) and the reset synchronisers' retiming
# stage (aligned) keep their plain flops and stay off the chains. The reset
# synchronisers' first two stages use the asynchronous flop, which no pattern
# here matches.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} $master -> edge size flavour]} {
        continue
    }
    if {[regexp {\.(meta|sync|aligned)(\$|$)} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$inst getName] ($master)"
    }
    # The scan flop has two more pins, so the cell is made anew under its name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_net
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, [llength $kept] synchroniser flops kept"

# Every other register must be a scan flop or a reset synchroniser stage.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL|ASYNC)} $master] && [$inst getName] ni $kept
        && ![string match DFFASRHQN* $master]} {
        error "register [$inst getName] ($master) can take no scan flop"
    }
}

# Scan inputs stay open until the chains are stitched, so only the queries
# of the constraints are checked here.
read_sdc $::env(SDC_FILE)

save_stage 3_scan_swap
