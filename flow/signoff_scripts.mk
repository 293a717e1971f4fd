PYTHON       ?= python3
ASAP7_DIR    ?= /opt/orfs/flow/platforms/asap7
ASAP7_LIBS    = $(ASAP7_DIR)/lib/NLDM
OWN_OPENROAD  = openroad -exit -no_init -no_splash -threads 4
OWN_STA       = sta -no_init -no_splash -exit -threads 4

# The kit's standard cells at one corner (SS, FF or TT), in all three threshold flavours.
asap7_liberty = $(foreach vt,L R SL,$(addprefix $(ASAP7_LIBS)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)VT_$(1)_nldm_220123.lib))

# Each level is checked on its furthest database, the routed one once it exists.
# Each level's routed database is its timing ECO's variant, and the scan chains are recorded at placement.
SCRIPTS_LANE_RESULTS = build/arf_lane/results/asap7/arf_lane/base
SCRIPTS_LANE_FINAL   = build/arf_lane/results/asap7/arf_lane/eco
SCRIPTS_TOP_RESULTS  = build/arf_top/results/asap7/arf_top/base
SCRIPTS_TOP_FINAL    = build/arf_top/results/asap7/arf_top/eco
LANE_SCAN_DB ?= $(firstword $(wildcard $(SCRIPTS_LANE_FINAL)/6_final.odb) $(SCRIPTS_LANE_RESULTS)/3_place.odb)
TOP_SCAN_DB  ?= $(firstword $(wildcard $(SCRIPTS_TOP_FINAL)/6_final.odb) $(SCRIPTS_TOP_RESULTS)/3_place.odb)
LANE_CHAINS  ?= $(SCRIPTS_LANE_RESULTS)/scan_chains.json
TOP_CHAINS   ?= $(SCRIPTS_TOP_RESULTS)/scan_chains.json

.PHONY: flat-spef scan-lane scan-top scan-selftest flat-timing flat-timing-placed flat-timing-selftest signoff-scripts \
	signoff-scripts-selftest

# SCAN SHIFT
SCAN_WORK  = build/scan
SCAN_CELLS = $(SCAN_WORK)/cells.v

# Cells without a function (the ICG) come out empty here and take the project's own model instead.
$(SCAN_CELLS):
	@mkdir -p $(SCAN_WORK)
	@echo "cell models from the kit's Liberty, log in $(SCAN_WORK)/cells.log"
	@TMPDIR=/tmp yosys -q -l $(SCAN_WORK)/cells.log \
		-p '$(foreach lib,$(call asap7_liberty,TT),read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) write_verilog -noattr $@'

scan_netlist = rm -f $(2) && SCAN_DB=$(1) SCAN_NETLIST=$(2) $(OWN_OPENROAD) tests/scan/write_netlist.tcl \
	> $(2:.v=.log) 2>&1

SCAN_LANE_ARGS = --module arf_lane --clock core_clk --hold scan_en=1 --cells $(SCAN_CELLS)
SCAN_TOP_ARGS  = --module arf_top --clock core_clk --clock hclk --hold scan_en=1 --hold test_mode=1 --cells $(SCAN_CELLS)

scan-lane: $(SCAN_CELLS)
	mkdir -p $(SCAN_WORK)/lane
	$(call scan_netlist,$(LANE_SCAN_DB),$(SCAN_WORK)/lane/arf_lane.v)
	$(PYTHON) tests/scan/shift_sim.py $(SCAN_LANE_ARGS) --netlist $(SCAN_WORK)/lane/arf_lane.v \
		--chains $(LANE_CHAINS) --work $(SCAN_WORK)/lane

# The lane's chains run from the top's scan_in[4k] to scan_in[4k+3] through u_lane<k>.
scan-top: $(SCAN_CELLS)
	mkdir -p $(SCAN_WORK)/top
	$(call scan_netlist,$(TOP_SCAN_DB),$(SCAN_WORK)/top/arf_top.v)
	$(call scan_netlist,$(LANE_SCAN_DB),$(SCAN_WORK)/top/arf_lane.v)
	$(PYTHON) tests/scan/shift_sim.py $(SCAN_TOP_ARGS) --netlist $(SCAN_WORK)/top/arf_top.v \
		--netlist $(SCAN_WORK)/top/arf_lane.v --chains $(TOP_CHAINS) \
		$(foreach k,0 1 2 3,--chains $(LANE_CHAINS)@$(shell echo $$((4 * $(k))))) --work $(SCAN_WORK)/top

