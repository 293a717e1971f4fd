SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all ci check-lock bench bench-lane bench-top scrub model-test cases mutants early signoff clean

all: lane-place top-place

include flow/release.mk
include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/signoff_scripts.mk
include flow/handoff.mk

# FUNCTION
check-lock:
	signoff lock

model-test: release-src
	$(PYTHON) -m pytest -q model/test_model.py
	cd $(RELEASE_SRC) && $(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

bench-top: release-src
	signoff run signoff/arf_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-lane: release-src
	signoff run signoff/arf_lane.toml --only lock,design,bench --out build/signoff/bench_lane

bench: bench-top bench-lane

# The scrubber test lasts 64 epochs, too long for the sign-off bench, and runs on its own.
scrub: release-src
	sh tests/scrub/run.sh

clean:
	rm -rf build/*

# FULL SIGN-OFF
# The lane is built to GDS and its views first, on 8 threads, beside the four-state run, the scrubber run and the
# unmended copy's runs. The lane's sign-off run (4 jobs) and its floorplan check then go on beside the top's flow
# (11 threads). The top's sign-off run (8 jobs) goes on beside the top's floorplan check, the routed clock and
# layout checks and both scan flushes. Flat timing and the top's views then read each level's sign-off netlists and
# parasitics, and last the comparisons of the views with flat timing run on 14 single-threaded sessions. Each step
# runs in a subshell of its own, since a list put in the background with & leaves all but its last command in the
# foreground. Every step runs even when one before it failed, each leaves its verdict and wall time in
# build/signoff/status, and the target fails if any step did, or if a level ends other than SIGNOFF PASS (OPEN on a
# 'tool:' row included).
SIGNOFF_STATUS = build/signoff/status

# With SIGNOFF_FLAGS=--record each level's run writes its main figures to runs/signoff.csv, which the record
# check of later runs compares against. signoff refuses --record beside --release, so a release run
# (SIGNOFF_FLAGS=--release) compares with the file and a run of its own renews it.
SIGNOFF_FLAGS ?=
signoff_step = mkdir -p $(SIGNOFF_STATUS) && echo "start $(1) $$(date +%T)" && start=$$(date +%s) && \
	if ( $(2) ) > build/signoff/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $$(( $$(date +%s) - start ))" > $(SIGNOFF_STATUS)/$(1); \
	echo "$$verdict  $(1)  $$(( $$(date +%s) - start )) s"
SIGNOFF_STEPS = sources four-state scrub unmended lane-views lane-signoff floorplan top-eco top-signoff checks scan-lane scan-top \
	flat-timing top-views view-compare-lane view-compare-top
SIGNOFF_LOGS = lane-signoff top-signoff
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1

signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); date +%s > $(SIGNOFF_STATUS)/started
	@$(call signoff_step,sources,$(SIGNOFF_MAKE) release-src)
	@( $(call signoff_step,four-state,sh tests/four_state/run.sh); \
	$(call signoff_step,scrub,sh tests/scrub/run.sh); \
	$(call signoff_step,unmended,$(SIGNOFF_MAKE) check-unmended) ) & \
	( $(call signoff_step,lane-views,$(SIGNOFF_MAKE) lane-views) ); \
	wait
	@( $(call signoff_step,lane-signoff,$(SIGNOFF_MAKE) lane-signoff); \
	$(call signoff_step,floorplan,$(SIGNOFF_MAKE) check-floorplan) ) & \
	( $(call signoff_step,top-eco,$(SIGNOFF_MAKE) top-eco) ); \
	wait
	@( $(call signoff_step,top-signoff,$(SIGNOFF_MAKE) top-signoff TOP_SIGNOFF_JOBS=8) ) & \
	( $(call signoff_step,checks,$(SIGNOFF_MAKE) check-top-floorplan check-lane-routed check-top-routed); \
	$(call signoff_step,scan-lane,$(SIGNOFF_MAKE) scan-lane); \
	$(call signoff_step,scan-top,$(SIGNOFF_MAKE) scan-top) ); \
	wait
	@( $(call signoff_step,flat-timing,$(SIGNOFF_MAKE) flat-timing) ) & \
	( $(call signoff_step,top-views,$(SIGNOFF_MAKE) top-views) ); \
	wait
	@( $(call signoff_step,view-compare-lane,$(SIGNOFF_MAKE) view-compare VIEW_LEVELS=lane VIEW_SESSIONS=10) ) & \
	( $(call signoff_step,view-compare-top,$(SIGNOFF_MAKE) view-compare VIEW_LEVELS=top VIEW_SESSIONS=4) ); \
	wait
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		if [ -f $(SIGNOFF_STATUS)/$$step ]; then read verdict seconds < $(SIGNOFF_STATUS)/$$step; \
		else verdict=MISSING; seconds=-; fi; \
		printf '%-8s %-22s %6s s\n' $$verdict $$step $$seconds; \
		[ $$verdict = PASS ] || failed=1; \
	done; \
	echo "wall time $$(( $$(date +%s) - $$(cat $(SIGNOFF_STATUS)/started) )) s"; \
	for log in $(SIGNOFF_LOGS); do grep -h '^SIGNOFF ' build/signoff/$$log.log || { echo "$$log: no verdict"; failed=1; }; \
		grep -q '^SIGNOFF PASS' build/signoff/$$log.log || failed=1; done; \
	exit $$failed

# CONTINUOUS INTEGRATION
# Each step logs to build/ci/STEP.log and leaves its verdict and time in build/ci/status. The four groups run
# side by side and the steps of each group in turn, which keeps the load near 15 threads (8 for the lane flow,
# 4 for the bench and mutants, about 2 for the top synthesis and 1 for the quick group).
CI_WORK  = build/ci
CI_STEPS = sources lock model cases view-compare-selftest spef-ground-selftest four-state bench-top bench-lane scrub unmended lane-place \
	floorplan floorplan-selftest lane-early top-synth top-early

define ci_step
	@mkdir -p $(CI_WORK)/status
	@echo "start $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_WORK)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$verdict $$seconds" > $(CI_WORK)/status/$(1); \
	echo "$$verdict  $(1)  $$seconds s"; \
	if [ $$verdict = FAIL ]; then tail -n 40 $(CI_WORK)/$(1).log | sed 's/^/    /'; exit 1; fi
endef

# A sign-off step with --only must end PARTIAL and report every check that it asked for. signoff itself
# exits non-zero on FAIL or ERROR. Lists with commas go through variables, since call splits its arguments on them.
ci_partial = jq -e --arg wanted "$(2)" '.verdict == "PARTIAL" and (($$wanted | split(" ")) - (.checks | keys) == [])' \
	$(1)/report.json > /dev/null
CI_TOP_CHECKS  = lock design bench coverage mutants
CI_LANE_CHECKS = lock design bench mutants
CI_LANE_EARLY_CHECKS = lock placement sdc constrained exceptions
CI_TOP_EARLY_CHECKS = lock sdc constrained exceptions
comma := ,

.PHONY: ci-steps ci-quick ci-function ci-lane ci-lane-checks ci-top $(addprefix ci-,$(CI_STEPS))
.NOTPARALLEL: ci-quick ci-function ci-lane ci-top

ci:
	@rm -rf $(CI_WORK)/status; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 4 ci-steps || true; \
	echo; echo "CI STEPS"; \
	passed=0; failed=0; names=""; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI_WORK)/status/$$step ]; then \
			read verdict seconds < $(CI_WORK)/status/$$step; \
			printf '%-4s  %-20s %6s s\n' $$verdict $$step $$seconds; \
		else \
			verdict=SKIP; \
			printf '%-4s  %-20s %s\n' SKIP $$step "not run, a step that it needs failed"; \
		fi; \
		if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); names="$$names $$step"; fi; \
	done; \
	echo "wall time $$(( $$(date +%s) - start )) s, logs in $(CI_WORK)"; \
	if [ $$failed -gt 0 ]; then echo "failed or skipped:$$names"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: ci-quick ci-function ci-lane ci-top
ci-quick: ci-sources ci-lock ci-model ci-cases ci-view-compare-selftest ci-spef-ground-selftest ci-four-state
ci-function: ci-bench-top ci-bench-lane ci-scrub ci-unmended
ci-lane: ci-lane-place ci-lane-checks
ci-lane-checks: ci-floorplan ci-floorplan-selftest ci-lane-early
ci-top: ci-top-synth ci-top-early

# QUICK GROUP
# Every other group waits for the patched sources, which take a few seconds.
ci-sources:
	$(call ci_step,sources,$(MAKE) --no-print-directory release-src)

ci-lock:
	$(call ci_step,lock,signoff lock)

# The frozen model's tests and the patched copy's.
ci-model: ci-sources
	$(call ci_step,model,$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py \
		&& cd $(RELEASE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py)

# The generated case files must equal the committed ones byte for byte, with none missing or extra.
ci-cases:
	$(call ci_step,cases,rm -rf $(CI_WORK)/cases && $(PYTHON) model/gen_cases.py --out $(CI_WORK)/cases \
		&& diff -r -q -x checks -x view_compare -x spef_ground tests/cases $(CI_WORK)/cases && echo "$$(ls $(CI_WORK)/cases | wc -l) case files match")

ci-view-compare-selftest:
	$(call ci_step,view-compare-selftest,$(PYTHON) tests/flat/view_compare_selftest.py)

ci-spef-ground-selftest:
	$(call ci_step,spef-ground-selftest,$(PYTHON) tests/flat/spef_ground_selftest.py)

ci-four-state: ci-sources
	$(call ci_step,four-state,sh tests/four_state/run.sh)

# BENCH AND MUTANTS
ci-bench-top: ci-sources
	$(call ci_step,bench-top,signoff run signoff/arf_top.toml --only $(subst $() ,$(comma),$(CI_TOP_CHECKS)) -j 4 \
		--out build/signoff/ci_top && $(call ci_partial,build/signoff/ci_top,$(CI_TOP_CHECKS)))

ci-bench-lane: ci-sources
	$(call ci_step,bench-lane,signoff run signoff/arf_lane.toml --only $(subst $() ,$(comma),$(CI_LANE_CHECKS)) -j 4 \
		--out build/signoff/ci_lane && $(call ci_partial,build/signoff/ci_lane,$(CI_LANE_CHECKS)))

ci-scrub: ci-sources
	$(call ci_step,scrub,sh tests/scrub/run.sh)

ci-unmended: ci-sources
	$(call ci_step,unmended,$(MAKE) --no-print-directory check-unmended)

# LANE THROUGH PLACEMENT
# The flow makes run with -j1, because the flow's own Makefile runs Yosys twice over one netlist when it is
# given job slots. The three checks on the placed lane run side by side, and only lane-early enters the flow.
ci-lane-place: ci-sources
	$(call ci_step,lane-place,$(MAKE) --no-print-directory -j1 lane-place)

ci-floorplan: ci-lane-place
	$(call ci_step,floorplan,$(MAKE) --no-print-directory -j1 check-floorplan)

ci-floorplan-selftest: ci-lane-place
	$(call ci_step,floorplan-selftest,$(MAKE) --no-print-directory -j1 check-floorplan-selftest)

ci-lane-early: ci-lane-place
	$(call ci_step,lane-early,$(MAKE) --no-print-directory -j1 lane-early \
		&& $(call ci_partial,build/arf_lane/early,$(CI_LANE_EARLY_CHECKS)))

# TOP SYNTHESIS
# The lane's Liberty and LEF come only from a routed lane, so CI takes the top as far as the Yosys netlist,
# with the lane a black box from its RTL. That netlist is all the early check reads.
ci-top-synth: ci-sources
	$(call ci_step,top-synth,$(TOP_FLOW) -j1 LANE_LEF= LANE_SLOW_LIB= LANE_FAST_LIB= $(TOP_RESULTS)/1_2_yosys.v)

ci-top-early: ci-top-synth
	$(call ci_step,top-early,signoff run signoff/arf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
		--out build/signoff/ci_top_early && $(call ci_partial,build/signoff/ci_top_early,$(CI_TOP_EARLY_CHECKS)))
