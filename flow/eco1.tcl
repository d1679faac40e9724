# ---------------------------------------------------------------------------
# eco1.tcl : ECO 1, register port error stage with one rn_ack path
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage_modes final

set block   [ord::get_db_block]
set pnr_dir $::env(ECO_PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------------
# The edit names cells and nets of the release 1.0 netlist, so each one is
# checked against the function it had there before anything changes.
proc start_inst {name master pins} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: instance $name is not in the start database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco1: $name is a [[$inst getMaster] getName], not a $master"
    }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set actual [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {$actual ne $net} {
            error "eco1: $name/$pin is on '$actual', not on $net"
        }
    }
    return $inst
}

proc start_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: net $name is not in the start database"
    }
    return $net
}

set error_stage [start_inst {u_regport.err_stage$_SDFF_PP0_} SDFHx1_ASAP7_75t_R {D _26626_}]
set error_gate  [start_inst _46276_ AO32x1_ASAP7_75t_R \
    {A1 _04878_ A2 net1226 A3 net1237 B1 _04878_ B2 _26625_ Y _26626_}]
set hold_gate   [start_inst _46274_ AO221x1_ASAP7_75t_R \
    {A1 _04987_ A2 _06165_ B1 _26621_ B2 _26623_ C net1226 Y _26624_}]
set answer_gate [start_inst _46273_ AO21x1_ASAP7_75t_R {A1 _06163_ A2 _04986_ B _06168_ Y _26623_}]
start_inst _46275_ INVx1_ASAP7_75t_R {A _26624_ Y _26625_}
start_inst _27334_ OR3x1_ASAP7_75t_R {A _06165_ B _06164_ C _06167_ Y _06168_}
start_inst _27330_ AND2x2_ASAP7_75t_R {A net1226 B _06158_ Y _06164_}
start_inst input1226 BUFx2_ASAP7_75t_L {A rn_ack Y net1226}
start_inst input1237 BUFx2_ASAP7_75t_L {A rn_err Y net1237}

# ---------------------------------------------------------------------------
# Netlist edit
# ---------------------------------------------------------------------------
# err_stage/D = aligned & (rn_ack ? rn_err : hold_value). rn_ack used to reach
# it on AO32 A2, on the AO221's C (the branch priority) and through the AND2
# of finish_placed's redundant term. The select is rebuilt from two XOR2s so
# that rn_ack enters once, and the held value no longer sees rn_ack.
set new_nets {}
set new_cells {}

proc new_net {name} {
    global new_nets
    lappend new_nets $name
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name near pins} {
    global new_cells
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lassign [$near getOrigin] x y
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [[ord::get_db_block] findNet $net]
    }
    lappend new_cells $name
    return $inst
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    puts "eco1: [$inst getName]/$pin [[$iterm getNet] getName] -> $net"
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet $net]
}

global_route -start_incremental

# Held value: finish_ready in place of finish_placed, and no branch priority
new_net eco1_finish_blocked
new_net eco1_ack_low
new_cell OR2x2_ASAP7_75t_R eco1_finish_blocked_or $answer_gate \
    {A _06165_ B _06167_ Y eco1_finish_blocked}
new_cell TIELOx1_ASAP7_75t_R eco1_ack_low_tie $hold_gate {L eco1_ack_low}
move_pin $answer_gate B eco1_finish_blocked
move_pin $hold_gate C eco1_ack_low

# Select: hold ^ (rn_ack & (rn_err ^ hold)), then the reset term
new_net eco1_error_change
new_net eco1_error_taken
new_net eco1_error_next
new_cell XOR2x1_ASAP7_75t_R eco1_error_change_xor $error_gate \
    {A net1237 B _26625_ Y eco1_error_change}
new_cell AND2x2_ASAP7_75t_R eco1_error_taken_and $error_gate \
    {A net1226 B eco1_error_change Y eco1_error_taken}
new_cell XOR2x1_ASAP7_75t_R eco1_error_next_xor $error_gate \
    {A _26625_ B eco1_error_taken Y eco1_error_next}

lassign [$error_gate getOrigin] gate_x gate_y
foreach iterm [$error_gate getITerms] {
    $iterm disconnect
}
odb::dbInst_destroy $error_gate
set reset_gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] eco1_error_reset_and]
$reset_gate setOrigin $gate_x $gate_y
$reset_gate setPlacementStatus PLACED
[$reset_gate findITerm A] connect [start_net _04878_]
[$reset_gate findITerm B] connect [start_net eco1_error_next]
[$reset_gate findITerm Y] connect [start_net _26626_]
lappend new_cells eco1_error_reset_and
puts "eco1: removed _46276_, added [llength $new_cells] cells: $new_cells"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# Fillers are taken out only in a window round the error stage, and every
# other cell is locked, so that only the new cells move.
set dbu [$block getDbUnitsPerMicron]
lassign [$error_stage getOrigin] stage_x stage_y
set window_x [expr {round(3.0 * $dbu)}]
set window_y [expr {round(0.6 * $dbu)}]
set removed_fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getOrigin] x y
    if {abs($x - $stage_x) <= $window_x && abs($y - $stage_y) <= $window_y} {
        lappend removed_fillers [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "eco1: [llength $removed_fillers] fillers removed in the window"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_cells || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getOrigin] x y
    puts [format "eco1: %-26s %-20s at (%.3f, %.3f)" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
require_legal_macros
require_supplies

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------
set touched [concat $new_nets {_26626_ _26625_ net1226 net1237 _04878_ _06165_ _06167_ _06168_}]
foreach name $touched {
    set wire [[start_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco1: [llength $touched] nets routed again: $touched"

file delete -force $reports/eco1_drc.rpt
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/eco1_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
set markers [router_markers $reports/eco1_drc.rpt]
puts "eco1: $markers router violations"
if {$markers} {
    error "eco1: $markers router violations left, see $reports/eco1_drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco1_antenna.rpt]
puts "eco1: $antennas antenna violations"

check_placement -verbose
require_legal_macros
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the design in memory.
write_db      $pnr_dir/final.odb
write_def     $pnr_dir/final.def
write_verilog $pnr_dir/final.v

# ---------------------------------------------------------------------------
# Extracted timing of both modes
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef  $pnr_dir/final.spef
foreach mode $timing_modes {
    report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_setup_$mode.rpt
    report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_hold_$mode.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_stage eco1
