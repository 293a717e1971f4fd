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

.PHONY: scan-lane scan-top scan-selftest flat-timing flat-timing-placed flat-timing-selftest signoff-scripts \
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
FLAT_TOP_SPEF_slow  ?= $(FLAT_TOP_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_fast  ?= $(FLAT_TOP_OUT)/parasitics/FF.spef
FLAT_LANE_SPEF_slow ?= $(FLAT_LANE_OUT)/parasitics/SS.spef
FLAT_LANE_SPEF_fast ?= $(FLAT_LANE_OUT)/parasitics/FF.spef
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
flat-timing:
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
# The lane's Liberty views against flat timing, pin by pin: func at SS for setup and at FF for hold, and shift
# at FF. Each style of each scenario is its own single-threaded session.
VIEW_WORK        = build/view_compare
VIEW_LANE_VIEWS ?= $(LANE_VIEWS)
VIEW_SCENARIOS   = func_slow func_fast shift_fast
VIEW_SESSIONS   ?= 4
VIEW_STA         = sta -no_init -no_splash -exit -threads 1

# A view slack may exceed the flat one by 2 ps, a judgement and not a derived figure. The view holds each
# check as one value and each clock-to-output arc as a table over seven loads, and the top reduces the wire
# behind a lane pin to an effective capacitance, where the flat netlist times the lane's own wire.
VIEW_TOLERANCE = 2

# The flat sessions take several times longer, so they are listed first and start first.
VIEW_TABLES = $(foreach style,flat view,$(foreach scenario,$(VIEW_SCENARIOS),$(VIEW_WORK)/$(scenario)_$(style)/pins.txt))
view_word = $(word $(1),$(subst _, ,$(2)))

.PHONY: view-compare view-compare-selftest view-compare-force

$(VIEW_WORK)/%/pins.txt: view-compare-force
	@mkdir -p $(@D)
	@echo "view compare: $* session, log in $(@D)/sta.log"
	@$(call flat_inputs,$(call view_word,1,$*),$(call view_word,2,$*),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),\
		$(FLAT_TOP_SPEF_$(call view_word,2,$*)),$(FLAT_LANE_SPEF_$(call view_word,2,$*)),1,$(@D)) \
		VIEW_STYLE=$(call view_word,3,$*) VIEW_TABLE=$@ \
		VIEW_LANE_LIBERTY=$(VIEW_LANE_VIEWS)/arf_lane_$(call view_word,2,$*).lib \
		$(VIEW_STA) tests/flat/view_compare.tcl > $(@D)/sta.log 2>&1 || \
		{ grep -E '^(FAIL|Error)' $(@D)/sta.log; echo "view compare: $* session failed"; exit 1; }

# Every scenario is compared even when a session failed, and a missing table fails its comparison.
view-compare:
	@mkdir -p $(VIEW_WORK); rm -f $(VIEW_TABLES); \
	$(MAKE) --no-print-directory -k -j $(VIEW_SESSIONS) $(VIEW_TABLES); failed=$$?; \
	for scenario in $(VIEW_SCENARIOS); do \
		$(PYTHON) tests/flat/view_compare.py --view $(VIEW_WORK)/$${scenario}_view/pins.txt \
			--flat $(VIEW_WORK)/$${scenario}_flat/pins.txt --tolerance $(VIEW_TOLERANCE) \
			> $(VIEW_WORK)/$$scenario.txt 2>&1 || failed=1; \
		cat $(VIEW_WORK)/$$scenario.txt; echo; \
	done; \
	exit $$failed

view-compare-selftest:
	$(PYTHON) tests/flat/view_compare_selftest.py
