# ---------------------------------------------------------------------------
# laredo_nlc_pair.toml : sign-off configuration of the abutted pair
# ---------------------------------------------------------------------------
include = "signoff/laredo_nlc_pair.limits.toml"
design  = "design_pair.json"

# The top's own cells are the two copies.
cells = 2

# Each interface's virtual clock keeps the phase of its copy's clock.
related_clocks = [["clk_n", "clk_n_port"], ["clk_s", "clk_s_port"], ["reg_clk", "reg_clk_port"]]

[files]
synth = "build/pair/synth/laredo_nlc_pair.v"
def   = "build/pair/pnr/final.def"
gds   = "build/pair/pnr/final.gds"

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
# Revision C has a model for each mode, so shift is timed at corners of its
# own, whose kit cells are those of SS and FF and whose copies are the shift
# models. Every corner names the kit's three flavours, whose cells revision
# C's RTL instantiates, since the top itself uses none.
[[mode]]
name    = "func"
sdc     = ["constraints/pair/func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/pair/shift.sdc"]
corners = ["SS_shift", "FF_shift"]

[[corner]]
name = "SS"
role = "slow"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"]

[[corner]]
name = "TT"
role = "typical"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*"]

[[corner]]
name = "FF"
role = "fast"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2*.lib*"]

[[corner]]
name = "SS_shift"
role = "slow"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"]

[[corner]]
name = "FF_shift"
role = "fast"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2*.lib*"]

# The interfaces are timed from virtual clocks at the copies' mean register
# arrival (constraints/pair/pair.sdc), with the copies' own clocks and limits.
[[timing.clock]]
name           = ["clk_n_port", "clk_s_port"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["reg_clk_port"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_n_port", "clk_s_port", "reg_clk_port"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# The copies' mean clock arrival, written from the copy's own run (revision C with ECO 3)
[[rebuilt]]
committed = "constraints/pair/copy_arrival.tcl"
built     = "build/pair/constraints/copy_arrival.tcl"

# ---------------------------------------------------------------------------
# Copies and register files
# ---------------------------------------------------------------------------
[[macro]]
name = "laredo_nlc"
lef  = "build/eco3/revc/views/laredo_nlc.lef"
gds  = "build/eco3/revc/views/laredo_nlc.gds"
lib  = { SS = "build/eco3/revc/views/laredo_nlc_ss_func.lib", TT = "build/eco3/revc/views/laredo_nlc_tt_func.lib", FF = "build/eco3/revc/views/laredo_nlc_ff_func.lib", SS_shift = "build/eco3/revc/views/laredo_nlc_ss_shift.lib", FF_shift = "build/eco3/revc/views/laredo_nlc_ff_shift.lib" }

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
# Each copy draws its own sign-off run's power. The supplies are fed over
# the M9 straps, which are the pair's pins.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# Chains 0 to 7 leave the north copy on its core clock and enter the south
# copy on the other, so the seam joins clk_n to clk_s through the scan flops'
# scan inputs, which the copies' models time in every mode.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_north.scan_out"]
to     = ["u_south.scan_in"]
reason = "a scan path only: in func scan_en holds every scan flop on its functional input, so the south copy never takes scan_in, and no data joins the two core clocks"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_north.scan_out"]
to     = ["u_south.scan_in"]
reason = "in shift clk_n, clk_s and reg_clk are one tester clock, and the hop is timed as a synchronous path"
