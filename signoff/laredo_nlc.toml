# ---------------------------------------------------------------------------
# laredo_nlc.toml : sign-off configuration of the macro
# ---------------------------------------------------------------------------
include = "signoff/laredo_nlc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/laredo_nlc.v"
def   = "build/flow/pnr/final.def"
gds   = "build/flow/pnr/final.gds"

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
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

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

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
[[extra_bench]]
top      = "chain_tb"
files    = ["tb/chain_tb.sv"]
plusargs = ["+test=chain"]
