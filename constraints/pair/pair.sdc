# ---------------------------------------------------------------------------
# pair.sdc : constraints of the abutted pair shared by the modes
# ---------------------------------------------------------------------------
# The mode file sets mode, core_period and reg_clk_period (ps) and
# scan_enable.

# Every pattern of a query must find something, or the run stops.
proc matched {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [get_$kind $pattern]
        if {![llength $objects]} {
            error "constraint query get_$kind $pattern matches nothing"
        }
        lappend found {*}$objects
    }
    return $found
}

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Each copy's core clock comes from its own actuator's timing recovery, so
# clk_n and clk_s have unrelated phases in func. No path joins them, and
# none is grouped away: a path found between them is a fault. In shift the
# three are one tester clock.
create_clock -name clk_n   -period $core_period    [matched ports n_clk]
create_clock -name clk_s   -period $core_period    [matched ports s_clk]
create_clock -name reg_clk -period $reg_clk_period [matched ports {n_reg_clk s_reg_clk}]

# ---------------------------------------------------------------------------
# Interface reference
# ---------------------------------------------------------------------------
# A copy's port budgets count from the mean clock arrival at its registers,
# which the chip's tree balances with the front end, the detector and the
# register master. Read flat, the copies' registers give that arrival. Read
# as timing models, they hide it, so each interface is timed from a virtual
# clock at the reference edge, and each copy's clock reaches its pins early
# by the copy's own mean arrival at this corner, from revision C's sign-off.
set copies_flat [get_property [matched cells u_north] is_hierarchical]
if {$copies_flat} {
    set interface_clocks {clk_n clk_s reg_clk}
} else {
    set interface_clocks {clk_n_port clk_s_port reg_clk_port}
    create_clock -name clk_n_port   -period $core_period
    create_clock -name clk_s_port   -period $core_period
    create_clock -name reg_clk_port -period $reg_clk_period

    source constraints/pair/copy_arrival.tcl
    set corner [lindex [split $::env(SIGNOFF_CORNER) _] 0]
    set_clock_latency -source [expr {-$copy_arrival(clk,$mode,$corner)}]     [matched clocks {clk_n clk_s}]
    set_clock_latency -source [expr {-$copy_arrival(reg_clk,$mode,$corner)}] [matched clocks reg_clk]
}

set_clock_uncertainty -setup 28 [matched clocks [concat {clk_n clk_s reg_clk} $interface_clocks]]
set_clock_uncertainty -hold  8  [matched clocks [concat {clk_n clk_s reg_clk} $interface_clocks]]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------
# Functional capture (0) or scan shift (1) in both copies
set_case_analysis $scan_enable [matched ports {n_scan_en s_scan_en}]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------
set clock_ports [matched ports {n_clk s_clk n_reg_clk s_reg_clk}]
set data_inputs [matched ports {n_rst_n n_reg_rst_n n_scan_en n_adc_* n_dec_*
                                s_rst_n s_reg_rst_n s_scan_en s_adc_* s_dec_* rn_* scan_in*}]
set outputs     [matched ports {n_out_* s_out_* rs_* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $outputs

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
if {$copies_flat} {
    set north_edge    [at_mean_arrival clk_n]
    set south_edge    [at_mean_arrival clk_s]
    set register_edge [at_mean_arrival reg_clk]
} else {
    set north_edge    {-clock clk_n_port}
    set south_edge    {-clock clk_s_port}
    set register_edge {-clock reg_clk_port}
}

if {$mode eq "func"} {
    set sample_in_ps   380
    set decision_in_ps 470
    set sample_out_ps  420
    set chain_in_ps    1800
    set chain_out_ps   1800
} else {
    set sample_in_ps   [expr {0.45 * $core_period}]
    set decision_in_ps [expr {0.45 * $core_period}]
    set sample_out_ps  [expr {0.45 * $core_period}]
    set chain_in_ps    [expr {0.45 * $reg_clk_period}]
    set chain_out_ps   [expr {0.45 * $reg_clk_period}]
}
set core_other_ps     [expr {0.45 * $core_period}]
set register_other_ps [expr {0.45 * $reg_clk_period}]

# Samples, decisions and samples out of each copy
foreach {prefix edge} [list n $north_edge s $south_edge] {
    set samples_in   [matched ports [list ${prefix}_adc_a_data* ${prefix}_adc_b_data*]]
    set decisions_in [matched ports [list ${prefix}_dec_a_bits* ${prefix}_dec_b_bits* ${prefix}_dec_valid]]
    set samples_out  [matched ports [list ${prefix}_out_a_* ${prefix}_out_b_* ${prefix}_out_valid]]
    set_input_delay  {*}$edge -max $sample_in_ps   $samples_in
    set_input_delay  {*}$edge -min 0               $samples_in
    set_input_delay  {*}$edge -max $decision_in_ps $decisions_in
    set_input_delay  {*}$edge -min 0               $decisions_in
    set_output_delay {*}$edge -max $sample_out_ps  $samples_out
    set_output_delay {*}$edge -min 0               $samples_out
    set_input_delay  {*}$edge -max $core_other_ps  [matched ports [list ${prefix}_rst_n ${prefix}_scan_en]]
    set_input_delay  {*}$edge -min 0               [matched ports [list ${prefix}_rst_n ${prefix}_scan_en]]
}

# Register chain in at the north copy and out at the south copy
set_input_delay  {*}$register_edge -max $chain_in_ps  [matched ports rn_*]
set_input_delay  {*}$register_edge -min 0             [matched ports rn_*]
set_output_delay {*}$register_edge -max $chain_out_ps [matched ports rs_*]
set_output_delay {*}$register_edge -min 0             [matched ports rs_*]
set_input_delay  {*}$register_edge -max $register_other_ps [matched ports {n_reg_rst_n s_reg_rst_n}]
set_input_delay  {*}$register_edge -min 0                  [matched ports {n_reg_rst_n s_reg_rst_n}]

# Scan chains 0 to 7 enter on the north copy's core clock and leave on the
# south copy's; chain 8 is on reg_clk at both ends.
set chains_in  [matched ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chains_out [matched ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$north_edge -max $core_other_ps $chains_in
set_input_delay  {*}$north_edge -min 0              $chains_in
set_output_delay {*}$south_edge -max $core_other_ps $chains_out
set_output_delay {*}$south_edge -min 0              $chains_out
set_input_delay  {*}$register_edge -max $register_other_ps [matched ports scan_in[8]]
set_input_delay  {*}$register_edge -min 0                  [matched ports scan_in[8]]
set_output_delay {*}$register_edge -max $register_other_ps [matched ports scan_out[8]]
set_output_delay {*}$register_edge -min 0                  [matched ports scan_out[8]]
