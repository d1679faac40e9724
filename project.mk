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
# make signoff judges the delivered set: the four layouts mended by ECO 3
# (the part with ECO 1, the 1.2 GHz grade, revision B with ECO 2 and
# revision C) and the pair built from revision C with ECO 3. make
# signoff-earlier judges the six layouts of release 1.5 as they were
# released, which keep the rs_ forcing that ECO 3 mends.
#
# After the builds, the own checks of the final layouts run side by side
# with the whole sign-offs. A whole sign-off needs up to 36 GB of the
# machine's 47, so those run one at a time. The corner power of a final
# layout reads the activity of its sign-off run, so it starts once that run
# has ended. Each job has its log in RELEASE_DIR, and every verdict is
# printed at the end. Failures are listed in signoff/pending.
SIGNOFF_SET           ?= delivered
RELEASE_CHECK_THREADS  = 2

ifeq ($(SIGNOFF_SET),earlier)
RELEASE_DIR           = build/release-earlier
SIGNOFF_CONFIGS       = $(SIGNOFF_CONFIG) $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_GRADE_CONFIG) \
                        $(SIGNOFF_REVB_CONFIG) $(SIGNOFF_ECO2_CONFIG) $(SIGNOFF_REVC_CONFIG)
SIGNOFF_BUILDS        = gds eco1 clock-report g1200-gds g1200-clock-report revb-gds revb-clock-report \
                        eco2 eco2-clock-report revb-cases eco2-cases eco2-bench-sources eco2-synth \
                        revc-gds revc-clock-report revc-cases revc-bench-sources

RELEASE_OWN_JOBS = own_part own_g1200 own_revb own_eco2 own_revc
own_part_ARGS    = THREADS=$(RELEASE_CHECK_THREADS)
own_g1200_ARGS   = GRADE=1200 THREADS=$(RELEASE_CHECK_THREADS)
own_revb_ARGS    = REVISION=B
own_eco2_ARGS    = REVISION=B LAYOUT=eco2
own_revc_ARGS    = REVISION=C

RELEASE_POWER_JOBS = power_part power_g1200 power_eco2 power_revc
power_part_ARGS    =
power_g1200_ARGS   = GRADE=1200
power_eco2_ARGS    = REVISION=B LAYOUT=eco2
power_revc_ARGS    = REVISION=C
power_part_AFTER   = $(SIGNOFF_ECO_CONFIG)
power_g1200_AFTER  = $(SIGNOFF_GRADE_CONFIG)
power_eco2_AFTER   = $(SIGNOFF_ECO2_CONFIG)
power_revc_AFTER   = $(SIGNOFF_REVC_CONFIG)
else
RELEASE_DIR           = build/release
ECO3_NAMES            = part grade revb revc
SIGNOFF_CONFIGS       = $(foreach name,$(ECO3_NAMES),signoff/laredo_nlc_eco3_$(name).toml) $(PAIR_CONFIG)
SIGNOFF_BUILDS        = gds g1200-gds revb-gds revc-gds eco3-inputs revb-cases eco2-cases eco2-bench-sources \
                        revc-cases revc-bench-sources pair-gds pair-cases

eco3_part_ARGS  = LAYOUT=eco3
eco3_grade_ARGS = GRADE=1200 LAYOUT=eco3
eco3_revb_ARGS  = REVISION=B LAYOUT=eco3
eco3_revc_ARGS  = REVISION=C LAYOUT=eco3

RELEASE_OWN_JOBS   = $(foreach name,$(ECO3_NAMES),own_eco3_$(name))
RELEASE_POWER_JOBS = $(foreach name,$(ECO3_NAMES),power_eco3_$(name))
$(foreach name,$(ECO3_NAMES),$(eval own_eco3_$(name)_ARGS = $(eco3_$(name)_ARGS) THREADS=$(RELEASE_CHECK_THREADS)))
$(foreach name,$(ECO3_NAMES),$(eval power_eco3_$(name)_ARGS = $(eco3_$(name)_ARGS)))
$(foreach name,$(ECO3_NAMES),$(eval power_eco3_$(name)_AFTER = signoff/laredo_nlc_eco3_$(name).toml))

