# ---------------------------------------------------------------------------
# pair.mk : the abutted pair of revision C
# ---------------------------------------------------------------------------
# The pair holds two hardened copies of revision C with ECO 3 and nothing
# else. It is laid out from that layout's views, so every target here waits
# for them.
PAIR_DIR        = build/pair
PAIR_SYNTH_DIR  = $(PAIR_DIR)/synth
PAIR_PNR_DIR    = $(PAIR_DIR)/pnr
PAIR_RTL        = pair/laredo_nlc_pair.sv
PAIR_NETLIST    = $(PAIR_SYNTH_DIR)/laredo_nlc_pair.v
PAIR_THREADS    = 4
PAIR_CONFIG     = signoff/laredo_nlc_pair.toml
PAIR_SDC_FILES  = constraints/pair/func.sdc constraints/pair/shift.sdc constraints/pair/pair.sdc

# The copy: revision C with ECO 3, its RTL copy, layout and views
PAIR_COPY_DIR       = build/eco3/revc
PAIR_COPY_RTL_DIR   = $(PAIR_COPY_DIR)/rtl
PAIR_COPY_RTL_FILES = $(addprefix $(PAIR_COPY_RTL_DIR)/,$(sort $(notdir $(wildcard rtl/*.sv)) nlc_revision.sv))
PAIR_COPY_PNR       = $(PAIR_COPY_DIR)/pnr
PAIR_COPY_VIEWS = $(PAIR_COPY_DIR)/views
PAIR_COPY_LEF   = $(PAIR_COPY_VIEWS)/laredo_nlc.lef
PAIR_COPY_GDS   = $(PAIR_COPY_VIEWS)/laredo_nlc.gds
PAIR_COPY_LIBS  = $(foreach corner,ss tt ff,$(foreach mode,func shift,$(PAIR_COPY_VIEWS)/laredo_nlc_$(corner)_$(mode).lib))
PAIR_COPY_SS    = $(PAIR_COPY_VIEWS)/laredo_nlc_ss_func.lib

export PAIR_PNR_DIR PAIR_NETLIST PAIR_COPY_LEF

# Runs a step of the pair with its log and wall time in $(PAIR_DIR)/logs
define pair_step
	@mkdir -p $(PAIR_DIR)/logs
	@echo "== pair $(1)"
	@start=$$(date +%s.%N); \
	( $(2) ) > $(PAIR_DIR)/logs/$(1).log 2>&1; status=$$?; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", b - a }' > $(PAIR_DIR)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -n 40 $(PAIR_DIR)/logs/$(1).log; echo "pair $(1) failed, see $(PAIR_DIR)/logs/$(1).log"; fi; \
	exit $$status
endef

.PHONY: pair-views pair-synth pair-floorplan pair-gds pair-layout

# ---------------------------------------------------------------------------
# The copy's views
# ---------------------------------------------------------------------------
# Revision C's own make call with ECO 3's layout builds them, so the rule
# stands only on the part's command line, where those view rules are not
# read.
pair-views: $(PAIR_COPY_LEF) $(PAIR_COPY_GDS) $(PAIR_COPY_LIBS)

ifeq ($(GRADE)$(REVISION)$(LAYOUT),)
$(PAIR_COPY_LEF) $(PAIR_COPY_GDS) $(PAIR_COPY_LIBS) &:
	$(MAKE) --no-print-directory REVISION=C LAYOUT=eco3 views
endif

# ---------------------------------------------------------------------------
# Netlist and layout
# ---------------------------------------------------------------------------
pair-synth: $(PAIR_NETLIST)

pair-floorplan: $(PAIR_PNR_DIR)/1_floorplan.odb

pair-gds pair-layout: $(PAIR_PNR_DIR)/final.gds

$(PAIR_PNR_DIR)/1_floorplan.odb: $(PAIR_NETLIST) $(PAIR_COPY_LEF) flow/pair/floorplan.tcl
	@mkdir -p $(PAIR_PNR_DIR)
	$(call pair_step,1_floorplan,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/floorplan.tcl)

$(PAIR_PNR_DIR)/2_power.odb: $(PAIR_PNR_DIR)/1_floorplan.odb flow/pair/power.tcl
	$(call pair_step,2_power,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/power.tcl)

$(PAIR_PNR_DIR)/3_pin_wires.odb: $(PAIR_PNR_DIR)/2_power.odb flow/pair/pin_wires.tcl
	$(call pair_step,3_pin_wires,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/pin_wires.tcl)

$(PAIR_PNR_DIR)/final.odb: $(PAIR_PNR_DIR)/3_pin_wires.odb flow/pair/final.tcl
	$(call pair_step,4_final,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/final.tcl)

# The copies' cells come from the copy's GDS, the vias of the grid from
# the technology LEF.
$(PAIR_PNR_DIR)/final.gds: $(PAIR_PNR_DIR)/final.odb $(PAIR_COPY_GDS) flow/stream_gds.py
	$(call pair_step,5_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(PAIR_PNR_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(PAIR_COPY_LEF) \
	    --cells $(PAIR_COPY_GDS) --allow-empty 'fake.*' --out $@)

# ---------------------------------------------------------------------------
# Copies' clock arrival for the pair's constraints
# ---------------------------------------------------------------------------
# Written afresh from the copy's own sign-off, which the pair's runs after.
# The sign-off compares it with the committed copy that the SDC reads.
PAIR_COPY_REPORT  = build/signoff/laredo_nlc_eco3_revc/report.json
PAIR_ARRIVAL      = $(PAIR_DIR)/constraints/copy_arrival.tcl

.PHONY: pair-arrival
pair-arrival: scripts/copy_arrival.py
	@mkdir -p $(dir $(PAIR_ARRIVAL))
	$(PYTHON) scripts/copy_arrival.py --report $(PAIR_COPY_REPORT) --out $(PAIR_ARRIVAL)
	@cmp -s $(PAIR_ARRIVAL) constraints/pair/copy_arrival.tcl \
	    || { diff $(PAIR_ARRIVAL) constraints/pair/copy_arrival.tcl; echo "pair-arrival: constraints/pair/copy_arrival.tcl is not the copy's current arrival"; exit 1; }

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The whole pair on the signal layers M3 to M5, the copies' M7 straps and the
# chip's M8 and M9 grid, and a stretch of the seam at the west end, where
# the M3 pins of the chain and scan nets meet their twins.
PAIR_LAYER_COLOURS = 30/0:c0c0c0 40/0:9ab0d0 50/0:a8d8a8 70/0:e09040 80/0:9060c0/5 90/0:404040/9
PAIR_SEAM_COLOURS  = 30/0:d03030 40/0:6080c0 70/0:e09040 75/0:000000 80/0:9060c0 85/0:000000 90/0:808080
PAIR_PICTURE       = $(PYTHON_KLAYOUT) flow/pair/picture.py --gds $(PAIR_PNR_DIR)/final.gds \
                     --layers $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: pair-pictures
pair-pictures: $(PAIR_PNR_DIR)/final.gds flow/pair/picture.py
	$(PAIR_PICTURE) --out $(PAIR_PNR_DIR)/pair.png --width 600 --show $(PAIR_LAYER_COLOURS)
	$(PAIR_PICTURE) --out $(PAIR_PNR_DIR)/seam.png --width 1000 --area 0,89.5,16,95.2 --show $(PAIR_SEAM_COLOURS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The pair's GDS, LEF, netlist and an SDC for each mode with the shared file
# and the copies' arrival inlined, with a manifest of their sources and
# digests.
PAIR_HANDOFF = $(PAIR_DIR)/handoff

.PHONY: pair-handoff
pair-handoff: $(PAIR_PNR_DIR)/final.gds flow/pair/abstract.tcl
	@rm -rf $(PAIR_HANDOFF) && mkdir -p $(PAIR_HANDOFF)
	$(call pair_step,6_abstract,THREADS=$(PAIR_THREADS) PAIR_LEF=$(PAIR_HANDOFF)/laredo_nlc_pair.lef \
	    $(PNR_PAIR) flow/pair/abstract.tcl)
	cp $(PAIR_PNR_DIR)/final.gds $(PAIR_HANDOFF)/laredo_nlc_pair.gds
	cp $(PAIR_PNR_DIR)/final.v $(PAIR_HANDOFF)/laredo_nlc_pair.v
	@for mode in func shift; do \
	    { echo "# $$mode.sdc of laredo_nlc_pair, constraints/pair/pair.sdc and copy_arrival.tcl inlined by make pair-handoff"; \
	      sed -e '/^source constraints\/pair\/pair\.sdc$$/{' -e 'r constraints/pair/pair.sdc' -e 'd' -e '}' \
	          constraints/pair/$$mode.sdc \
	      | sed -e '/^ *source constraints\/pair\/copy_arrival\.tcl$$/{' -e 'r constraints/pair/copy_arrival.tcl' -e 'd' -e '}'; \
	    } > $(PAIR_HANDOFF)/$$mode.sdc; \
	    ! grep -q 'source constraints/' $(PAIR_HANDOFF)/$$mode.sdc \
	        || { echo "$(PAIR_HANDOFF)/$$mode.sdc still sources a project file"; exit 1; }; \
	done
	@manifest=$(PAIR_HANDOFF)/MANIFEST.txt; \
	{ echo "laredo_nlc_pair hand-off views"; echo; \
	  printf '%-14s %s\n' Commit "$$(git rev-parse HEAD) ($$(git describe --always --dirty))"; \
	  printf '%-14s %s\n' Layout "$(PAIR_PNR_DIR)/final.{def,v,gds} of $$(date -u -r $(PAIR_PNR_DIR)/final.def '+%Y-%m-%d %H:%M UTC')"; \
	  printf '%-14s %s\n' Copies "revision C with ECO 3, hand-off views (make eco3-revc-handoff): LEF $$(sha256sum $(PAIR_COPY_LEF) | cut -c1-16), GDS $$(sha256sum $(PAIR_COPY_GDS) | cut -c1-16)"; \
	  echo; printf '%-24s %-33s %s\n' File Source "SHA-256 (first 16)"; \
	  for entry in laredo_nlc_pair.gds:flow/stream_gds.py laredo_nlc_pair.lef:flow/pair/abstract.tcl \
	               laredo_nlc_pair.v:flow/pair/final.tcl func.sdc:constraints/pair/func.sdc shift.sdc:constraints/pair/shift.sdc; do \
	      file=$${entry%%:*}; source=$${entry#*:}; \
	      test -s $(PAIR_HANDOFF)/$$file || { echo "$(PAIR_HANDOFF)/$$file is missing or empty" >&2; exit 1; }; \
	      printf '%-24s %-33s %s\n' $$file $$source "$$(sha256sum $(PAIR_HANDOFF)/$$file | cut -c1-16)"; \
	  done; } > $$manifest; cat $$manifest

# ---------------------------------------------------------------------------
# All own checks of the pair, each run even when an earlier one fails
# ---------------------------------------------------------------------------
# The flat timing, the drop sum and the seam's DRC windows read the pair's
# sign-off run, so these run after it.
PAIR_OWN_CHECKS = pair-arrival pair-flat-timing test-pair-flat-timing pair-pin-match test-pair-pin-match \
                  pair-scan-shift test-pair-scan-shift pair-xcheck test-pair-xcheck pair-grid-drop test-pair-grid-drop \
                  pair-drop-sum test-pair-drop-sum pair-port-buffers test-pair-port-buffers \
                  pair-seam-drc test-pair-seam-drc

.PHONY: pair-own-checks
pair-own-checks:
	@mkdir -p $(PAIR_DIR)/checks/logs
	@summary=$(PAIR_DIR)/checks/summary.txt; failed=0; \
	{ echo "Own checks of the pair on $(PAIR_PNR_DIR)/final.def, $$(date -u '+%Y-%m-%d %H:%M UTC')"; echo; \
	  printf '%-22s %-8s %s\n' check result detail; } > $$summary; \
	for step in $(PAIR_OWN_CHECKS); do \
	    log=$(PAIR_DIR)/checks/logs/$$step.log; \
	    if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	        result=PASS; detail="$$(tail -n 1 $$log)"; \
	    elif grep -qF "No rule to make target '$$step'" $$log; then \
	        result=MISSING; detail="no make target $$step"; \
	    else \
	        result=FAIL; detail="$$(grep -v '^make' $$log | tail -n 1)"; \
	    fi; \
	    [ $$result = PASS ] || failed=$$((failed + 1)); \
	    printf '%-22s %-8s %s\n' $$step $$result "$$detail" >> $$summary; \
	done; \
	echo >> $$summary; echo "$$failed of $(words $(PAIR_OWN_CHECKS)) checks failed or could not run" >> $$summary; \
	cat $$summary; test $$failed -eq 0
