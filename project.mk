# ---------------------------------------------------------------------------
# project.mk : pictures and records kept in runs/
# ---------------------------------------------------------------------------
RUN_NAME ?= latest
RUN_IMAGE ?= $(PNR_DIR)/6_detail_place.png

.PHONY: run-picture

# A small copy of the layout picture for the README and the run record
run-picture: $(RUN_IMAGE)
	convert $(RUN_IMAGE) -resize 640x runs/$(RUN_NAME).png

# ---------------------------------------------------------------------------
# Sign-off from a clean checkout
# ---------------------------------------------------------------------------
# The whole run needs up to 36 GB, so it runs alone, after the layout and
# the project's own checks. Its failures are listed in signoff/pending. The
# corner power reads the activity of the final layouts' sign-off runs.
.PHONY: signoff signoff-run

signoff: gds eco1 clock-report g1200-gds g1200-clock-report revb-gds revb-clock-report \
         eco2 eco2-clock-report revb-cases eco2-cases eco2-bench-sources eco2-synth \
         revc-gds revc-clock-report revc-cases revc-bench-sources
	$(MAKE) --no-print-directory own-checks; status=$$?; \
	$(MAKE) --no-print-directory GRADE=1200 own-checks || status=1; \
	$(MAKE) --no-print-directory REVISION=B own-checks || status=1; \
	$(MAKE) --no-print-directory REVISION=B LAYOUT=eco2 own-checks || status=1; \
	$(MAKE) --no-print-directory REVISION=C own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory power-corners test-power-corners || status=1; \
	$(MAKE) --no-print-directory GRADE=1200 power-corners test-power-corners || status=1; \
	exit $$status

# Release 1.0's layout first, then ECO 1's, the 1.2 GHz grade's, revision
# B's, ECO 2's and revision C's, one at a time
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS); status=$$?; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(SIGNOFF_GRADE_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(SIGNOFF_REVB_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(SIGNOFF_ECO2_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(SIGNOFF_REVC_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status
