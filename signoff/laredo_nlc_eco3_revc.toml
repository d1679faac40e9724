# ---------------------------------------------------------------------------
# laredo_nlc_eco3_revc.toml : sign-off configuration of ECO 3 on revision C
# ---------------------------------------------------------------------------
include = "signoff/laredo_nlc_revc.limits.toml"
design  = "eco/design_eco3_revc.json"

# The mended RTL copy's synthesis is the reference of the equivalence
# check, and the layout is the base's released database with the edit.
[files]
synth = "build/eco3/revc/synth/laredo_nlc_remapped.v"
def   = "build/eco3/revc/pnr/final.def"
gds   = "build/eco3/revc/pnr/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The typical view is a run-time copy without the macros' own power (made
# by scripts/macro_power_liberty.py), so the 3 mW given for each is its whole
# power in the drop analysis.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib   = { typical = "build/revc/macros/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib   = { typical = "build/revc/macros/fakeregfile_64x64.lib" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Activity of the sustained traffic alone, between the figures that the
# workload run prints. The supplies are fed over the M7 straps, which are the
# block's pins.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# The standard cells' power at the workload, 10% below ECO 2's. Run e02 of
# ECO 2's layout gave power_mw 48.7285 (runs/signoff.csv) and macro_power_mw
# 30.1392, so its cells took 18.5893 mW, and 0.9 x 18.5893 = 16.730 mW.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 16.730

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous assertion, release through the reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "the register handshake's request and acknowledge levels and the core-ready level, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.request_write", "u_regport.request_wdata", "u_regport.request_address"]
to     = ["u_regs.command_write", "u_regs.command_wdata", "u_regs.command_address"]
reason = "held from before the request level rises until the acknowledge is seen; the core loads them on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_rdata", "u_regs.response_error"]
to     = ["u_regport.own_rdata", "u_regport.rdata_stage", "u_regport.err_stage", "u_regport.own_error"]
reason = "held from before the acknowledge level rises until the request falls; the port takes them on the synchronised acknowledge"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
[[extra_bench]]
top      = "chain_tb"
files    = ["build/eco3/revc/bench/tb/chain_tb.sv"]
plusargs = ["+test=chain +version=05"]

# A LATENCY write in traffic restarts the delay buffer's fill, whose gate
# must open for the restart; the locked cases write LATENCY only before an
# idle gap longer than the refill.
[[extra_bench]]
top      = "revc_gates_tb"
files    = ["tb/revc_gates_tb.sv"]
plusargs = ["+test=fill_restart"]

# The rs_ pins change only at rising reg_clk edges while reg_rst_n falls at
# every phase, and two copies with skewed seam nets take each transfer whole
# or not at all.
[[extra_bench]]
top      = "rs_reset_tb"
files    = ["tb/rs_reset_tb.sv"]
plusargs = ["+test=pin_phase", "+test=seam_skew"]

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "nlc_regs"
text   = ["default: begin"]
reason = "the access sequence state holds one of its five coded values from reset on, so no input reaches the default arm"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------
# A metal-only change: no cell is added, removed, moved or resized, fill
# included, and the layers above M4 with their vias stay as released.
[frozen]
start  = "build/revc/pnr/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6", "V7"]
reason = "ECO 3 moves three pins and reroutes their three nets in M1 to M4, on the base's released layout"

# Planned size of the edit: three nets of the base
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# The bench checks that out_valid is low at every falling clk edge while
# rst_n is low. With the unretimed reset taken out of out_valid, only the
# clocked reset of the valid registers pulls it low, an edge or two after
# the assertion, and test=core_reset must fail.
# The rs_ gates put back on the synchroniser's output: the pins change
# between edges, and test=pin_phase must fail.
[[fault]]
name  = "eco3_unretimed_forcing"
build = "make eco3-rtl && patch -R -p2 -d build/eco3/revc/rtl < eco/eco3_rs_retimed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/out_valid_clocked_reset.patch"
build = "make eco3-rtl"
fails = "bench:run/test=core_reset,cases=cases"

# A set in the cycle of a STATUS read must survive the read's clear, and a
# core reset must clear both bits. Each patch applies to the mended copy
# of the RTL, so it is planted after make builds that copy.
[[fault]]
name  = "eco2_clear_beats_set"
build = "make eco3-rtl && patch -p2 -d build/eco3/revc/rtl < tests/faults/eco2_clear_beats_set.patch"
fails = "bench:run/test=status,cases=cases"

[[fault]]
name  = "eco2_reset_keeps_bit"
build = "make eco3-rtl && patch -p2 -d build/eco3/revc/rtl < tests/faults/eco2_reset_keeps_bit.patch"
fails = "bench:run/test=core_reset,cases=cases"

# A new gate held closed: the register bank's decode gate never opens, so
# no access gets its answer.
[[fault]]
name  = "revc_gate_stuck_off"
build = "make eco3-rtl && patch -p2 -d build/eco3/revc/rtl < tests/faults/revc_gate_stuck_off.patch"
fails = "bench:run/test=status,cases=cases"

# One entry of each ring left unwritten outside reset: every few groups
# leave the ring as 0 or as a stale value.
[[fault]]
name  = "revc_ring_stale_entry"
build = "make eco3-rtl && patch -p2 -d build/eco3/revc/rtl < tests/faults/revc_ring_stale_entry.patch"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
name  = "revc_ring_ta_stale_window"
build = "make eco3-rtl && patch -p2 -d build/eco3/revc/rtl < tests/faults/revc_ring_ta_stale_window.patch"
fails = "bench:run/test=asperity,cases=cases"

[[fault]]
name  = "revc_ring_baseline_stale_carry"
build = "make eco3-rtl && patch -p2 -d build/eco3/revc/rtl < tests/faults/revc_ring_baseline_stale_carry.patch"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
name  = "revc_ring_asym_stale_sample"
build = "make eco3-rtl && patch -p2 -d build/eco3/revc/rtl < tests/faults/revc_ring_asym_stale_sample.patch"
fails = "bench:run/test=workload,cases=cases"