# Each damaged copy of the lane must fail: a record one stage short, two links swapped between chains,
# an open link and a missing database.
scan-selftest: $(SCAN_CELLS)
	$(PYTHON) tests/scan/selftest.py --db $(LANE_SCAN_DB) --chains $(LANE_CHAINS) --cells $(SCAN_CELLS) \
		--work $(SCAN_WORK)/selftest

# FLAT TIMING
# The inputs are sign-off's own layout netlists and extracted parasitics of each level.
FLAT_WORK         = build/flat
FLAT_TOP_OUT     ?= build/signoff/arf_top
FLAT_LANE_OUT    ?= build/signoff/arf_lane
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_LANE_NETLIST ?= $(FLAT_LANE_OUT)/layout/final.v
# Each level's SPEF is read under its instance, where sta drops the coupling capacitors on nodes of nets that
# cross the lane's edge (the lane's vd_data[14] read 1.9 fF of its 5.5 fF), so the flat sessions read copies
# with every coupling capacitor grounded on its own net's node (tests/flat/spef_ground.py).
FLAT_SPEF_WORK = $(FLAT_WORK)/spef
FLAT_TOP_SPEF_slow  ?= $(FLAT_SPEF_WORK)/top_SS.spef
FLAT_TOP_SPEF_fast  ?= $(FLAT_SPEF_WORK)/top_FF.spef
FLAT_LANE_SPEF_slow ?= $(FLAT_SPEF_WORK)/lane_SS.spef
FLAT_LANE_SPEF_fast ?= $(FLAT_SPEF_WORK)/lane_FF.spef
FLAT_SPEFS = $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast) $(FLAT_LANE_SPEF_slow) $(FLAT_LANE_SPEF_fast)

$(FLAT_SPEF_WORK)/top_%.spef: $(FLAT_TOP_OUT)/parasitics/%.spef tests/flat/spef_ground.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/flat/spef_ground.py $< $@.part && mv $@.part $@

$(FLAT_SPEF_WORK)/lane_%.spef: $(FLAT_LANE_OUT)/parasitics/%.spef tests/flat/spef_ground.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/flat/spef_ground.py $< $@.part && mv $@.part $@

flat-spef: $(FLAT_SPEFS)
FLAT_LIBERTY_slow = $(call asap7_liberty,SS) $(ASAP7_LIBS)/fakeram_256x64.lib
FLAT_LIBERTY_fast = $(call asap7_liberty,FF) $(ASAP7_LIBS)/fakeram_256x64.lib

# ahb_htrans[0] is an unread input, so its port net has no load and no parasitics.
FLAT_UNANNOTATED_MAX ?= 1

# One sta session for each mode and corner. Arguments: mode, corner, top netlist, lane netlist, top SPEF,
# lane SPEF, 1 for propagated clocks, report folder.
flat_inputs = FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_SDC=flow/constraints/arf_top_$(strip $(1)).sdc \
	FLAT_LIBERTY="$(FLAT_LIBERTY_$(strip $(2)))" FLAT_TOP_NETLIST=$(strip $(3)) FLAT_LANE_NETLIST=$(strip $(4)) \
	FLAT_TOP_SPEF=$(strip $(5)) FLAT_LANE_SPEF=$(strip $(6)) FLAT_PROPAGATED=$(strip $(7)) FLAT_REPORTS=$(strip $(8)) \
	FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX)
FLAT_STA = sta -no_init -no_splash -exit -threads 3
flat_session = mkdir -p $(8) && rm -f $(8)/classes.txt && $(call flat_inputs,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)) \
	$(FLAT_STA) tests/flat/flat_timing.tcl > $(8)/sta.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)  ' $(8)/sta.log; [ $$status -eq 0 ] && grep -q '^PASS  flat timing' $(8)/sta.log

