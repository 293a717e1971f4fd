SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all ci check-lock bench bench-lane bench-top model-test cases mutants early signoff clean

all: lane-place top-place

include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/signoff_scripts.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco1_bench.mk

# FUNCTION
check-lock:
	signoff lock

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

bench-top:
	signoff run signoff/arf_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-lane:
	signoff run signoff/arf_lane.toml --only lock,design,bench --out build/signoff/bench_lane

bench: bench-top bench-lane

clean:
	rm -rf build/*

# FULL SIGN-OFF
# Release 1.1 and functional ECO 1 are built and signed off in one run. The lane is built to GDS and its views
# first, on 8 threads, beside both four-state runs and the synthesis of the patched RTL. The lane's sign-off run
# (4 jobs) and its floorplan check then go on beside the top's flow (11 threads) and the ECO on the routed lane
# (4 threads), its views and its sign-off run. The ECO's steps mark the released databases that they start from
# as old, so that they never walk release 1.1's flow beside the steps that build it. The top's sign-off run goes on beside the ECO top's GDS merge and sign-off run
# (8 jobs each), the top's floorplan check, the routed clock and layout checks and both scan flushes. Flat
# timing, the top's views and the own checks of the ECO's design then read each level's sign-off netlists and
# parasitics, and last the comparisons of both designs' views with flat timing run on 16 single-threaded
# sessions. Each step runs in a subshell of its own, since a list put in the background with & leaves all but its
# last command in the foreground. Every step runs even when one before it failed, each leaves its verdict and
# wall time in build/signoff/status, and the target fails if any step did, or if a level ends other than SIGNOFF
# PASS (OPEN on a 'tool:' row included).
SIGNOFF_STATUS = build/signoff/status

# With SIGNOFF_FLAGS=--record each level's run writes its main figures to runs/signoff.csv, which the record
# check of later runs compares against. signoff refuses --record beside --release, so a release run
# (SIGNOFF_FLAGS=--release) compares with the file and a run of its own renews it.
SIGNOFF_FLAGS ?=
signoff_step = mkdir -p $(SIGNOFF_STATUS) && echo "start $(1) $$(date +%T)" && start=$$(date +%s) && \
	if ( $(2) ) > build/signoff/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $$(( $$(date +%s) - start ))" > $(SIGNOFF_STATUS)/$(1); \
	echo "$$verdict  $(1)  $$(( $$(date +%s) - start )) s"
SIGNOFF_STEPS = four-state lane-views lane-signoff floorplan top-eco top-signoff checks scan-lane scan-top flat-timing \
	top-views view-compare-lane view-compare-top \
	eco1-four-state eco1-synth eco1-lane eco1-lane-signoff eco1-top eco1-top-signoff eco1-checks eco1-scan-lane \
	eco1-scan-top eco1-flat-timing eco1-top-views eco1-view-compare-lane eco1-view-compare-top
SIGNOFF_LOGS = lane-signoff top-signoff eco1-lane-signoff eco1-top-signoff
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1

signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); date +%s > $(SIGNOFF_STATUS)/started
	@( $(call signoff_step,four-state,sh tests/four_state/run.sh) ) & \
	( $(call signoff_step,eco1-synth,$(SIGNOFF_MAKE) eco1-lane-synth); \
	$(call signoff_step,eco1-four-state,$(SIGNOFF_MAKE) eco1-four-state) ) & \
	( $(call signoff_step,lane-views,$(SIGNOFF_MAKE) lane-views) ); \
	wait
	@( $(call signoff_step,lane-signoff,$(SIGNOFF_MAKE) lane-signoff); \
	$(call signoff_step,floorplan,$(SIGNOFF_MAKE) check-floorplan) ) & \
	( $(call signoff_step,eco1-lane,$(SIGNOFF_MAKE) -o $(LANE_FINAL)/6_final.gds eco1-lane-views); \
	$(call signoff_step,eco1-lane-signoff,$(SIGNOFF_MAKE) eco1-lane-signoff) ) & \
	( $(call signoff_step,top-eco,$(SIGNOFF_MAKE) top-eco) ); \
	wait
	@( $(call signoff_step,top-signoff,$(SIGNOFF_MAKE) top-signoff TOP_SIGNOFF_JOBS=8) ) & \
	( $(call signoff_step,eco1-top,$(SIGNOFF_MAKE) -o $(TOP_FINAL)/6_final.gds eco1-top); \
	$(call signoff_step,eco1-top-signoff,$(SIGNOFF_MAKE) eco1-top-signoff TOP_SIGNOFF_JOBS=8) ) & \
	( $(call signoff_step,checks,$(SIGNOFF_MAKE) check-top-floorplan check-lane-routed check-top-routed); \
	$(call signoff_step,scan-lane,$(SIGNOFF_MAKE) scan-lane); \
	$(call signoff_step,scan-top,$(SIGNOFF_MAKE) scan-top) ); \
	wait
	@( $(call signoff_step,flat-timing,$(SIGNOFF_MAKE) flat-timing) ) & \
	( $(call signoff_step,top-views,$(SIGNOFF_MAKE) top-views) ) & \
	( $(call signoff_step,eco1-flat-timing,$(SIGNOFF_MAKE) eco1-flat-timing) ) & \
	( $(call signoff_step,eco1-top-views,$(SIGNOFF_MAKE) eco1-top-views) ) & \
	( $(call signoff_step,eco1-checks,$(SIGNOFF_MAKE) eco1-checks); \
	$(call signoff_step,eco1-scan-lane,$(SIGNOFF_MAKE) eco1-scan-lane); \
	$(call signoff_step,eco1-scan-top,$(SIGNOFF_MAKE) eco1-scan-top) ); \
	wait
	@( $(call signoff_step,view-compare-lane,$(SIGNOFF_MAKE) view-compare VIEW_LEVELS=lane VIEW_SESSIONS=6) ) & \
	( $(call signoff_step,view-compare-top,$(SIGNOFF_MAKE) view-compare VIEW_LEVELS=top VIEW_SESSIONS=2) ) & \
	( $(call signoff_step,eco1-view-compare-lane,$(SIGNOFF_MAKE) eco1-view-compare VIEW_LEVELS=lane VIEW_SESSIONS=6) ) & \
	( $(call signoff_step,eco1-view-compare-top,$(SIGNOFF_MAKE) eco1-view-compare VIEW_LEVELS=top VIEW_SESSIONS=2) ); \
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
CI_STEPS = lock model cases view-compare-selftest spef-ground-selftest four-state bench-top bench-lane lane-place floorplan floorplan-selftest lane-early \
	top-synth top-early eco1-src eco1-model eco1-four-state eco1-bench-lane eco1-bench-top eco1-cross-bench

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

.PHONY: ci-steps ci-quick ci-function ci-lane ci-lane-checks ci-top ci-eco1 $(addprefix ci-,$(CI_STEPS))
.NOTPARALLEL: ci-quick ci-function ci-lane ci-top ci-eco1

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
ci-quick: ci-lock ci-model ci-cases ci-view-compare-selftest ci-spef-ground-selftest ci-four-state ci-eco1
ci-eco1: ci-eco1-src ci-eco1-model ci-eco1-four-state ci-eco1-bench-lane ci-eco1-bench-top ci-eco1-cross-bench
ci-function: ci-bench-top ci-bench-lane
ci-lane: ci-lane-place ci-lane-checks
ci-lane-checks: ci-floorplan ci-floorplan-selftest ci-lane-early
ci-top: ci-top-synth ci-top-early

# QUICK GROUP
ci-lock:
	$(call ci_step,lock,signoff lock)

ci-model:
	$(call ci_step,model,$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py)

# The generated case files must equal the committed ones byte for byte, with none missing or extra.
ci-cases:
	$(call ci_step,cases,rm -rf $(CI_WORK)/cases && $(PYTHON) model/gen_cases.py --out $(CI_WORK)/cases \
		&& diff -r -q -x checks -x view_compare -x spef_ground tests/cases $(CI_WORK)/cases && echo "$$(ls $(CI_WORK)/cases | wc -l) case files match")

ci-view-compare-selftest:
	$(call ci_step,view-compare-selftest,$(PYTHON) tests/flat/view_compare_selftest.py)

ci-spef-ground-selftest:
	$(call ci_step,spef-ground-selftest,$(PYTHON) tests/flat/spef_ground_selftest.py)

ci-four-state:
	$(call ci_step,four-state,sh tests/four_state/run.sh)

# BENCH AND MUTANTS
ci-bench-top:
	$(call ci_step,bench-top,signoff run signoff/arf_top.toml --only $(subst $() ,$(comma),$(CI_TOP_CHECKS)) -j 4 \
		--out build/signoff/ci_top && $(call ci_partial,build/signoff/ci_top,$(CI_TOP_CHECKS)))

ci-bench-lane:
	$(call ci_step,bench-lane,signoff run signoff/arf_lane.toml --only $(subst $() ,$(comma),$(CI_LANE_CHECKS)) -j 4 \
		--out build/signoff/ci_lane && $(call ci_partial,build/signoff/ci_lane,$(CI_LANE_CHECKS)))

# FUNCTIONAL ECO 1
# The patched copy of the RTL, bench and model, its model tests and four-state run, the bench of both ECO
# configurations (the top's with coverage) and the cross-runs of each release's bench on the other's RTL.
# Mutants of the patched copy run in make signoff.
CI_ECO1_LANE_CHECKS = lock design bench
CI_ECO1_TOP_CHECKS  = lock design bench coverage

ci-eco1-src:
	$(call ci_step,eco1-src,$(MAKE) --no-print-directory eco1-src)

ci-eco1-model: ci-eco1-src
	$(call ci_step,eco1-model,cd build/eco1/src && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py)

ci-eco1-four-state: ci-eco1-src
	$(call ci_step,eco1-four-state,$(MAKE) --no-print-directory eco1-four-state)

ci-eco1-bench-lane: ci-eco1-src
	$(call ci_step,eco1-bench-lane,signoff run signoff/arf_lane_eco1.toml --only $(subst $() ,$(comma),$(CI_ECO1_LANE_CHECKS)) \
		-j 4 --out build/signoff/ci_lane_eco1 && $(call ci_partial,build/signoff/ci_lane_eco1,$(CI_ECO1_LANE_CHECKS)))

ci-eco1-bench-top: ci-eco1-src
	$(call ci_step,eco1-bench-top,signoff run signoff/arf_top_eco1.toml --only $(subst $() ,$(comma),$(CI_ECO1_TOP_CHECKS)) \
		-j 4 --out build/signoff/ci_top_eco1 && $(call ci_partial,build/signoff/ci_top_eco1,$(CI_ECO1_TOP_CHECKS)))

ci-eco1-cross-bench:
	$(call ci_step,eco1-cross-bench,$(MAKE) --no-print-directory eco1-cross-bench ECO1_CROSS_JOBS=2)

# LANE THROUGH PLACEMENT
# The flow makes run with -j1, because the flow's own Makefile runs Yosys twice over one netlist when it is
# given job slots. The three checks on the placed lane run side by side, and only lane-early enters the flow.
ci-lane-place:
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
ci-top-synth:
	$(call ci_step,top-synth,$(TOP_FLOW) -j1 LANE_LEF= LANE_SLOW_LIB= LANE_FAST_LIB= $(TOP_RESULTS)/1_2_yosys.v)

ci-top-early: ci-top-synth
	$(call ci_step,top-early,signoff run signoff/arf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
		--out build/signoff/ci_top_early && $(call ci_partial,build/signoff/ci_top_early,$(CI_TOP_EARLY_CHECKS)))
