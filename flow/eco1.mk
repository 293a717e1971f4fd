ECO1_WORK = $(CURDIR)/build/eco1
ECO1_SRC  = build/eco1/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch

.PHONY: eco1-src

# PATCHED SOURCES
# Release 1.1's RTL, bench, model and case generator are copied and patched, and the cases are generated
# again by the patched generator. The sign-off configurations of ECO 1 read only this copy.
$(ECO1_SRC)/stamp: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_SRC)/tests/cases
	touch $@

eco1-src: $(ECO1_SRC)/stamp

# LANE SYNTHESIS
# The patched RTL goes through the lane's own synthesis settings in a work folder of its own. Its netlist is
# the ECO configuration's synthesised netlist, and the registers whose next state differs from release 1.1's
# netlist are found by name (changed_registers.py).
ECO1_LANE_WORK    = $(ECO1_WORK)/arf_lane
ECO1_LANE_SYNTH   = $(ECO1_LANE_WORK)/results/asap7/arf_lane/base
ECO1_LANE_FINAL   = $(ECO1_LANE_WORK)/results/asap7/arf_lane/eco1
ECO1_LANE_VIEWS   = $(ECO1_LANE_WORK)/views
ECO1_CHANGES      = $(ECO1_WORK)/changes/changed_registers.txt
ECO1_LANE_FILES   = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/arf_lane_eco1.json'))['files']))"))
ECO1_CORES       ?= 4
ECO1_LANE_MAKE    = $(MAKE) --no-print-directory -C /opt/orfs/flow \
	DESIGN_CONFIG=$(CURDIR)/flow/arf_lane/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(ECO1_LANE_WORK) \
	NUM_CORES=$(ECO1_CORES) \
	VERILOG_FILES='$(ECO1_LANE_FILES)'

.PHONY: eco1-lane-synth eco1-changes eco1-lane eco1-lane-views eco1-lane-signoff

$(ECO1_LANE_SYNTH)/1_2_yosys.v: $(ECO1_SRC)/stamp
	$(ECO1_LANE_MAKE) DONT_USE_CELLS='$(LANE_DONT_USE) *_ASAP7_75t_SL' synth

$(ECO1_CHANGES): $(LANE_RESULTS)/1_2_yosys.v $(ECO1_LANE_SYNTH)/1_2_yosys.v flow/scripts/changed_registers.py
	$(PYTHON) flow/scripts/changed_registers.py $(LANE_RESULTS)/1_2_yosys.v $(ECO1_LANE_SYNTH)/1_2_yosys.v \
		--work $(ECO1_WORK)/changes --out $@

eco1-lane-synth: $(ECO1_LANE_SYNTH)/1_2_yosys.v
eco1-changes: $(ECO1_CHANGES)

# LANE ECO
# A flow variant of its own starts from release 1.1's signed-off lane (the timing ECO's variant), which it reads
# and never writes. The patch, placement, reroute and fill are in eco1_patch.tcl, and the flow's own report and
# GDS steps then extract and stream the result.
ECO1_ROUTE_ITERATIONS ?= 20
ECO1_LANE_FLOW = $(ECO1_LANE_MAKE) DONT_USE_CELLS='$(LANE_DONT_USE)' FLOW_VARIANT=eco1

$(ECO1_LANE_FINAL)/6_final.gds: $(LANE_FINAL)/6_final.gds $(ECO1_CHANGES) flow/scripts/eco1_patch.tcl
	mkdir -p $(ECO1_LANE_FINAL)
	$(ECO1_LANE_FLOW) ECO_SOURCE=$(LANE_FINAL) ECO_SDC=$(CURDIR)/flow/constraints/arf_lane.sdc \
		ECO_CHANGES=$(ECO1_CHANGES) ECO_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_patch.tcl RUN_LOG_NAME_STEM=6_0_eco1_patch
	cp $(ECO1_LANE_FINAL)/6_1_fill.sdc $(ECO1_LANE_FINAL)/6_final.sdc
	$(ECO1_LANE_FLOW) do-6_report do-gds

eco1-lane: $(ECO1_LANE_FINAL)/6_final.gds

# LANE VIEWS
# The lane's own view rule (lane.mk), called on the ECO's database. The ECO's GDS is marked old for that call, so
# the timing ECO rule of release 1.1 that makes the same file name in its own folder is never started there, and
# the call leaves this rule out, since its target is then the same file as lane.mk's.
ifndef ECO1_VIEWS_CALL
$(ECO1_LANE_VIEWS)/arf_lane.lef: $(ECO1_LANE_FINAL)/6_final.gds flow/scripts/lane_views.tcl flow/scripts/view_tables.tcl \
		flow/constraints/arf_lane.sdc
	$(MAKE) --no-print-directory -o $(ECO1_LANE_FINAL)/6_final.gds LANE_FINAL=$(ECO1_LANE_FINAL) \
		LANE_VIEWS=$(ECO1_LANE_VIEWS) ECO1_VIEWS_CALL=1 $(ECO1_LANE_VIEWS)/arf_lane.lef
	@if cmp -s $(LANE_VIEWS)/arf_lane.lef $@; then echo "eco1: the lane's LEF equals release 1.1's"; \
	else echo "eco1: the lane's LEF differs from release 1.1's"; diff $(LANE_VIEWS)/arf_lane.lef $@ | head -20; fi
endif

eco1-lane-views: $(ECO1_LANE_VIEWS)/arf_lane.lef

