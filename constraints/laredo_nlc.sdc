# ---------------------------------------------------------------------------
# laredo_nlc.sdc : constraints shared by the timing modes
# ---------------------------------------------------------------------------
# The mode file sets mode, core_period (the functional core period of the
# speed grade), clk_period and reg_clk_period (ps) and scan_enable.

# Every pattern of a query must find something, or the run stops, so that a
# renamed port or register never leaves a constraint silently unapplied.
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
create_clock -name clk     -period $clk_period     [matched ports clk]
create_clock -name reg_clk -period $reg_clk_period [matched ports reg_clk]

set_clock_uncertainty -setup 28 [matched clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [matched clocks {clk reg_clk}]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------
# Functional capture (0) or scan shift (1) in the scan flops. In shift the
# test enable also opens every clock gate.
set_case_analysis $scan_enable [matched ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------
set clock_ports [matched ports {clk reg_clk}]
set data_inputs [matched ports {rst_n reg_rst_n scan_en adc_* dec_* rn_* scan_in*}]
set outputs     [matched ports {out_* rs_* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $outputs

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their arcs carry 10%.
set register_files [matched lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Budgets of the fixed interfaces (func) or 45% of the clock (shift)
if {$mode eq "func"} {
    set sample_in_ps    380
    set decision_in_ps  470
    set sample_out_ps   420
    set chain_in_ps     1800
    set chain_out_ps    1800
} else {
    set sample_in_ps    [expr {0.45 * $clk_period}]
    set decision_in_ps  [expr {0.45 * $clk_period}]
    set sample_out_ps   [expr {0.45 * $clk_period}]
    set chain_in_ps     [expr {0.45 * $reg_clk_period}]
    set chain_out_ps    [expr {0.45 * $reg_clk_period}]
}
set core_other_ps     [expr {0.45 * $clk_period}]
set register_other_ps [expr {0.45 * $reg_clk_period}]

# West samples
set_input_delay  {*}$core_edge -max $sample_in_ps   [matched ports {adc_a_data* adc_b_data*}]
set_input_delay  {*}$core_edge -min 0               [matched ports {adc_a_data* adc_b_data*}]

# East decisions and samples out
set_input_delay  {*}$core_edge -max $decision_in_ps [matched ports {dec_a_bits* dec_b_bits* dec_valid}]
set_input_delay  {*}$core_edge -min 0               [matched ports {dec_a_bits* dec_b_bits* dec_valid}]
set_output_delay {*}$core_edge -max $sample_out_ps  [matched ports {out_a_* out_b_* out_valid}]
set_output_delay {*}$core_edge -min 0               [matched ports {out_a_* out_b_* out_valid}]

# North and south register chain
set_input_delay  {*}$register_edge -max $chain_in_ps  [matched ports rn_*]
set_input_delay  {*}$register_edge -min 0             [matched ports rn_*]
set_output_delay {*}$register_edge -max $chain_out_ps [matched ports rs_*]
set_output_delay {*}$register_edge -min 0             [matched ports rs_*]

# Resets and test ports; chains 0 to 7 shift on clk, chain 8 on reg_clk
set core_test_inputs [matched ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [matched ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max $core_other_ps     $core_test_inputs
set_input_delay  {*}$core_edge -min 0                  $core_test_inputs
set_output_delay {*}$core_edge -max $core_other_ps     $core_test_outputs
set_output_delay {*}$core_edge -min 0                  $core_test_outputs
set_input_delay  {*}$register_edge -max $register_other_ps [matched ports {reg_rst_n scan_in[8]}]
set_input_delay  {*}$register_edge -min 0                  [matched ports {reg_rst_n scan_in[8]}]
set_output_delay {*}$register_edge -max $register_other_ps [matched ports scan_out[8]]
set_output_delay {*}$register_edge -min 0                  [matched ports scan_out[8]]

# ---------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ---------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing is bounded to one functional
# core period without clock latency, in both modes, and its hold check is cut,
# never grouped away.
set crossing_ps     $core_period
set sync_inputs     [matched pins *u_sync_*.meta*/D]
set held_request    [matched cells {u_regport.request_*}]
set held_response   [matched cells {u_regs.response_*}]

# Request, acknowledge and ready levels must settle within one core period at
# the first stage of their synchroniser (nlc_sync instances are named u_sync_*).
set_max_delay $crossing_ps -ignore_clock_latency -to $sync_inputs
# No hold relation exists between asynchronous edges at a synchroniser.
set_false_path -hold -to $sync_inputs

# Address, write data and direction stay held in the port while the request is
# up, and the core reads them only after the request has synchronised.
set_max_delay $crossing_ps -ignore_clock_latency -from $held_request -to [matched clocks clk]
# The held request word is stable when read, so hold has no meaning here.
set_false_path -hold -from $held_request -to [matched clocks clk]

# Read data and error stay held in the bank while the acknowledge is up, and
# the port reads them only after the acknowledge has synchronised.
set_max_delay $crossing_ps -ignore_clock_latency -from $held_response -to [matched clocks reg_clk]
# The held response word is stable when read, so hold has no meaning here.
set_false_path -hold -from $held_response -to [matched clocks reg_clk]
