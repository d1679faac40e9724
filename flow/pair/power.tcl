# ---------------------------------------------------------------------------
# power.tcl : the chip's grid over the pair, V7 to M9
# ---------------------------------------------------------------------------
set pnr_dir $::env(PAIR_PNR_DIR)
set_thread_count $::env(THREADS)
read_db $pnr_dir/1_floorplan.odb

add_global_connection -net VDD -inst_pattern {^u_(north|south)$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_(north|south)$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Straps
# ---------------------------------------------------------------------------
# M9 runs at the copies' 10.8 um strap pitch, VSS centred on each VSS M7
# strap and VDD half a pitch on. M8 pairs repeat nine times in each copy
# (10.26 um), so both copies see the same grid and none crosses the seam,
# where the M7 straps end.
define_pdn_grid -name chip -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 1.0 -pitch 10.26 -offset 3.83
add_pdn_stripe -grid chip -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8  -offset 3.08
# pdngen's own V8 arrays break the cut spacing, so their pitch is given.
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
# V7 joins each copy's M7 straps, its supply pins, to the M8 straps above.
define_pdn_grid -name copies -macro -instances {u_north u_south} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid copies -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $pnr_dir/2_power.odb
write_def $pnr_dir/2_power.def
