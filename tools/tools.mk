# ---------------------------------------------------------------------------
# tools.mk : tool commands, options and tool-specific recipes
# ---------------------------------------------------------------------------
SYNTH     = gatesyn
PNR       = laypnr -no_splash -exit -threads $(THREADS)
SIM       = poppy sim
EQCHECK   = eqcheck

SYNTH_SCRIPT = tools/synth.tcl

# Options of the layout tool that OpenROAD lacks, sourced by the flow
export PNR_HOOKS = tools/pnr_hooks.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The RTL list is given on the command line from the rule's own value, since
# the exported one is the checks' list where a later level changes it.
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call timed,0_synth,RTL_FILES="$(RTL_FILES)" $(SYNTH) $(SYNTH_SCRIPT))

# The pair's top holds only the two copies, read from their RTL as black
# boxes. The tool needs an inverter, a buffer and a two-input gate in its
# library, so the kit's LVT ones are given.
PNR_PAIR        = laypnr -no_splash -exit -threads $(PAIR_THREADS)
PAIR_SYNTH_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

$(PAIR_NETLIST): $(PAIR_RTL) $(PAIR_COPY_RTL_FILES)
	@mkdir -p $(PAIR_SYNTH_DIR)
	$(call pair_step,0_synth,$(SYNTH) --top laredo_nlc_pair --blackbox laredo_nlc $(addprefix --lib ,$(PAIR_SYNTH_LIBS)) \
	    --threads $(PAIR_THREADS) -o $@ $(PAIR_COPY_RTL_FILES) $(wildcard macros/*.sv) $(PAIR_RTL))

# ---------------------------------------------------------------------------
# Equivalence check of the placed netlist against the RTL
# ---------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan outputs are
# taken off both sides and scan_en is held at 0, so the scan path is left to
# the shift simulation. Registers are compared free (mode settled) because
# synthesis drops register bits that reach no output, which the RTL keeps.
EQ_DIR     = $(BUILD)/eqcheck
EQ_NETLIST = $(PNR_DIR)/6_detail_place.v
comma     := ,
empty     :=
space     := $(empty) $(empty)

# The job goes to each proof through the environment.
export EQ_JOB
define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)'))]
coarse_cells: true
golden_x: free
mode: settled
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

.PHONY: equivalence eqcheck tools-present
equivalence: eqcheck

eqcheck: $(EQ_NETLIST) $(SYNTH_NETLIST) scripts/netlist_drop_ports.py
	$(call equivalence_proof,9_eqcheck,$(EQ_DIR),$(EQ_NETLIST),$(RTL_FILES),$(SYNTH_DIR)/stages)

# $(call equivalence_proof,LOG,FOLDER,NETLIST,RTL,STAGES) proves NETLIST
# equal to a reference built from the RTL files, with the stages of the
# netlist's synthesis as hints. Only exit 0 passes.
define equivalence_proof
	@rm -rf $(2) && mkdir -p $(2)/in
	@printf '%s\n' "$$EQ_JOB" > $(2)/job.yaml
	@cp -r $(5) $(2)/in/stages
	$(call timed,$(1), \
	    $(PYTHON) scripts/netlist_drop_ports.py $(3) $(2)/in/netlist.v --ports scan_out && \
	    $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBS_SS) $(MACRO_LIBS)) --remove-port scan_out \
	        --findings $(2)/in/ref.found -o $(2)/in/ref.v $(4) && \
	    cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml)
	@grep -h "Verdict" $(BUILD)/logs/$(1).log
endef

# $(call equivalence_refused,LOG,FOLDER,NETLIST,RTL,STAGES) passes only when
# the proof ends with exit 1, a difference found.
define equivalence_refused
	@rm -rf $(2) && mkdir -p $(2)/in
	@printf '%s\n' "$$EQ_JOB" > $(2)/job.yaml
	@cp -r $(5) $(2)/in/stages
	@mkdir -p $(BUILD)/logs
	@( $(PYTHON) scripts/netlist_drop_ports.py $(3) $(2)/in/netlist.v --ports scan_out && \
	    $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBS_SS) $(MACRO_LIBS)) --remove-port scan_out \
	        --findings $(2)/in/ref.found -o $(2)/in/ref.v $(4) && \
	    cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml ) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	grep -h "Verdict" $(BUILD)/logs/$(1).log; \
	if [ $$status -eq 1 ]; then echo "$(1): the proof found the difference (exit 1), as it must"; \
	else echo "$(1): the proof did not refuse the netlist (exit $$status, $(BUILD)/logs/$(1).log)"; exit 1; fi
endef

# Synthesis of another RTL copy into FOLDER: $(call synthesize_copy,LOG,FOLDER,RTL)
define synthesize_copy
	@rm -rf $(2) && mkdir -p $(2)
	$(call timed,$(1),SYNTH_DIR=$(2) RTL_FILES="$(3)" $(SYNTH) $(SYNTH_SCRIPT))
endef

# ---------------------------------------------------------------------------
# Simulation of a bench, compiled as a binary
# ---------------------------------------------------------------------------
# $(call sim_bench,TOP,FOLDER,FILES) builds FOLDER/TOP from FILES.
sim_bench = poppy verilate --binary --timing -Wno-fatal -j $(THREADS) --top-module $(1) -Mdir $(2) -o $(1) $(3)

# Run-time options of such a bench for random start values; the seed number
# follows the last one directly.
SIM_RANDOM_START = +verilator+rand+reset+2 +verilator+seed+

# ---------------------------------------------------------------------------
# Simulation of a gate netlist with the kit's cell models
# ---------------------------------------------------------------------------
# $(call sim_gates,TOP,FILE_LIST) runs at once, in four states, from X. The
# netlist has no timescale of its own, so one is given.
sim_gates = $(SIM) -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --top $(1) -f $(2)

# ---------------------------------------------------------------------------
# Presence of the tools
# ---------------------------------------------------------------------------
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

tools-present:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Sequential proof of one unit from a reset
# ---------------------------------------------------------------------------
# The candidate's files are synthesized at the unit and compared with a
# reference of the golden's files at the unit's ports, with registers free,
# from the reset held for the given ticks, so that a unit whose registers
# hold other states can still be proved equal. A target sets the unit:
#   UNIT_PROOF_TOP         module
#   UNIT_PROOF_PARAMETERS  name=value words for the top
#   UNIT_PROOF_CLOCK       clock inputs
#   UNIT_PROOF_RESET       name=level words of the reset
#   UNIT_PROOF_CYCLES      ticks for which the reset is held
#   UNIT_PROOF_CONSTANTS   name=value words of inputs held
unit_proof_map = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}
unit_proof_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

export UNIT_PROOF_JOB
define UNIT_PROOF_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(UNIT_PROOF_TOP)'
verilog_design2_top: '$(UNIT_PROOF_TOP)'
liberty_files: $(call unit_proof_list,$(LIBS_SS))
coarse_cells: true
golden_x: free
registers: free
mode: reset
reset: $(call unit_proof_map,$(UNIT_PROOF_RESET))
reset_cycles: $(UNIT_PROOF_CYCLES)
clock: $(call unit_proof_list,$(UNIT_PROOF_CLOCK))
constants: $(call unit_proof_map,$(UNIT_PROOF_CONSTANTS))
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# $(call unit_proof_run,FOLDER,GOLDEN,CANDIDATE) leaves the run's output in
# FOLDER.log and the checker's exit code in status. A netlist or reference
# that is not built stops the recipe, so that no other exit passes for the
# checker's.
define unit_proof_run
rm -rf $(1) && mkdir -p $(1)/in && printf '%s\n' "$$UNIT_PROOF_JOB" > $(1)/job.yaml; \
( $(SYNTH) --top $(UNIT_PROOF_TOP) $(addprefix -G,$(UNIT_PROOF_PARAMETERS)) $(addprefix --lib ,$(LIBS_SS)) \
      --same-polarity $(foreach cell,$(DONT_USE_CELLS),--dont-use '$(cell)') --stages $(1)/in/stages -o $(1)/in/netlist.v $(3) && \
  $(SYNTH) ref --top $(UNIT_PROOF_TOP) $(addprefix -G,$(UNIT_PROOF_PARAMETERS)) $(addprefix --lib ,$(LIBS_SS)) \
      --findings $(1)/in/ref.found -o $(1)/in/ref.v $(2) ) > $(1).log 2>&1 \
    || { tail -n 20 $(1).log; echo "$(1): the netlist or the reference was not built, see $(1).log"; exit 1; }; \
( cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml ) >> $(1).log 2>&1; status=$$?; \
grep -h "Verdict" $(1).log || echo "$(1): no verdict line, see $(1).log"
endef

# $(call unit_reset_proof,FOLDER,GOLDEN,CANDIDATE) passes only on exit 0.
define unit_reset_proof
	@$(call unit_proof_run,$(1),$(2),$(3)); \
	if [ $$status -ne 0 ]; then echo "$(1): not proved (exit $$status, $(1).log)"; exit 1; fi
endef

# $(call unit_reset_refused,FOLDER,GOLDEN,CANDIDATE) passes only when the
# proof ends with exit 1, a difference found.
define unit_reset_refused
	@$(call unit_proof_run,$(1),$(2),$(3)); \
	if [ $$status -eq 1 ]; then echo "$(1): the proof found the difference (exit 1), as it must"; \
	else echo "$(1): the proof did not refuse the candidate (exit $$status, $(1).log)"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Hints with registers moved to other flip-flops
# ---------------------------------------------------------------------------
# $(call moved_register_hints,STAGES,TABLE,FOLDER) copies the stages of a
# synthesis to FOLDER/stages, where the register ladder gives each register
# of TABLE (register and instance, tab-separated, with a header line) the
# instance that holds it in the layout, and lists the changed rows in
# FOLDER/moved.txt. Every register of the table must be a kept one of the
# ladder. The checker believes none of it, and a wrong instance only leaves
# its register undecided.
define moved_register_hints
	@rm -rf $(3)/stages $(3)/moved.txt && mkdir -p $(3) && cp -r $(1) $(3)/stages
	@awk -F'\t' -v OFS='\t' -v moved=$(3)/moved.txt.new \
	    'NR == FNR { if ($$1 !~ /^#/ && $$1 != "register") instance[$$1] = $$2; next } \
	    $$1 in instance && $$2 == "kept" { $$3 = instance[$$1]; done[$$1] = 1; print > moved } { print } \
	    END { for (register in instance) if (!(register in done)) { print "no kept register " register " in the ladder" > "/dev/stderr"; exit 1 } }' \
	    $(2) $(1)/ladder.txt > $(3)/stages/ladder.txt.new
	@mv $(3)/stages/ladder.txt.new $(3)/stages/ladder.txt && mv $(3)/moved.txt.new $(3)/moved.txt
	@cat $(3)/moved.txt
endef
