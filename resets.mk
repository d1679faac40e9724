# ---------------------------------------------------------------------------
# resets.mk : resets swept across both clocks and the handshake
# ---------------------------------------------------------------------------
RESETS_DIR    ?= $(CHECKS_ROOT)/resets
RESETS_MODELS  = $(wildcard macros/*.sv)

.PHONY: resets test-resets

resets: tb/reset_tb.sv $(RTL_FILES) $(RESETS_MODELS)
	@$(call sim_list,$(RESETS_DIR)/rtl.f,$(RESETS_MODELS) $(RTL_FILES) tb/reset_tb.sv)
	@$(call sim_gates,reset_tb,$(RESETS_DIR)/rtl.f) > $(RESETS_DIR)/rtl.log 2>&1; \
	    status=$$?; grep -E "^NOTE" $(RESETS_DIR)/rtl.log; \
	    $(call check_verdict,RESETS,$(RESETS_DIR)/rtl.log,resets across the handshake)

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# $(call plant_fault,NAME,FILE,EDIT) copies the RTL to RESETS_DIR/NAME,
# applies the sed edit to FILE there and runs the bench on the copy, leaving
# its exit code in status. An edit that changes nothing stops the test.
plant_fault = rm -rf $(RESETS_DIR)/$(1) && mkdir -p $(RESETS_DIR)/$(1) && cp $(RTL_FILES) $(RESETS_DIR)/$(1)/ && \
    sed -i $(3) $(RESETS_DIR)/$(1)/$(2) && \
    { ! cmp -s rtl/$(2) $(RESETS_DIR)/$(1)/$(2) || { echo "$(1): the planted fault did not apply"; exit 1; }; } && \
    $(call sim_list,$(RESETS_DIR)/$(1).f,$(RESETS_MODELS) \
        $(addprefix $(RESETS_DIR)/$(1)/,$(notdir $(RTL_FILES))) tb/reset_tb.sv) && \
    { $(call sim_gates,reset_tb,$(RESETS_DIR)/$(1).f) > $(RESETS_DIR)/$(1).log 2>&1; status=$$?; }

# $(call caught,NAME,LOG,PATTERNS) passes when the run failed and its log
# holds an ERROR line for every pattern.
caught = missing=""; \
    for pattern in $(3); do grep -qE "^ERROR .*$$pattern" $(2) || missing="$$missing '$$pattern'"; done; \
    if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "$(1): failed, as it must"; \
    else echo "$(1): not caught (exit $$status, no error for$$missing)"; exit 1; fi

# Two faults: the synchroniser output wired straight to the synchronous
# resets, as before the retiming stage, and a reset put back on the response
# data. The first must break the alignment of both reset nets, the second the
# response's stability and the value that a read returns across a core reset.
test-resets: tb/reset_tb.sv $(RTL_FILES) $(RESETS_MODELS)
	@$(call plant_fault,unaligned,nlc_rst_sync.sv,"s/^\(\s*assign rst\s*=\s*\)aligned;/\1rst_now;/"); \
	    $(call caught,resets with an unaligned reset,$(RESETS_DIR)/unaligned.log, \
	        "u_dut.rst changed to . [0-9]+ ps after a rising clk edge" \
	        "u_dut.reg_rst changed to . [0-9]+ ps after a rising reg_clk edge")
	@$(call plant_fault,response_reset,nlc_regs.sv,"s/^\(\s*\)if (answer) begin/\1if (rst) begin\n\1  response_rdata <= '0;\n\1end else if (answer) begin/"); \
	    $(call caught,resets with a reset on the response data,$(RESETS_DIR)/response_reset.log, \
	        "response changed .* while the acknowledge level was high" \
	        "answered with err 0 rdata 00000000. expected rs_err or the value")
