PYTHON          ?= python3
CHECKS_WORK     = build/checks
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 4
CHECKS_STA      = sta -no_init -no_splash -exit -threads 4
CHECKS_LANE     = build/arf_lane/results/asap7/arf_lane/base
CHECKS_TOP      = build/arf_top/results/asap7/arf_top/base
CHECKS_SELFTEST = $(PYTHON) tests/checks/selftest.py

# The full log goes to build/checks, and the terminal gets the result lines and any error.
CHECKS_QUIET = grep -v -E '^\[(INFO|WARNING)|^Warning [0-9]+:|^OpenROAD |^Features included|^This program|^Components of|^Found gzip'
define checks_run
	@mkdir -p $(CHECKS_WORK)
	@set -o pipefail; $(1) 2>&1 | tee $(CHECKS_WORK)/$(2).log | $(CHECKS_QUIET)
endef

.PHONY: check-floorplan check-floorplan-selftest check-top-floorplan check-top-floorplan-selftest \
	check-lane-routed check-top-routed check-routed-selftest check-clock-lane-selftest check-clock-top-selftest \
	check-layout-lane-selftest check-layout-top-selftest checks checks-selftest

# LANE FLOORPLAN
LANE_CHECK_ENV = CHECK_DB=$(CHECKS_LANE)/3_place.odb \
	CHECK_START_DB=$(CHECKS_LANE)/2_floorplan.odb \
	CHECK_CONFIG=flow/arf_lane/config.mk \
	CHECK_TARGETS=tests/checks/lane_targets.tcl

check-floorplan:
	$(call checks_run,$(LANE_CHECK_ENV) CHECK_WORK=$(CHECKS_WORK) $(CHECKS_OPENROAD) tests/checks/lane_floorplan.tcl,lane_floorplan)

check-floorplan-selftest:
	$(LANE_CHECK_ENV) $(CHECKS_SELFTEST) tests/cases/checks/lane_floorplan.cases \
		--check tests/checks/lane_floorplan.tcl --work $(CHECKS_WORK)/lane_floorplan

# TOP FLOORPLAN
TOP_CHECK_ENV = CHECK_DB=$(CHECKS_TOP)/3_place.odb \
	CHECK_CONFIG=flow/arf_top/config.mk \
	CHECK_TARGETS=tests/checks/top_targets.tcl

check-top-floorplan:
	$(call checks_run,$(TOP_CHECK_ENV) $(CHECKS_OPENROAD) tests/checks/top_floorplan.tcl,top_floorplan)

check-top-floorplan-selftest:
	$(TOP_CHECK_ENV) $(CHECKS_SELFTEST) tests/cases/checks/top_floorplan.cases \
		--check tests/checks/top_floorplan.tcl --work $(CHECKS_WORK)/top_floorplan

# ROUTED DESIGN
# Parasitics default to the flow's own extraction. Point these at the sign-off SPEF of each corner when it exists.
LANE_ROUTED ?= build/arf_lane/results/asap7/arf_lane/eco/6_final
TOP_ROUTED  ?= build/arf_top/results/asap7/arf_top/eco/6_final
LANE_SPEF   ?= $(LANE_ROUTED).spef
TOP_SPEF    ?= $(TOP_ROUTED).spef
# The flat check reads each level's SPEF under its instance, where sta drops the coupling capacitors on nodes
# of nets that cross the lane's edge, so it reads copies with every coupling capacitor grounded
# (tests/flat/spef_ground.py).
CHECKS_SPEF = $(CHECKS_WORK)/spef
FLAT_ENV = CHECK_NETLISTS="$(LANE_ROUTED).v $(TOP_ROUTED).v" CHECK_TOP=arf_top \
	CHECK_SPEFS="$(CHECKS_SPEF)/top.spef $(foreach k,0 1 2 3,u_lane$(k)=$(CHECKS_SPEF)/lane.spef)" \
	CHECK_TARGETS=tests/checks/clock_targets.tcl

$(CHECKS_SPEF)/top.spef: $(TOP_SPEF) tests/flat/spef_ground.py
	mkdir -p $(@D)
	$(PYTHON) tests/flat/spef_ground.py $< $@.part && mv $@.part $@

