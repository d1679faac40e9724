# ---------------------------------------------------------------------------
# grid_drop.tcl : static drop of the pair's grid
# ---------------------------------------------------------------------------
set pnr_dir  $::env(PAIR_PNR_DIR)
set out_dir  $::env(PAIR_DROP_DIR)
set copy_mw  $::env(PAIR_COPY_MW)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(PAIR_COPY_LEF)
read_def $pnr_dir/final.def
read_liberty $::env(PAIR_COPY_LIB)

# Layer resistance
# The platform gives M8 and M9 none, so they take the sign-off's 0.01 kohm
# per um at minimum width (0.4 ohm a square). The rest are the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Load
# Each copy draws its own sign-off run's power. The supplies enter at the
# analysis's own source points on the M9 straps, the pair's supply pins.
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach copy {u_north u_south} {
    set_pdnsim_inst_power -inst $copy -power [expr {$copy_mw / 1000.0}]
}

# Drop per rail
foreach net {VDD VSS} {
    analyze_power_grid -net $net \
        -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt
}