# The path class tables of the four sessions in one file. A session that stopped before its classes fails here.
flat_summary = missing=0; \
	for scenario in func_slow func_fast shift_slow shift_fast; do \
		if [ -s $(1)/$$scenario/classes.txt ]; then cat $(1)/$$scenario/classes.txt; \
		else echo "$$scenario: no path classes, the session stopped before them"; missing=1; fi; \
		echo; \
	done > $(1)/summary.txt; \
	echo "path classes by mode and corner in $(1)/summary.txt"; [ $$missing -eq 0 ]

# The four sessions run side by side on three threads each, and each prints its verdicts to a file of its own.
flat-timing: $(FLAT_SPEFS)
	@mkdir -p $(FLAT_WORK); failed=0; pids=""; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	( $(call flat_session,$(mode),$(corner),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SPEF_$(corner)),\
		$(FLAT_LANE_SPEF_$(corner)),1,$(FLAT_WORK)/$(mode)_$(corner)) ) > $(FLAT_WORK)/$(mode)_$(corner).verdicts 2>&1 & \
	pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_WORK)/$(mode)_$(corner).verdicts)); \
	$(call flat_summary,$(FLAT_WORK)) || failed=1; \
	exit $$failed

# PLACED ESTIMATE
# Before routing, each level's placed database gives a netlist and estimated parasitics, and clocks stay ideal.
# The figures are estimates only. Estimated parasitics do not depend on the corner.
FLAT_PLACED = $(FLAT_WORK)/placed

placed_views = mkdir -p $(FLAT_PLACED) && FLAT_DB=$(1) FLAT_PLATFORM=$(ASAP7_DIR) FLAT_LIBERTY="$(FLAT_LIBERTY_slow)" \
	FLAT_SPEF=$(2).spef FLAT_NETLIST=$(2).v $(OWN_OPENROAD) tests/flat/placed_views.tcl > $(2).log 2>&1

$(FLAT_PLACED)/arf_lane.spef: $(SCRIPTS_LANE_RESULTS)/3_place.odb
	$(call placed_views,$<,$(FLAT_PLACED)/arf_lane)

$(FLAT_PLACED)/arf_top.spef: $(SCRIPTS_TOP_RESULTS)/3_place.odb
	$(call placed_views,$<,$(FLAT_PLACED)/arf_top)

flat-timing-placed: $(FLAT_PLACED)/arf_top.spef $(FLAT_PLACED)/arf_lane.spef
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	( $(call flat_session,$(mode),$(corner),$(FLAT_PLACED)/arf_top.v,$(FLAT_PLACED)/arf_lane.v,\
		$(FLAT_PLACED)/arf_top.spef,$(FLAT_PLACED)/arf_lane.spef,0,$(FLAT_PLACED)/$(mode)_$(corner)) ) || failed=1;)) \
	exit $$failed

# Each damaged input must fail: a core clock period cut to 600 ps, a missing lane SPEF, 20 nets without
# parasitics and an unknown cell in the lane. The cases run on the placed estimate, which always exists.
flat-timing-selftest: $(FLAT_PLACED)/arf_top.spef $(FLAT_PLACED)/arf_lane.spef
	$(call flat_inputs,func,slow,$(FLAT_PLACED)/arf_top.v,$(FLAT_PLACED)/arf_lane.v,$(FLAT_PLACED)/arf_top.spef,\
		$(FLAT_PLACED)/arf_lane.spef,0,) FLAT_SELFTEST_WORK=$(FLAT_WORK)/selftest $(PYTHON) tests/flat/selftest.py

signoff-scripts: scan-lane scan-top flat-timing

signoff-scripts-selftest: scan-selftest flat-timing-selftest

