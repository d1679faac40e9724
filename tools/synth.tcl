# ---------------------------------------------------------------------------
# synth.tcl : gatesyn script from RTL to ASAP7 gates
# ---------------------------------------------------------------------------
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Slow corner, LVT first. The first library sets the units, the flops and the
# clock cells, and the other flavours serve late paths.
foreach lib $env(LIBS_SS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)

# The layout's list, which also bars scan flops (the swap after the floorplan
# brings them) and clock gates (only the RTL instantiates them)
set_dont_use $env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Design and register rules
# ---------------------------------------------------------------------------
# Registers keep their polarity and names and none is merged or dropped for
# being constant, so that the RTL check can pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $env(DESIGN) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $env(SDC_FILE)

# Derates as at sign-off, and SLVT priced up so that it serves late paths
# only. A speed grade may set its own price (SYNTH_LEAK_PRICE) and effort
# (SYNTH_EFFORT); without them the part's settings hold.
set leak_price 0.3
if {[info exists env(SYNTH_LEAK_PRICE)] && $env(SYNTH_LEAK_PRICE) ne ""} {
    set leak_price $env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list derate 0.05 leak_price $leak_price]

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages

report_results               > $out/results.txt
report_cell_usage            > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/$env(DESIGN).v
