LANE_WORK    = $(CURDIR)/build/arf_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/arf_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/arf_lane/base
LANE_VIEWS   = $(LANE_WORK)/views
LANE_FINAL   = $(LANE_WORK)/results/asap7/arf_lane/eco

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
# Synthesis also leaves SLVT out, and the repairs after it swap to SLVT only where a path needs it.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
LANE_CORES ?= 8
LANE_MAKE = $(MAKE) --no-print-directory -C /opt/orfs/flow \
	DESIGN_CONFIG=$(CURDIR)/flow/arf_lane/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(LANE_WORK) \
	NUM_CORES=$(LANE_CORES)
LANE_FLOW = $(LANE_MAKE) DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_RUN = $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(basename $(1))
LANE_OPENROAD = openroad -exit -no_init -no_splash -threads $(LANE_CORES)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-reports lane-route-picture lane-early lane-cts lane-grt \
	lane-route lane-eco lane-final lane-views lane-signoff lane lane-clean lane-force

# STAGES
# Only synthesis goes through the flow's own dependencies on the RTL. Each later stage runs from the
# database before it, so a stage never synthesises again with the later stages' cell list.
lane-force:

$(LANE_RESULTS)/1_synth.odb: lane-force $(RELEASE_SRC)/stamp
	$(LANE_MAKE) DONT_USE_CELLS='$(LANE_DONT_USE) *_ASAP7_75t_SL' synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb
	$(LANE_FLOW) do-floorplan
	$(call LANE_RUN,utilisation.tcl) UTILISATION_TARGET=54

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(LANE_FLOW) do-place

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(call LANE_RUN,lane_grt.tcl)

# LANE_ROUTE_ITERATIONS stops the detailed router after that many passes, with whatever markers are left.
# Empty runs it to the end.
LANE_ROUTE_ITERATIONS ?= 20
LANE_ROUTE_ARGS = $(if $(LANE_ROUTE_ITERATIONS),DETAILED_ROUTE_ARGS='-droute_end_iter $(LANE_ROUTE_ITERATIONS) \
	-drc_report_iter_step 1 -verbose 1')

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_FLOW) $(LANE_ROUTE_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) do-finish
	$(LANE_FLOW) do-gds

# TIMING ECO
# A flow variant of its own starts from the finished lane and its extraction. Hold buffers that keep
# HOLD_SLACK_MARGIN at both corners without their delay come out, hold buffers on paths still short of setup
# take shorter delay cells where that margin allows, paths short of LANE_ECO_HOLD_MARGIN get delay
# cells where LANE_ECO_SETUP_MARGIN allows, registers over the clock slew limit get a buffer of their own,
# and the changed nets are routed again. Views, checks and sign-off
# read this variant.
LANE_ECO_ROUTE_ITERATIONS ?= 20
LANE_ECO_HOLD_MARGIN ?= 6
LANE_ECO_SETUP_MARGIN ?= 10
LANE_ECO_SLEW_MARGIN ?= 5
LANE_ECO_CLOCK_SLEW ?= 60
LANE_ECO_FLOW = $(LANE_FLOW) FLOW_VARIANT=eco

$(LANE_FINAL)/6_final.gds: $(LANE_RESULTS)/6_final.gds flow/scripts/timing_eco.tcl flow/constraints/arf_lane.sdc
	mkdir -p $(LANE_FINAL)
	$(LANE_ECO_FLOW) ECO_SOURCE=$(LANE_RESULTS) ECO_SDC=$(CURDIR)/flow/constraints/arf_lane.sdc \
		ECO_REMOVE_HOLD_BUFFERS=1 ECO_HOLD_REPAIR=1 ECO_SHORTEN_FOR_SETUP=1 ECO_REROUTE_NEIGHBOURS=0 ECO_CELL_PADDING=0 ECO_SPLIT_WIRES=0 ECO_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS) \
		ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(LANE_ECO_SLEW_MARGIN) ECO_CLOCK_SLEW=$(LANE_ECO_CLOCK_SLEW) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_timing_eco
	cp $(LANE_FINAL)/6_1_fill.sdc $(LANE_FINAL)/6_final.sdc
	$(LANE_ECO_FLOW) do-6_report do-gds

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds
lane-eco: $(LANE_FINAL)/6_final.gds

lane-reports: lane-place
	$(call LANE_RUN,cell_report.tcl)
	$(call LANE_RUN,place_report.tcl)
	klayout -zz -rd table=$(LANE_REPORTS)/place_layout.tsv -rd image=$(LANE_REPORTS)/place_layout.png \
		-r flow/scripts/layout_image.py

# The flow's own routing picture with its markers, scaled for runs/.
lane-route-picture: $(LANE_FINAL)/6_final.gds
	klayout -zz -rd source=$(LANE_WORK)/reports/asap7/arf_lane/eco/final_routing.webp.png -rd image=runs/arf_lane_route.png -rd width=400 \
		-r flow/scripts/image_scale.py

lane-early: lane-place
	signoff run signoff/arf_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/arf_lane/early

# VIEWS FOR THE TOP
# Each corner is written in a session of its own, since a session with several corners gives every view the
# slow clock-to-output. Each session writes the corner's max view, whose clock-to-output tables follow the
# latest derated paths, and its min view, which follows the earliest (view_tables.tcl). The top's flow reads
# each corner's pair with read_liberty -max and -min, and sign-off reads one file for each of its corners.
# The three sessions run side by side on four threads each.
LANE_VIEW_FILES = $(foreach corner,slow fast typ,$(foreach side,max min,$(LANE_VIEWS)/arf_lane_$(corner)_$(side).lib))
$(LANE_VIEWS)/arf_lane.lef: $(LANE_FINAL)/6_final.gds flow/scripts/lane_views.tcl flow/scripts/view_tables.tcl \
		flow/constraints/arf_lane.sdc
	mkdir -p $(LANE_VIEWS)
	rm -f $(LANE_VIEWS)/*.lib
	pids=""; for corner in slow fast typical; do \
		LANE_RESULTS=$(LANE_FINAL) LANE_VIEWS=$(LANE_VIEWS) LANE_SDC=flow/constraints/arf_lane.sdc \
		VIEW_CORNER=$$corner openroad -exit -no_init -no_splash -threads 4 flow/scripts/lane_views.tcl \
		> $(LANE_VIEWS)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^View " $(LANE_VIEWS)/slow.log $(LANE_VIEWS)/fast.log $(LANE_VIEWS)/typical.log; \
	for file in $(LANE_VIEW_FILES); do [ -s $$file ] || { echo "lane views: $$file is missing"; failed=1; }; done; \
	if [ $$failed -ne 0 ]; then rm -f $@; exit 1; fi

lane-views: $(LANE_VIEWS)/arf_lane.lef

lane-signoff: lane-views
	signoff run signoff/arf_lane.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/arf_lane

lane: lane-views

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects $(LANE_VIEWS)
