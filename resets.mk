# ---------------------------------------------------------------------------
# resets.mk : resets swept across both clocks and the handshake
# ---------------------------------------------------------------------------
RESETS_DIR    ?= $(CHECKS_ROOT)/resets
RESETS_BENCH  ?= tb/reset_tb.sv
RESETS_MODELS  = $(wildcard macros/*.sv)

.PHONY: resets test-resets

resets: $(RESETS_BENCH) $(RTL_FILES) $(RESETS_MODELS)
	@$(call sim_list,$(RESETS_DIR)/rtl.f,$(RESETS_MODELS) $(RTL_FILES) $(RESETS_BENCH) +period_ns=$(BENCH_PERIOD_NS))
	@$(call sim_gates,reset_tb,$(RESETS_DIR)/rtl.f) > $(RESETS_DIR)/rtl.log 2>&1; \
	    status=$$?; grep -E "^NOTE" $(RESETS_DIR)/rtl.log; \
	    $(call check_verdict,RESETS,$(RESETS_DIR)/rtl.log,resets across the handshake)

# ---------------------------------------------------------------------------
# The same sweep on the final netlist
# ---------------------------------------------------------------------------
# The final netlist (ECO 1's for the part at 941 ps, the grade's at 833 ps)
# with the kit's cell models, run with zero delay: the models' specify blocks
# are off, so each clock edge reaches every flop through the clock tree in
# the same time step. The sweep is the RTL run's, trial for trial; the
# alignment and payload checks, which watch nets inside the RTL, are left
# out (RESET_TB_NETLIST), and the pins are judged as in the RTL run. Fill
# and tap cells, which have no pins, are dropped from the copy.
RESETS_NETLIST ?= $(FINAL_DIR)/final.v

.PHONY: resets-netlist

resets-netlist: $(RESETS_BENCH) tb/nlc_bench_common.svh $(RESETS_NETLIST) $(XCHECK_MACROS) $(XCHECK_CELL_COPIES)
	@test $(words $(XCHECK_CELLS)) -eq $(words $(XCHECK_CELL_GROUPS)) \
	    || { echo "cell models missing in $(XCHECK_CELL_DIR)"; exit 1; }
	@mkdir -p $(RESETS_DIR)
	@awk '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_\\.\[\]]+ \(\);$$/ { dropped++; next } { print } \
	    END { print "// " dropped " physical cells without pins dropped from the layout netlist" }' \
	    $(RESETS_NETLIST) > $(RESETS_DIR)/netlist.v
	@echo "$(RESETS_NETLIST): $$(tail -n 1 $(RESETS_DIR)/netlist.v | cut -c4-)"
	@$(call sim_list,$(RESETS_DIR)/netlist.f,+define+RESET_TB_NETLIST $(XCHECK_CELLS) $(XCHECK_CELL_COPIES) \
	    $(XCHECK_MACROS) $(RESETS_DIR)/netlist.v $(RESETS_BENCH) +period_ns=$(BENCH_PERIOD_NS))
	@$(call sim_gates,reset_tb,$(RESETS_DIR)/netlist.f) > $(RESETS_DIR)/netlist.log 2>&1; \
	    status=$$?; grep -E "^(NOTE|clk period)" $(RESETS_DIR)/netlist.log; \
	    $(call check_verdict,RESETS,$(RESETS_DIR)/netlist.log,resets across the handshake on $(RESETS_NETLIST))

# A copy of the netlist whose rs_err output buffer is fed 0 must fail the
# sweep: a request refused in a core reset then reads as served with 0.
.PHONY: test-resets-netlist

test-resets-netlist: $(RESETS_BENCH) tb/nlc_bench_common.svh $(RESETS_NETLIST) $(XCHECK_MACROS) $(XCHECK_CELL_COPIES)
	@rm -rf $(RESETS_DIR)/netlist_cut && mkdir -p $(RESETS_DIR)/netlist_cut
	@awk '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_\\.\[\]]+ \(\);$$/ { next } \
	    NR > 1 { if ($$0 ~ /^ *\.Y\(rs_err\)\);$$/ && sub(/\(\.A\([^()]*\),$$/, "(.A(1'"'"'b0),", held)) cut++; print held } \
	    { held = $$0 } END { print held; if (cut != 1) { print "rs_err buffer not found" > "/dev/stderr"; exit 1 } }' \
	    $(RESETS_NETLIST) > $(RESETS_DIR)/netlist_cut/netlist.v
	@$(call sim_list,$(RESETS_DIR)/netlist_cut.f,+define+RESET_TB_NETLIST $(XCHECK_CELLS) $(XCHECK_CELL_COPIES) \
	    $(XCHECK_MACROS) $(RESETS_DIR)/netlist_cut/netlist.v $(RESETS_BENCH) +period_ns=$(BENCH_PERIOD_NS))
	@$(call sim_gates,reset_tb,$(RESETS_DIR)/netlist_cut.f) > $(RESETS_DIR)/netlist_cut.log 2>&1; status=$$?; \
	    grep -E "^ERROR" $(RESETS_DIR)/netlist_cut.log | head -n 3; grep -E "^NOTE [0-9]+ errors" $(RESETS_DIR)/netlist_cut.log; \
	    if [ $$status -ne 0 ] && grep -q "^RESETS FAIL" $(RESETS_DIR)/netlist_cut.log \
	        && grep -qE "^NOTE [0-9]+ errors of register traffic" $(RESETS_DIR)/netlist_cut.log; then \
	        echo "resets on a netlist with rs_err held at 0: failed, as it must"; \
	    else echo "resets on a netlist with rs_err held at 0: not caught (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------
# The benches' reset edge guard
# ---------------------------------------------------------------------------
# A build copy of the main bench whose shared include no longer keeps reset
# edges off the falling clk edges must stop on the guard at 833 ps, since
# resets driven on a falling edge then share its time step.
GUARD_DIR       = $(RESETS_DIR)/guard
GUARD_FALLING   = if (p == clk_low_ps || p == 0)
GUARD_RISING    = if (p == clk_low_ps)

.PHONY: test-reset-guard

test-reset-guard: tb/laredo_nlc_tb.sv tb/nlc_bench_common.svh $(BENCH_FILES)
	@rm -rf $(GUARD_DIR) && mkdir -p $(GUARD_DIR)/bench
	@cp tb/laredo_nlc_tb.sv $(GUARD_DIR)/bench/
	@sed 's/$(GUARD_FALLING)/$(GUARD_RISING)/' tb/nlc_bench_common.svh > $(GUARD_DIR)/bench/nlc_bench_common.svh
	@test "$$(diff tb/nlc_bench_common.svh $(GUARD_DIR)/bench/nlc_bench_common.svh | grep -c '^>')" -eq 1 \
	    || { echo "test-reset-guard: the copy does not differ from the include by the one line"; exit 1; }
	@$(call sim_bench,laredo_nlc_tb,$(GUARD_DIR)/obj,-I$(GUARD_DIR)/bench $(GUARD_DIR)/bench/laredo_nlc_tb.sv $(BENCH_FILES)) \
	    > $(GUARD_DIR)/build.log 2>&1 || { tail -n 30 $(GUARD_DIR)/build.log; exit 1; }
	@$(GUARD_DIR)/obj/laredo_nlc_tb +test=core_reset +period_ns=0.833 > $(GUARD_DIR)/core_reset.log 2>&1; status=$$?; \
	    grep -E "^ERROR" $(GUARD_DIR)/core_reset.log | head -n 3; \
	    if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $(GUARD_DIR)/core_reset.log \
	        && grep -qE "^ERROR [0-9]+ ps, reset edge race: rst_n (rising|falling) edge in the time step of a falling clk edge" $(GUARD_DIR)/core_reset.log; then \
	        echo "test-reset-guard: the bench without the falling-edge rule stopped on the guard at 833 ps, as it must"; \
	    else echo "test-reset-guard: the bench without the falling-edge rule was not stopped by the guard (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# $(call plant_fault,NAME,FILE,EDIT) copies the RTL to RESETS_DIR/NAME,
# applies the sed edit to FILE there and runs the bench on the copy, leaving
# its exit code in status. An edit that changes nothing stops the test.
plant_fault = rm -rf $(RESETS_DIR)/$(1) && mkdir -p $(RESETS_DIR)/$(1) && cp $(RTL_FILES) $(RESETS_DIR)/$(1)/ && \
    sed -i $(3) $(RESETS_DIR)/$(1)/$(2) && \
    { ! cmp -s $(filter %/$(2),$(RTL_FILES)) $(RESETS_DIR)/$(1)/$(2) || { echo "$(1): the planted fault did not apply"; exit 1; }; } && \
    $(call sim_list,$(RESETS_DIR)/$(1).f,$(RESETS_MODELS) \
        $(addprefix $(RESETS_DIR)/$(1)/,$(notdir $(RTL_FILES))) $(RESETS_BENCH) +period_ns=$(BENCH_PERIOD_NS)) && \
    { $(call sim_gates,reset_tb,$(RESETS_DIR)/$(1).f) > $(RESETS_DIR)/$(1).log 2>&1; status=$$?; }

# $(call caught,NAME,LOG,PATTERNS) passes when the run failed and its log
# holds an ERROR line for every pattern.
caught = missing=""; \
    for pattern in $(3); do grep -qE "^ERROR .*$$pattern" $(2) || missing="$$missing '$$pattern'"; done; \
    if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "$(1): failed, as it must"; \
    else echo "$(1): not caught (exit $$status, no error for$$missing)"; exit 1; fi

# The reset put back on the response data. Where the response registers sit
# behind a gate that the answer opens (revision C), the gate must open at
# the reset too, so revc.mk gives its own form.
RESPONSE_RESET_FAULT ?= "s/^\(\s*\)if (answer) begin/\1if (rst) begin\n\1  response_rdata <= '0;\n\1end else if (answer) begin/"

# Two faults: the synchroniser output wired straight to the synchronous
# resets, as before the retiming stage, and a reset put back on the response
# data. The first must break the alignment of both reset nets, the second the
# response's stability and the value that a read returns across a core reset.
test-resets: $(RESETS_BENCH) $(RTL_FILES) $(RESETS_MODELS)
	@$(call plant_fault,unaligned,nlc_rst_sync.sv,"s/^\(\s*assign rst\s*=\s*\)aligned;/\1rst_now;/"); \
	    $(call caught,resets with an unaligned reset,$(RESETS_DIR)/unaligned.log, \
	        "u_dut.rst changed to . [0-9]+ ps after a rising clk edge" \
	        "u_dut.reg_rst changed to . [0-9]+ ps after a rising reg_clk edge")
	@$(call plant_fault,response_reset,nlc_regs.sv,$(RESPONSE_RESET_FAULT)); \
	    $(call caught,resets with a reset on the response data,$(RESETS_DIR)/response_reset.log, \
	        "response changed .* while the acknowledge level was high" \
	        "answered with err 0 rdata 00000000. expected rs_err or the value")