eco1-lane-signoff: eco1-lane-views
	signoff run signoff/arf_lane_eco1.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/arf_lane_eco1

# TOP
# Release 1.1's finished top takes the ECO's lane as its macro. The lane's pins and outline are unchanged, so
# the top's database, netlist and parasitics are copied as they are, and only the GDS is merged again with
# the new lane. A lane LEF that differs from release 1.1's stops the stage, since the top would then need a
# scripted ECO of its own.
ECO1_TOP_WORK  = build/eco1/arf_top
ECO1_TOP_FINAL = $(ECO1_TOP_WORK)/results/asap7/arf_top/eco
ECO1_TOP_FLOW  = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/arf_top/config.mk \
	WORK_HOME=$(ECO1_TOP_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=eco \
	LANE_CLOCK=$(TOP_BUILD)/lane_clock.txt LANE_VIEWS=$(ECO1_LANE_VIEWS) LANE_GDS=$(ECO1_LANE_FINAL)/6_final.gds

.PHONY: eco1-top eco1-top-signoff

$(ECO1_TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.gds $(ECO1_LANE_FINAL)/6_final.gds $(ECO1_LANE_VIEWS)/arf_lane.lef
	cmp $(LANE_VIEWS)/arf_lane.lef $(ECO1_LANE_VIEWS)/arf_lane.lef
	mkdir -p $(ECO1_TOP_FINAL) $(ECO1_TOP_WORK)/logs/asap7/arf_top/eco $(ECO1_TOP_WORK)/reports/asap7/arf_top/eco
	cp $(foreach file,odb def v sdc spef,$(TOP_FINAL)/6_final.$(file)) $(ECO1_TOP_FINAL)/
	$(ECO1_TOP_FLOW) do-gds

eco1-top: $(ECO1_TOP_FINAL)/6_final.gds

eco1-top-signoff: eco1-top
	TMPDIR=/tmp signoff run signoff/arf_top_eco1.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/arf_top_eco1

# OWN CHECKS
# The project's own scripts on the ECO's design, each in folders of its own under build/eco1.
ECO1_SIGNOFF_LANE = build/signoff/arf_lane_eco1
ECO1_SIGNOFF_TOP  = build/signoff/arf_top_eco1
ECO1_TOP_VIEWS    = $(ECO1_TOP_WORK)/views
ECO1_OWN = $(MAKE) --no-print-directory -j1 -o $(ECO1_LANE_FINAL)/6_final.gds -o $(ECO1_TOP_FINAL)/6_final.gds \
	LANE_ROUTED=$(ECO1_LANE_FINAL)/6_final TOP_ROUTED=$(ECO1_TOP_FINAL)/6_final CHECKS_WORK=build/eco1/checks \
	LANE_SCAN_DB=$(ECO1_LANE_FINAL)/6_final.odb TOP_SCAN_DB=$(ECO1_TOP_FINAL)/6_final.odb SCAN_WORK=build/eco1/scan \
	FLAT_WORK=build/eco1/flat FLAT_TOP_OUT=$(ECO1_SIGNOFF_TOP) FLAT_LANE_OUT=$(ECO1_SIGNOFF_LANE) \
	TOP_VIEWS=$(ECO1_TOP_VIEWS) VIEW_LANE_VIEWS=$(ECO1_LANE_VIEWS) VIEW_WORK=build/eco1/view_compare

.PHONY: eco1-four-state eco1-checks check-eco1-top-frozen eco1-scan-lane eco1-scan-top eco1-flat-timing eco1-top-views eco1-view-compare

eco1-four-state: $(ECO1_SRC)/stamp
	FOUR_STATE_RTL=$(ECO1_SRC)/rtl FOUR_STATE_OUT=build/eco1/four_state sh tests/four_state/run.sh

eco1-checks: check-eco1-top-frozen
	$(ECO1_OWN) check-lane-routed check-top-routed

# Sign-off's frozen check refuses a start that equals the final layout, which the ECO's top is. This check stands
# in for it: the top's database, DEF and netlist must be release 1.1's byte for byte, and the lane's LEF too.
ECO1_FROZEN_TOP  ?= $(TOP_FINAL)
ECO1_FROZEN_LANE ?= $(LANE_VIEWS)
check-eco1-top-frozen:
	@failed=0; \
	for file in 6_final.odb 6_final.def 6_final.v; do \
		if cmp -s $(ECO1_FROZEN_TOP)/$$file $(ECO1_TOP_FINAL)/$$file; then echo "PASS  top $$file equals release 1.1's"; \
		else echo "FAIL  top $$file differs from release 1.1's ($(ECO1_FROZEN_TOP)/$$file)"; failed=1; fi; \
	done; \
	if cmp -s $(ECO1_FROZEN_LANE)/arf_lane.lef $(ECO1_LANE_VIEWS)/arf_lane.lef; then echo "PASS  lane LEF equals release 1.1's"; \
	else echo "FAIL  lane LEF differs from release 1.1's"; failed=1; fi; \
	exit $$failed

eco1-scan-lane:
	$(ECO1_OWN) scan-lane

eco1-scan-top:
	$(ECO1_OWN) scan-top

eco1-flat-timing:
	$(ECO1_OWN) flat-timing

eco1-top-views:
	$(ECO1_OWN) top-views

eco1-view-compare:
	$(ECO1_OWN) view-compare $(if $(VIEW_LEVELS),VIEW_LEVELS='$(VIEW_LEVELS)') $(if $(VIEW_SESSIONS),VIEW_SESSIONS=$(VIEW_SESSIONS))
