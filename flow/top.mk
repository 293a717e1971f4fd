FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/arf_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/arf_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/arf_top/base
TOP_CORES ?= 11
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_FLOW = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/arf_top/config.mk \
	WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" LANE_CLOCK=$(TOP_BUILD)/lane_clock.txt
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_CORES)

TOP_RUN = $(TOP_FLOW) run RUN_SCRIPT=flow/arf_top/$(1) RUN_LOG_NAME_STEM=$(basename $(1))
TOP_PICTURE = klayout -b -r flow/scripts/layout_image.py -rd table=$(TOP_REPORTS)/$(1)_layout.tsv \
	-rd image=$(TOP_REPORTS)/$(1)_layout.png

.PHONY: top-synth top-floorplan top-power-sources top-place top-reports top-cts top-grt top-route top-final top-eco \
	top-merge top-refinish top-route-picture top-route-reports top-early top-signoff top-clean

top-synth: $(RELEASE_SRC)/stamp
	$(TOP_FLOW) synth

# The lanes are hardened first. Their abstract and timing views come from lane.mk.
top-floorplan: top-synth $(LANE_VIEWS)/arf_lane.lef
	$(TOP_FLOW) floorplan

top-power-sources: top-floorplan
	$(call TOP_RUN,power_sources.tcl)

top-place: top-floorplan
	$(TOP_FLOW) place

top-reports: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/arf_top/place_report.tcl RUN_LOG_NAME_STEM=place_report REPORT_STAGE=place
	$(call TOP_PICTURE,place)

# LANE CLOCK
# The spine is balanced to the lanes' mean register arrival, which only the routed lane gives. LANE_CLOCK_DB and
# LANE_CLOCK_SPEF can name a frozen copy of the routed lane while the lane itself is being rebuilt.
LANE_CLOCK_DB ?= $(LANE_FINAL)/6_final.odb
LANE_CLOCK_SPEF ?= $(LANE_FINAL)/6_final.spef

$(TOP_BUILD)/lane_clock.txt: $(LANE_VIEWS)/arf_lane.lef
	mkdir -p $(TOP_BUILD)
	rm -f $@
	for corner in slow fast; do \
		LANE_CORNER=$$corner LANE_DB=$(LANE_CLOCK_DB) LANE_SPEF=$(LANE_CLOCK_SPEF) \
		LANE_SDC=flow/constraints/arf_lane.sdc LANE_CLOCK=$@ $(TOP_OPENROAD) flow/arf_top/lane_clock.tcl \
		> $(TOP_BUILD)/lane_clock_$$corner.log 2>&1 || exit 1; \
	done

top-cts: top-place $(TOP_BUILD)/lane_clock.txt
	$(TOP_FLOW) cts

# flow/arf_top/grt.tcl routes once and allows what overflow is left, which the flow's own step does not. It runs
# again only when the tree or its own inputs changed, so that the sign-off step of make signoff, which depends on
# the whole chain, finds the routed top up to date instead of routing it a second time.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/arf_top/grt.tcl flow/arf_top/grt_layers.tcl \
		flow/arf_top/htree_guides.tcl flow/constraints/arf_top_func.sdc
	$(call TOP_RUN,grt.tcl)

top-grt: top-cts
	@$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_grt.odb

# TOP_ROUTE_ITERATIONS stops the detailed router after that many passes, with whatever markers are left.
TOP_ROUTE_ITERATIONS ?= 20
TOP_ROUTE_ARGS = $(if $(TOP_ROUTE_ITERATIONS),DETAILED_ROUTE_ARGS='-droute_end_iter $(TOP_ROUTE_ITERATIONS) \
	-drc_report_iter_step 1 -verbose 1')

top-route: top-grt
	$(TOP_FLOW) $(TOP_ROUTE_ARGS) route

# The flow's GDS merge depends on a phony check, so its finish target merges again at every call and leaves a
# newer GDS behind. The finished top is a file target too, so that the sign-off step, which walks the whole
# chain, does not run the ECO a second time (make_signoff_2 did, while the routed checks read its database).
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) $(TOP_ROUTE_ARGS) route
	$(TOP_FLOW) finish

top-final: top-grt
	@$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds

# TIMING ECO
# The routed top's last setup and slew misses are mended on a flow variant of its own, which checks, sign-off
# and hand-off read, by threshold swaps that need no new wire. The top keeps its hold buffers. Delay cells for
# hold (TOP_ECO_HOLD_REPAIR = 1) reroute their nets and those of wires split over their own pins, without
# which the router stopped three times with DRT-1231.
TOP_FINAL = $(TOP_BUILD)/results/asap7/arf_top/eco
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
TOP_ECO_HOLD_REPAIR ?= 0
TOP_ECO_HOLD_MARGIN ?= 6
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_SLEW_MARGIN ?= 5
TOP_ECO_CLOCK_SLEW ?= 60
TOP_ECO_ROUTE_ITERATIONS ?= 20

$(TOP_FINAL)/6_final.gds: $(TOP_RESULTS)/6_final.gds flow/scripts/timing_eco.tcl flow/constraints/arf_top_func.sdc
	mkdir -p $(TOP_FINAL)
	$(TOP_ECO_FLOW) ECO_SOURCE=$(CURDIR)/$(TOP_RESULTS) ECO_SDC=$(CURDIR)/flow/constraints/arf_top_func.sdc \
		ECO_REMOVE_HOLD_BUFFERS=0 ECO_SHORTEN_FOR_SETUP=0 ECO_HOLD_REPAIR=$(TOP_ECO_HOLD_REPAIR) ECO_REROUTE_NEIGHBOURS=0 ECO_CELL_PADDING=0 ECO_SPLIT_WIRES=1 ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
		ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_timing_eco
	cp $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report do-gds

# The routed top is finished first, and the ECO then runs only when the finished top or its own inputs changed.
top-eco: top-final $(TOP_FINAL)/6_final.gds

# The lane's GDS joins the top's only in the last merge, so a lane routed again needs no more than this.
top-merge:
	$(TOP_FLOW) do-gds
	$(TOP_ECO_FLOW) do-gds

# Finishing again from the routed database, after a change to the finishing hooks.
top-refinish:
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

# The flow's own routing picture, scaled for runs/.
top-route-picture:
	klayout -zz -rd source=$(TOP_REPORTS)/final_routing.webp.png -rd image=runs/arf_top_route.png -rd width=400 \
		-r flow/scripts/image_scale.py

top-route-reports: top-final
	$(TOP_FLOW) run RUN_SCRIPT=flow/arf_top/place_report.tcl RUN_LOG_NAME_STEM=route_report REPORT_STAGE=route
	$(call TOP_PICTURE,route)

top-early: top-place
	TMPDIR=/tmp signoff run signoff/arf_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_BUILD)/early

TOP_SIGNOFF_JOBS ?= 4
top-signoff: top-eco
	TMPDIR=/tmp signoff run signoff/arf_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/arf_top

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_BUILD)/lane_clock.*
