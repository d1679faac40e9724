# ---------------------------------------------------------------------------
# handoff.tcl : netlists and constraints of the hand-off
# ---------------------------------------------------------------------------
set design  $::env(DESIGN)
set views   $::env(VIEWS_DIR)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

read_db $views/input/final.odb

# Physical-only masters: taps and fillers, which have no Liberty view
set physical {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr counts [$master getName]
        if {[$master getName] ni $physical} {
            lappend physical [$master getName]
        }
    }
}
if {![llength $physical]} {
    error "no tap or filler cell found in the final layout"
}
dict for {name count} $counts {
    puts [format "physical cells: %-24s %7d" $name $count]
}

# Timing netlist: the logic and its tie cells
write_verilog -remove_cells $physical $handoff/$design.v

# LVS netlist: every cell, with its supply pins on VDD and VSS
write_verilog -include_pwr_gnd $handoff/${design}_lvs.v

# ---------------------------------------------------------------------------
# Mode constraints of the hand-off
# ---------------------------------------------------------------------------
# Each copy is read from the hand-off folder, where no constraints folder
# lies beside it, so that one which still sources a project file fails here.
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_spef $views/input/final.spef

# Resolved copies: the timer writes each mode's constraints out with the
# register that stands for the mean clock arrival named, at SS on the routed
# parasitics, so that the chip needs no helper script to read them.
foreach mode {func shift} {
    set_mode ${mode}_project
    define_scene ${mode}_project_ss -mode ${mode}_project -liberty [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
    read_sdc -mode ${mode}_project $::env(SDC_DIR)/$mode.sdc
    write_sdc -mode ${mode}_project $handoff/${mode}_resolved.sdc
}

cd $handoff
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
    read_sdc -mode $mode $mode.sdc
    puts "constraints: $mode.sdc read, [llength [all_clocks]] clocks"
    set_mode ${mode}_resolved
    define_scene ${mode}_resolved_ss -mode ${mode}_resolved -liberty [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
    read_sdc -mode ${mode}_resolved ${mode}_resolved.sdc
    if {[llength [all_clocks]] != 2} {
        error "${mode}_resolved.sdc holds [llength [all_clocks]] clocks"
    }
    puts "constraints: ${mode}_resolved.sdc read, [llength [all_clocks]] clocks"
}