# VIEW COMPARISON
# Each level's timing views against flat timing, pin by pin: the lane's views at every lane pin of the top, and
# the top's views at every port, in func and shift at SS and FF. Each view session reads the corner's max view
# with read_liberty -max and its min view with -min. The flat sessions take several times longer, so the lane's
# are split into parts (every N-th pin) and all are listed first, to start first. Every session is
# single-threaded, and VIEW_SESSIONS of them run side by side.
VIEW_WORK       ?= build/view_compare
VIEW_LANE_VIEWS ?= $(LANE_VIEWS)
VIEW_TOP_VIEWS  ?= $(TOP_VIEWS)
VIEW_SCENARIOS   = func_slow func_fast shift_slow shift_fast
VIEW_LEVELS      = lane top
VIEW_SESSIONS   ?= 14
VIEW_STA         = sta -no_init -no_splash -exit -threads 1
VIEW_PARTS_lane_flat = 6
VIEW_PARTS_lane_view = 1
VIEW_PARTS_top_flat  = 2
VIEW_PARTS_top_view  = 1

# The views of each level, side and corner; a single view stands for both sides where both name one file.
VIEW_LIB_lane_slow_max ?= $(VIEW_LANE_VIEWS)/arf_lane_slow_max.lib
VIEW_LIB_lane_slow_min ?= $(VIEW_LANE_VIEWS)/arf_lane_slow_min.lib
VIEW_LIB_lane_fast_max ?= $(VIEW_LANE_VIEWS)/arf_lane_fast_max.lib
VIEW_LIB_lane_fast_min ?= $(VIEW_LANE_VIEWS)/arf_lane_fast_min.lib
VIEW_LIB_top_slow_max  ?= $(VIEW_TOP_VIEWS)/arf_top_SS_max.lib
VIEW_LIB_top_slow_min  ?= $(VIEW_TOP_VIEWS)/arf_top_SS_min.lib
VIEW_LIB_top_fast_max  ?= $(VIEW_TOP_VIEWS)/arf_top_FF_max.lib
VIEW_LIB_top_fast_min  ?= $(VIEW_TOP_VIEWS)/arf_top_FF_min.lib

# A view slack may exceed the flat one by 2 ps, a judgement and not a derived figure. The view holds each
# check as one value and each clock-to-output arc as a table over seven loads, and the reader reduces the wire
# behind a pin to an effective capacitance, where the flat netlist times the level's own wire.
VIEW_TOLERANCE = 2

view_parts = $(shell seq 1 $(VIEW_PARTS_$(1)_$(2)))
VIEW_TABLES = $(foreach style,flat view,$(foreach level,$(VIEW_LEVELS),$(foreach scenario,$(VIEW_SCENARIOS),\
	$(foreach part,$(call view_parts,$(level),$(style)),\
	$(VIEW_WORK)/$(level)_$(scenario)_$(style)_$(part)_$(VIEW_PARTS_$(level)_$(style))/pins.txt))))
view_word = $(word $(1),$(subst _, ,$(2)))
view_tables = $(foreach part,$(call view_parts,$(1),$(3)),$(VIEW_WORK)/$(1)_$(2)_$(3)_$(part)_$(VIEW_PARTS_$(1)_$(3))/pins.txt)

.PHONY: view-compare view-compare-selftest view-compare-force

$(VIEW_WORK)/wrapper.v: view-compare-force
	@mkdir -p $(@D)
	@$(PYTHON) tests/flat/view_wrapper.py --netlist $(FLAT_TOP_NETLIST) --module arf_top --out $@

# Words of a session's folder: level, mode, corner, style, part, parts.
$(VIEW_WORK)/%/pins.txt: view-compare-force $(VIEW_WORK)/wrapper.v $(FLAT_SPEFS)
	@mkdir -p $(@D)
	@echo "view compare: $* session, log in $(@D)/sta.log"
	@$(call flat_inputs,$(call view_word,2,$*),$(call view_word,3,$*),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),\
		$(FLAT_TOP_SPEF_$(call view_word,3,$*)),$(FLAT_LANE_SPEF_$(call view_word,3,$*)),1,$(@D)) \
		VIEW_LEVEL=$(call view_word,1,$*) VIEW_STYLE=$(call view_word,4,$*) VIEW_TABLE=$@ \
		VIEW_PART=$(call view_word,5,$*)/$(call view_word,6,$*) VIEW_WRAPPER=$(VIEW_WORK)/wrapper.v \
		VIEW_LIBERTY_MAX=$(VIEW_LIB_$(call view_word,1,$*)_$(call view_word,3,$*)_max) \
		VIEW_LIBERTY_MIN=$(VIEW_LIB_$(call view_word,1,$*)_$(call view_word,3,$*)_min) \
		VIEW_REPORT_PINS="$(VIEW_REPORT_PINS)" \
		$(VIEW_STA) tests/flat/view_compare.tcl > $(@D)/sta.log 2>&1 || \
		{ grep -E '^(FAIL|Error)' $(@D)/sta.log; echo "view compare: $* session failed"; exit 1; }

