# ---------------------------------------------------------------------------
# flat_copies.sdc : copies' own constraints for flat timing of the pair
# ---------------------------------------------------------------------------
# Read after the pair's mode file (func.sdc or shift.sdc), which sets mode
# and defines matched.

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------
# The mode file holds n_scan_en and s_scan_en at 1 in shift, and inside each
# copy they also drive every clock gate's test enable. OpenSTA passes no
# clock edge through a gate whose test enable is held at 1, so the registers
# behind the gates, chain ends at the seam among them, would go untimed. The
# ports are released here and only the scan flip-flops' scan enable pins are
# held, which leaves the gates' test enables free.
if {$mode eq "shift"} {
    unset_case_analysis [matched ports {n_scan_en s_scan_en}]
    set scan_flops [get_cells -filter "ref_name =~ SDFH*" {u_north/* u_south/*}]
    if {![llength $scan_flops]} {
        error "no scan flip-flop found in u_north or u_south"
    }
    # Scan shift in every scan flip-flop of both copies
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ---------------------------------------------------------------------------
# Register files
# ---------------------------------------------------------------------------
# The register files have a typical view only, so their arcs carry 10%.
set register_files [matched lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# ---------------------------------------------------------------------------
# Crossings between each copy's core clock and reg_clk
# ---------------------------------------------------------------------------
# A copy's crossings are bounded to one functional core period without clock
# latency in both modes, as in the copy's own constraints, although the
# pair's shift file sets the core clock to 10 ns.
set crossing_ps 941

foreach {copy core_clock} {u_north clk_n u_south clk_s} {
    set sync_inputs   [matched pins $copy/*u_sync_*.meta*/D]
    set held_request  [matched cells $copy/u_regport.request_*]
    set held_response [matched cells $copy/u_regs.response_*]

    # Request, acknowledge and ready levels must settle within one core
    # period at the first stage of their synchroniser.
    set_max_delay $crossing_ps -ignore_clock_latency -to $sync_inputs
    # No hold relation exists between asynchronous edges at a synchroniser.
    set_false_path -hold -to $sync_inputs

    # Address, write data and direction stay held in the port while the
    # request is up, and the core reads them only after it has synchronised.
    set_max_delay $crossing_ps -ignore_clock_latency -from $held_request -to [matched clocks $core_clock]
    # The held request word is stable when read, so hold has no meaning here.
    set_false_path -hold -from $held_request -to [matched clocks $core_clock]

    # Read data and error stay held in the bank while the acknowledge is up,
    # and the port reads them only after it has synchronised.
    set_max_delay $crossing_ps -ignore_clock_latency -from $held_response -to [matched clocks reg_clk]
    # The held response word is stable when read, so hold has no meaning here.
    set_false_path -hold -from $held_response -to [matched clocks reg_clk]
}
