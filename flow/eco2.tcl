# ---------------------------------------------------------------------------
# eco2.tcl : ECO 2 in metal, STATUS asperity bits from spare cells
# ---------------------------------------------------------------------------
source flow/common.tcl

# The start is revision B's released DEF with every net's wiring FIXED
# (scripts/eco_fixed_wires.py hold), since the router moves neighbours of
# the edited nets to make way unless their wires are fixed.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO2_START_DEF)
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
set dbu     [$block getDbUnitsPerMicron]
set pnr_dir $::env(ECO2_PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------------
# Every cell and net that the edit names is checked against revision B's
# released layout before anything changes. The nets were found by their
# function in that netlist (scripts/eco_find_nets.py); the proof of the
# edited netlist against the patched RTL confirms them.
proc start_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: instance $name is not in the start database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco2: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

proc start_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco2: net $name is not in the start database"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Nets that the edit taps, with the function each carries at the start
set tapped {
    _00381_  "reader A flag 0, inverted (u_reader_a.u_ta.flags[0] QN)"
    _00382_  "reader A flag 1, inverted"
    _00383_  "reader A flag 2, inverted"
    _07488_  "reader A flag 3"
    _00385_  "reader B flag 0, inverted (u_reader_b.u_ta.flags[0] QN)"
    _00386_  "reader B flag 1, inverted"
    _00387_  "reader B flag 2, inverted"
    _07608_  "reader B flag 3"
    _05701_  "state is not DECODE"
    _05710_  "command offset is not 0x01"
    _05717_  "command page is 0 (common)"
    _05747_  "command_write"
    net806   "core reset (rst)"
    net1006  "core reset, inverted"
    _05763_  "core reset, inverted"
    net2564  "core reset, inverted"
    _07158_  "next value of read_value_q[5]"
    _07167_  "next value of read_value_q[6]"
}
foreach {name function} $tapped {
    start_net $name
}
foreach {flop net} {
    {u_reader_a.u_ta.flags[0]$_SDFF_PP0_} _00381_ {u_reader_a.u_ta.flags[1]$_SDFF_PP0_} _00382_
    {u_reader_a.u_ta.flags[2]$_SDFF_PP0_} _00383_ {u_reader_b.u_ta.flags[0]$_SDFF_PP0_} _00385_
    {u_reader_b.u_ta.flags[1]$_SDFF_PP0_} _00386_ {u_reader_b.u_ta.flags[2]$_SDFF_PP0_} _00387_
} {
    if {[pin_net $flop QN] ne $net} {
        error "eco2: $flop/QN is not on $net"
    }
}
foreach {flop net} {
    {u_regs.read_value_q[5]$_SDFFE_PP0P_} _07158_ {u_regs.read_value_q[6]$_SDFFE_PP0P_} _07167_
} {
    if {[pin_net $flop D] ne $net} {
        error "eco2: $flop/D is not on $net"
    }
}

# ---------------------------------------------------------------------------
# Edit helpers
# ---------------------------------------------------------------------------
# Only connections change. A spare input leaves its cluster's tie net, a
# register's D leaves its old net, and a new net joins a spare output.
set touched {}
set new_nets {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

proc net_of {name} {
    global new_nets
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $name
    }
    return $net
}

# Spare gate: each listed pin leaves the tie net for the named net. The
# spare gates, their tie nets and the bit cells are held with dont_touch,
# which is lifted for the edit and set again after it.
set held {}

proc release {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

proc use_spare {name master pins} {
    set inst [start_inst $name $master]
    release $inst
    set cluster [lindex [split $name _] 0]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {[$iterm isInputSignal] && ($old eq "NULL" || [$old getName] ne "${cluster}_low")} {
            error "eco2: $name/$pin is not on ${cluster}_low"
        }
        if {[$iterm isOutputSignal] && $old ne "NULL"} {
            error "eco2: output $name/$pin is already on [$old getName]"
        }
        touch $old
        if {$old ne "NULL"} {
            release $old
        }
        $iterm disconnect
        set new [net_of $net]
        $iterm connect $new
        touch $new
        puts "eco2: $name/$pin -> $net"
    }
}

proc move_pin {name pin net} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set new [net_of $net]
    $iterm connect $new
    touch $new
    puts "eco2: $name/$pin -> $net"
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Flags of each group, ORed beside each reader's asperity detector
# ---------------------------------------------------------------------------
# set = f0 | f1 | f2 | f3 from the flags' inverted outputs (f3 true):
# NAND2(~f0, ~f1) = f0 | f1, NOR2 with f3, then NAND2 with ~f2.
foreach {cluster reader f0_n f1_n f2_n f3} {
    spare14 a _00381_ _00382_ _00383_ _07488_
    spare05 b _00385_ _00386_ _00387_ _07608_
} {
    use_spare ${cluster}_nand2_0 NAND2x1_ASAP7_75t_R [list A $f0_n B $f1_n Y eco2_flags_${reader}01]
    use_spare ${cluster}_nor2_0  NOR2x1_ASAP7_75t_R  [list A eco2_flags_${reader}01 B $f3 Y eco2_flags_${reader}013_n]
    use_spare ${cluster}_nand2_1 NAND2x1_ASAP7_75t_R [list A eco2_flags_${reader}013_n B $f2_n Y eco2_set_$reader]
}

# ---------------------------------------------------------------------------
# STATUS read that the core performs: DECODE, page 0, offset 0x01, a read,
# out of core reset (the response register's reset wins over the bit)
# ---------------------------------------------------------------------------
use_spare spare15_nor2_0  NOR2x1_ASAP7_75t_R  {A _05701_ B _05710_ Y eco2_decode_offset}
use_spare spare15_nand2_0 NAND2x1_ASAP7_75t_R {A eco2_decode_offset B _05717_ Y eco2_status_address_n}
use_spare spare15_nor2_1  NOR2x1_ASAP7_75t_R  {A eco2_status_address_n B _05747_ Y eco2_status_access}
use_spare spare15_nand2_1 NAND2x1_ASAP7_75t_R {A eco2_status_access B net1006 Y eco2_status_read_n}
use_spare spare15_inv_0   INVx1_ASAP7_75t_R   {A eco2_status_read_n Y eco2_status_read}

# Hold term: neither a STATUS read nor a core reset
use_spare spare13_nor2_1  NOR2x1_ASAP7_75t_R  {A eco2_status_read B net806 Y eco2_keep}

# ---------------------------------------------------------------------------
# Seen bits and their read path
# ---------------------------------------------------------------------------
# The spare flop takes next = set & !rst | seen & keep on D, so its QN is the
# inverted bit, and an inverter gives the bit. The response register of bit
# 5 or 6 reads 0 for STATUS before the edit, so its next value is XORed with
# the bit while a STATUS read is performed.
foreach {cluster reader nrst response_flop response_net} {
    spare13 a _05763_ {u_regs.read_value_q[5]$_SDFFE_PP0P_} _07158_
    spare16 b net2564 {u_regs.read_value_q[6]$_SDFFE_PP0P_} _07167_
} {
    set flop [start_inst ${cluster}_flop_0 SDFHx1_ASAP7_75t_R]
    set seen_n [[$flop findITerm QN] getNet]
    if {$seen_n eq "NULL"} {
        error "eco2: ${cluster}_flop_0 has no chain net on QN"
    }
    set seen_n [$seen_n getName]
    use_spare ${cluster}_inv_0  INVx1_ASAP7_75t_R  [list A $seen_n Y eco2_seen_$reader]
    use_spare ${cluster}_ao22_0 AO22x1_ASAP7_75t_R [list A1 eco2_set_$reader A2 $nrst B1 eco2_seen_$reader B2 eco2_keep \
        Y eco2_next_$reader]
    use_spare ${cluster}_flop_0 SDFHx1_ASAP7_75t_R [list D eco2_next_$reader]
    use_spare ${cluster}_nor2_0 NOR2x1_ASAP7_75t_R [list A eco2_status_read_n B $seen_n Y eco2_return_$reader]
    use_spare ${cluster}_xor2_0 XOR2x1_ASAP7_75t_R [list A $response_net B eco2_return_$reader Y eco2_response_$reader]
    move_pin $response_flop D eco2_response_$reader
}

# ---------------------------------------------------------------------------
# Version 0x03 to 0x04: bits 0 and 1 to the tie-low cell, bit 2 to the tie-high
# ---------------------------------------------------------------------------
# The two cells of a bit swap their nets, so the bit's net keeps its name and
# loads and only its driver changes.
foreach {bit from to} {0 high low 1 high low 2 low high} {
    set cell(high) [start_inst "u_regs.u_revision.g_bit\[$bit\].u_high" TIEHIx1_ASAP7_75t_R]
    set cell(low)  [start_inst "u_regs.u_revision.g_bit\[$bit\].u_low" TIELOx1_ASAP7_75t_R]
    release $cell(high)
    release $cell(low)
    set pin(high) H
    set pin(low)  L
    set bit_net  [[$cell($from) findITerm $pin($from)] getNet]
    set free_net [[$cell($to) findITerm $pin($to)] getNet]
    # Names in the database keep the netlist's escaped brackets
    if {[string map {\\ {}} [$bit_net getName]] ne "u_regs.u_revision.g_bit\[$bit\].$from"} {
        error "eco2: bit $bit is on [$bit_net getName]"
    }
    release $bit_net
    release $free_net
    [$cell($from) findITerm $pin($from)] disconnect
    [$cell($to) findITerm $pin($to)] disconnect
    [$cell($to) findITerm $pin($to)] connect $bit_net
    [$cell($from) findITerm $pin($from)] connect $free_net
    touch $bit_net
    touch $free_net
    puts "eco2: version bit $bit from the tie-$from cell to the tie-$to cell"
}

foreach object $held {
    $object setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Routing of the touched nets in M2 to M4
# ---------------------------------------------------------------------------
# Only nets whose wiring lies in M1 to M4 are touched, so that M5 and above
# stay as released. Each is routed anew within M2 to M4, and every other net
# keeps its FIXED wires.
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

set mask_layers {M1 M2 M3 M4}
set touched_nets {}
foreach name $touched {
    set net [start_net $name]
    foreach layer [wire_layers $net] {
        if {$layer ni $mask_layers} {
            error "eco2: touched net $name has wiring on $layer, outside the planned masks"
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched_nets $net
}
set_net_routing -layers M2-M4 $touched_nets
global_route -end_incremental
puts "eco2: [llength $touched] nets touched, [llength $new_nets] of them new: $touched"

file delete -force $reports/eco2_drc.rpt
detailed_route \
    -output_drc $reports/eco2_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
set markers [router_markers $reports/eco2_drc.rpt]
puts "eco2: $markers router violations"
if {$markers} {
    error "eco2: $markers router violations left, see $reports/eco2_drc.rpt"
}

foreach net $touched_nets {
    foreach layer [wire_layers $net] {
        if {$layer ni $mask_layers} {
            error "eco2: [$net getName] was routed on $layer"
        }
    }
}
set antennas [check_antennas -report_file $reports/eco2_antenna.rpt]
puts "eco2: $antennas antenna violations"

check_placement -verbose
require_legal_macros
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_def $pnr_dir/routed.def