# Every scenario is compared even when a session failed, and a missing table fails its comparison.
view-compare:
	@mkdir -p $(VIEW_WORK); rm -f $(VIEW_TABLES) $(VIEW_WORK)/wrapper.v; \
	$(MAKE) --no-print-directory -k -j $(VIEW_SESSIONS) $(VIEW_TABLES); failed=$$?; \
	$(foreach level,$(VIEW_LEVELS),$(foreach scenario,$(VIEW_SCENARIOS),\
	$(PYTHON) tests/flat/view_compare.py --view $(call view_tables,$(level),$(scenario),view) \
		--flat $(call view_tables,$(level),$(scenario),flat) --tolerance $(VIEW_TOLERANCE) \
		> $(VIEW_WORK)/$(level)_$(scenario).txt 2>&1 || failed=1; \
	cat $(VIEW_WORK)/$(level)_$(scenario).txt; echo;)) \
	exit $$failed

view-compare-selftest:
	$(PYTHON) tests/flat/view_compare_selftest.py

# TOP VIEWS
# The top's timing views of SS and FF, max and min, for chip integration and the view comparison, written from
# sign-off's copy of the routed top and its extraction, with the lanes' max and min views of the same corner
# (flow/scripts/top_views.tcl), the two corners side by side.
TOP_VIEWS ?= build/arf_top/views
TOP_VIEW_CORNERS = SS FF
TOP_VIEW_FILES = $(foreach corner,$(TOP_VIEW_CORNERS),$(foreach side,max min,$(TOP_VIEWS)/arf_top_$(corner)_$(side).lib))
TOP_VIEW_LANE_SS = slow
TOP_VIEW_LANE_FF = fast
TOP_VIEW_OPENROAD = openroad -exit -no_init -no_splash -threads 2

.PHONY: top-views
top-views:
	@mkdir -p $(TOP_VIEWS); rm -f $(TOP_VIEW_FILES); failed=0; pids=""; \
	$(foreach corner,$(TOP_VIEW_CORNERS),\
	TOP_VIEW_CORNER=$(corner) TOP_VIEWS=$(TOP_VIEWS) TOP_VIEW_LIBERTY="$(call asap7_liberty,$(corner)) $(ASAP7_LIBS)/fakeram_256x64.lib" \
		TOP_VIEW_LANE_MAX=$(VIEW_LANE_VIEWS)/arf_lane_$(TOP_VIEW_LANE_$(corner))_max.lib \
		TOP_VIEW_LANE_MIN=$(VIEW_LANE_VIEWS)/arf_lane_$(TOP_VIEW_LANE_$(corner))_min.lib \
		TOP_VIEW_DB=$(FLAT_TOP_OUT)/layout/final.odb TOP_VIEW_SPEF=$(FLAT_TOP_OUT)/parasitics/$(corner).spef \
		TOP_VIEW_SDC=flow/constraints/arf_top_func.sdc HANDOFF_UNANNOTATED_MAX=0 \
		$(TOP_VIEW_OPENROAD) flow/scripts/top_views.tcl > $(TOP_VIEWS)/$(corner).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^View \|^Error\|^\[ERROR" $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(corner).log); \
	for file in $(TOP_VIEW_FILES); do [ -s $$file ] || { echo "top views: $$file is missing"; failed=1; }; done; \
	exit $$failed
