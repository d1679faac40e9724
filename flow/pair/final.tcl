# ---------------------------------------------------------------------------
# final.tcl : checks and final database of the pair
# ---------------------------------------------------------------------------
set pnr_dir $::env(PAIR_PNR_DIR)
set_thread_count $::env(THREADS)
read_db $pnr_dir/3_pin_wires.odb

# Two copies, their grid and the seam's pin wires, and nothing else
set block [ord::get_db_block]
set cells [llength [lsearch -all -not -exact [lmap inst [$block getInsts] {[$inst getMaster] getType}] BLOCK]]
set rows  [llength [$block getRows]]
set seam  0
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wired [expr {[$net getWire] ne "NULL"}]
    if {[llength [$net getBTerms]]} {
        incr stray $wired
    } elseif {$wired} {
        incr seam
    } else {
        incr stray
    }
}
puts "top: $cells standard cells, $rows rows, $seam seam nets with their pin wire, $stray nets otherwise"
if {$cells || $rows || $stray} {
    error "the pair's top holds more than its two copies, its grid and the seam's pin wires"
}

write_db      $pnr_dir/final.odb
write_def     $pnr_dir/final.def
write_verilog $pnr_dir/final.v