$(CHECKS_SPEF)/lane.spef: $(LANE_SPEF) tests/flat/spef_ground.py
	mkdir -p $(@D)
	$(PYTHON) tests/flat/spef_ground.py $< $@.part && mv $@.part $@

check-lane-routed:
	$(call checks_run,CHECK_DB=$(LANE_ROUTED).odb CHECK_SPEF=$(LANE_SPEF) CHECK_CORNER=SS \
		CHECK_TARGETS=tests/checks/clock_targets.tcl $(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,lane_clock_ss)
	$(call checks_run,CHECK_DB=$(LANE_ROUTED).odb CHECK_SPEF=$(LANE_SPEF) CHECK_CORNER=FF \
		CHECK_TARGETS=tests/checks/clock_targets.tcl $(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,lane_clock_ff)
	$(call checks_run,CHECK_DB=$(LANE_ROUTED).odb CHECK_TARGETS=tests/checks/clock_targets.tcl \
		$(CHECKS_OPENROAD) tests/checks/routed_layout.tcl,lane_routed)

check-top-routed: $(CHECKS_SPEF)/top.spef $(CHECKS_SPEF)/lane.spef
	$(call checks_run,$(FLAT_ENV) CHECK_CORNER=SS $(CHECKS_STA) tests/checks/clock_tree.tcl,flat_clock_ss)
	$(call checks_run,$(FLAT_ENV) CHECK_CORNER=FF $(CHECKS_STA) tests/checks/clock_tree.tcl,flat_clock_ff)
	$(call checks_run,CHECK_DB=$(TOP_ROUTED).odb CHECK_TARGETS=tests/checks/clock_targets.tcl \
		$(CHECKS_OPENROAD) tests/checks/routed_layout.tcl,top_routed)

# The self-tests of the routed checks take the furthest database that each level has reached.
LANE_LATEST = $(firstword $(wildcard $(LANE_ROUTED).odb $(CHECKS_LANE)/4_cts.odb $(CHECKS_LANE)/3_place.odb) \
	$(LANE_ROUTED).odb)
TOP_LATEST  = $(firstword $(wildcard $(TOP_ROUTED).odb $(CHECKS_TOP)/4_cts.odb $(CHECKS_TOP)/3_place.odb) \
	$(TOP_ROUTED).odb)
LANE_SLOW_VIEW ?= $(LANE_VIEWS)/arf_lane_slow_max.lib

check-routed-selftest: check-clock-lane-selftest check-clock-top-selftest check-layout-lane-selftest \
	check-layout-top-selftest

check-clock-lane-selftest:
	CHECK_DB=$(LANE_LATEST) CHECK_CORNER=SS CHECK_TARGETS=tests/checks/clock_targets.tcl \
		$(CHECKS_SELFTEST) tests/cases/checks/clock_lane.cases \
		--check tests/checks/clock_tree.tcl --work $(CHECKS_WORK)/clock_lane

check-clock-top-selftest:
	CHECK_DB=$(TOP_LATEST) CHECK_EXTRA_LIBS=$(LANE_SLOW_VIEW) CHECK_CORNER=SS \
		CHECK_TARGETS=tests/checks/clock_targets.tcl $(CHECKS_SELFTEST) tests/cases/checks/clock_top.cases \
		--check tests/checks/clock_tree.tcl --work $(CHECKS_WORK)/clock_top

check-layout-lane-selftest:
	CHECK_DB=$(LANE_LATEST) CHECK_TARGETS=tests/checks/clock_targets.tcl \
		$(CHECKS_SELFTEST) tests/cases/checks/routed_lane.cases \
		--check tests/checks/routed_layout.tcl --work $(CHECKS_WORK)/routed_lane

check-layout-top-selftest:
	CHECK_DB=$(TOP_LATEST) CHECK_TARGETS=tests/checks/clock_targets.tcl \
		$(CHECKS_SELFTEST) tests/cases/checks/routed_top.cases \
		--check tests/checks/routed_layout.tcl --work $(CHECKS_WORK)/routed_top

checks: check-floorplan check-top-floorplan check-lane-routed check-top-routed

checks-selftest: check-floorplan-selftest check-top-floorplan-selftest check-routed-selftest