# The pair's constraints read its copy's clock arrival from that copy's run,
# so it is written between the two sign-offs. The pair's own checks read
# its sign-off's report, and its hand-off follows the same run.
pair_BEFORE          = $(MAKE) --no-print-directory pair-arrival &&
RELEASE_POWER_JOBS  += own_pair pair_views
own_pair_ARGS        = THREADS=4
own_pair_TARGETS     = pair-own-checks
own_pair_AFTER       = $(PAIR_CONFIG)
pair_views_ARGS      =
pair_views_TARGETS   = pair-handoff pair-pictures
pair_views_AFTER     = $(PAIR_CONFIG)
endif

.PHONY: signoff signoff-earlier signoff-run signoff-jobs

signoff: $(SIGNOFF_BUILDS)
	@$(MAKE) --no-print-directory SIGNOFF_SET=$(SIGNOFF_SET) signoff-jobs

signoff-earlier:
	@$(MAKE) --no-print-directory SIGNOFF_SET=earlier signoff

# $(call release_job,NAME,COMMAND) runs COMMAND with its log in RELEASE_DIR
# and adds its exit status and minutes to the job list.
define release_job
started=$$(date +%s); echo "$$(date -u +%H:%M) $(1) started"; \
( $(2) ) > $(RELEASE_DIR)/$(1).log 2>&1; result=$$?; \
echo "$(1) $$result $$(( ($$(date +%s) - started + 30) / 60 ))" >> $(RELEASE_DIR)/jobs.txt; \
echo "$$(date -u +%H:%M) $(1) ended with exit $$result"
endef

signoff-jobs:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR) && touch $(RELEASE_DIR)/jobs.txt
	@signoff lock > $(RELEASE_DIR)/lock.log 2>&1; result=$$?; tail -n 1 $(RELEASE_DIR)/lock.log; \
	test $$result -eq 0 || { echo "signoff: the lock check failed, see $(RELEASE_DIR)/lock.log"; exit 1; }
	@$(foreach job,$(RELEASE_OWN_JOBS),( $(call release_job,$(job),$(MAKE) --no-print-directory $($(job)_ARGS) own-checks) ) & ) \
	( $(foreach config,$(SIGNOFF_CONFIGS), \
	      $(call release_job,signoff_$(basename $(notdir $(config))),$(if $(filter $(PAIR_CONFIG),$(config)),$(pair_BEFORE)) \
	          signoff run $(config) -j $(SIGNOFF_JOBS)); \
	      $(foreach job,$(RELEASE_POWER_JOBS),$(if $(filter $(config),$($(job)_AFTER)), \
	          ( $(call release_job,$(job),$(MAKE) --no-print-directory $($(job)_ARGS) \
	              $(or $($(job)_TARGETS),power-corners test-power-corners)) ) & ))) \
	  wait ) & \
	wait
	@for job in $(RELEASE_OWN_JOBS); do echo; echo "==== $$job"; sed -n '/^check /,$$p' $(RELEASE_DIR)/$$job.log; done
	@for config in $(SIGNOFF_CONFIGS); do job=signoff_$$(basename $$config .toml); echo; echo "==== $$job"; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^figures:|^SIGNOFF ' $(RELEASE_DIR)/$$job.log; done
	@for job in $(RELEASE_POWER_JOBS); do echo; echo "==== $$job"; cat $(RELEASE_DIR)/$$job.log; done
	@echo; echo "Jobs (name, exit status, minutes)"; cat $(RELEASE_DIR)/jobs.txt
	@expected=$(words $(RELEASE_OWN_JOBS) $(SIGNOFF_CONFIGS) $(RELEASE_POWER_JOBS)); \
	test $$(wc -l < $(RELEASE_DIR)/jobs.txt) -eq $$expected || { echo "signoff: $$expected jobs expected"; exit 1; }; \
	failed=$$(awk '$$2 != 0 { printf " %s", $$1 }' $(RELEASE_DIR)/jobs.txt); \
	if [ -n "$$failed" ]; then echo "signoff: failed jobs:$$failed"; exit 1; fi; \
	echo "signoff: every job passed"

# The set's sign-offs alone, one at a time, in the order of SIGNOFF_CONFIGS
signoff-run:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	    if [ $$config = $(PAIR_CONFIG) ]; then $(MAKE) --no-print-directory pair-arrival || status=1; fi; \
	    signoff run $$config -j $(SIGNOFF_JOBS) || status=1; done; \
	exit $$status
