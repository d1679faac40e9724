# ---------------------------------------------------------------------------
# laredo_nlc_eco1.toml : sign-off configuration of ECO 1
# ---------------------------------------------------------------------------
include = "signoff/laredo_nlc.limits.toml"
design  = "eco/design.json"

# The patched RTL copy's synthesis is the reference of the equivalence
# check, and the layout is release 1.0's final database with the edit.
[files]
synth = "build/eco1/synth/laredo_nlc.v"
def   = "build/eco1/pnr/final.def"
gds   = "build/eco1/pnr/final.gds"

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
lib   = { typical = "build/flow/macros/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib   = { typical = "build/flow/macros/fakeregfile_64x64.lib" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Activity of the sustained traffic alone, between the figures that the
# workload run prints. The supplies are fed over the M7 straps, which are the
# block's pins.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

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
files    = ["tb/chain_tb.sv"]
plusargs = ["+test=chain"]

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
# The edit replaces one AO32 by six new cells beside err_stage, whose
# fillers alone make way. Nothing else may change.
[frozen]
start  = "build/flow/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_46276_"]
reason = "_46276_ is the AO32 of err_stage/D that the ECO replaces with the select of two XOR2s"

# Planned size of the edit
[[goal]]
figure = "cells_added"
max    = 6

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 13

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# The bench checks that out_valid is low at every falling clk edge while
# rst_n is low. With the unretimed reset taken out of out_valid, only the
# clocked reset of the valid registers pulls it low, an edge or two after
# the assertion, and test=core_reset must fail.
[[fault]]
patch = "tests/faults/out_valid_clocked_reset.patch"
build = "make eco1-rtl"
fails = "bench:run/test=core_reset"
