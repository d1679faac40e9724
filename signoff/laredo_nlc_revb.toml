# ---------------------------------------------------------------------------
# laredo_nlc_revb.toml : sign-off configuration of revision B
# ---------------------------------------------------------------------------
include = "signoff/laredo_nlc_revb.limits.toml"
design  = "design_revb.json"

[files]
synth = "build/revb/synth/laredo_nlc.v"
def   = "build/revb/pnr/final.def"
gds   = "build/revb/pnr/final.gds"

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
lib   = { typical = "build/revb/macros/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib   = { typical = "build/revb/macros/fakeregfile_64x64.lib" }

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
# The chain bench reads the ID's version field from +version, 0x02 unless told.
[[extra_bench]]
top      = "chain_tb"
files    = ["tb/chain_tb.sv"]
plusargs = ["+test=chain +version=03"]

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "nlc_regs"
text   = ["default: begin"]
reason = "the access sequence state holds one of its five coded values from reset on, so no input reaches the default arm"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# The bench checks that out_valid is low at every falling clk edge while
# rst_n is low. With the unretimed reset taken out of out_valid, only the
# clocked reset of the valid registers pulls it low, an edge or two after
# the assertion, and test=core_reset must fail.
[[fault]]
patch = "tests/faults/out_valid_clocked_reset.patch"
build = "make revb-rtl"
fails = "bench:run/test=core_reset,cases=cases"
