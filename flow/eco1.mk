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
ECO1_LANE_MAKE    = $(MAKE) --no-print-directory -C /opt/orfs/flow \
	DESIGN_CONFIG=$(CURDIR)/flow/arf_lane/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(ECO1_LANE_WORK) \
	NUM_CORES=$(LANE_CORES) \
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
