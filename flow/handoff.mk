# HAND-OFF VIEWS
# Every input is a variable, so that the views can be written from any complete pair of routed levels and their
# sign-off runs. The targets name no flow stage as a prerequisite and never start the flows: they check their
# inputs and stop where one is missing.

HANDOFF              ?= build/handoff
HANDOFF_LANE_RESULTS ?= $(LANE_FINAL)
HANDOFF_LANE_VIEWS   ?= $(LANE_VIEWS)
HANDOFF_LANE_SIGNOFF ?= build/signoff/arf_lane
HANDOFF_TOP_RESULTS  ?= $(TOP_FINAL)
HANDOFF_TOP_SIGNOFF  ?= build/signoff/arf_top
HANDOFF_TOP_VIEWS    ?= $(TOP_VIEWS)
HANDOFF_DESIGN        = release 1.2
HANDOFF_CORES        ?= 2
HANDOFF_UNANNOTATED_MAX ?= 0
HANDOFF_WORK          = $(HANDOFF)/work
HANDOFF_OPENROAD      = openroad -exit -no_init -no_splash -threads $(HANDOFF_CORES)

# Each corner's lane views, max and min (lane_views.tcl). The sessions that need one lane view per corner
# read the one for the side that binds there: max at SS, min at FF.
HANDOFF_LANE_SIDES  = $(foreach corner,slow typ fast,$(foreach side,max min,$(corner)_$(side)))
HANDOFF_LANE_LIB_SS = $(HANDOFF_LANE_VIEWS)/arf_lane_slow_max.lib
HANDOFF_LANE_LIB_FF = $(HANDOFF_LANE_VIEWS)/arf_lane_fast_min.lib

HANDOFF_LANE_SDC_func  = flow/constraints/arf_lane_func.sdc flow/constraints/arf_lane.sdc
HANDOFF_LANE_SDC_shift = flow/constraints/arf_lane_shift.sdc
HANDOFF_TOP_SDC_func   = flow/constraints/arf_top_func.sdc
HANDOFF_TOP_SDC_shift  = flow/constraints/arf_top_shift.sdc

HANDOFF_LANE_INPUTS = $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_LANE_VIEWS)/arf_lane.lef \
	$(foreach side,$(HANDOFF_LANE_SIDES),$(HANDOFF_LANE_VIEWS)/arf_lane_$(side).lib) \
	$(foreach corner,SS TT FF,$(HANDOFF_LANE_SIGNOFF)/parasitics/$(corner).spef) \
	$(foreach corner,slow fast typical,$(HANDOFF_LANE_VIEWS)/$(corner).log) \
	$(HANDOFF_LANE_SIGNOFF)/layout/final.odb $(HANDOFF_LANE_SIGNOFF)/report.json
HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_LANE_LIB_SS) $(HANDOFF_LANE_LIB_FF) \
	$(foreach corner,SS FF,$(foreach side,max min,$(HANDOFF_TOP_VIEWS)/arf_top_$(corner)_$(side).lib)) \
	$(foreach corner,SS TT FF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
	$(HANDOFF_TOP_SIGNOFF)/layout/final.odb $(HANDOFF_TOP_SIGNOFF)/report.json

# The kit's clock gate has a falling-only arc under the condition (ENA) + (!ENA * SE), on which OpenSTA passes
# no rising edge while scan enable is held at 1. Registers behind a gate would then drop out of the mean
# arrival in shift mode, so the sessions read copies of the sequential files without that condition, as
# sign-off's timing does.
handoff_liberty = $(foreach file,$(call asap7_liberty,$(1)),$(if $(findstring _SEQ_,$(file)),$(HANDOFF_WORK)/liberty/$(notdir $(file)),$(file))) \
	$(ASAP7_LIBS)/fakeram_256x64.lib

handoff_need = for file in $(1); do [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# One openroad session: script, environment, log, outputs. It fails on a non-zero exit, an error in its log
# or an output that is missing or empty.
handoff_session = rm -f $(4) && echo "$(1): $(notdir $(4))" && \
	{ $(2) HANDOFF_UNANNOTATED_MAX=$(HANDOFF_UNANNOTATED_MAX) $(HANDOFF_OPENROAD) flow/scripts/$(1) > $(3) 2>&1 || { echo "handoff: $(1) failed, see $(3)"; exit 1; }; } && \
	{ ! grep -E '^(\[ERROR|Error)' $(3) || { echo "handoff: $(1) logged an error, see $(3)"; exit 1; }; } && \
	$(call handoff_need,$(4))

# The hand-off's netlists, SDC and timing views come from sign-off's copy of each routed database, from which
# its parasitics were extracted. That copy has the tree builder's escaped slashes taken out of its names, as
# the SPEF has. Arguments: sign-off folder, level, mode, SDC files, then the lane's SS and FF Liberty at the top.
handoff_constraints = $(call handoff_session,handoff_constraints.tcl,HANDOFF_DB=$(1)/layout/final.odb \
	HANDOFF_SPEF_SS=$(1)/parasitics/SS.spef HANDOFF_SPEF_FF=$(1)/parasitics/FF.spef \
	HANDOFF_LIBERTY_SS="$(call handoff_liberty,SS) $(5)" HANDOFF_LIBERTY_FF="$(call handoff_liberty,FF) $(6)" \
	HANDOFF_SDC="$(4)" HANDOFF_OUT=$(HANDOFF)/$(2)/$(2)_$(3).sdc,$(HANDOFF_WORK)/$(2)/$(3).log,$(HANDOFF)/$(2)/$(2)_$(3).sdc)

handoff_netlists = $(call handoff_session,handoff_netlists.tcl,HANDOFF_DB=$(1)/layout/final.odb \
	HANDOFF_NETLIST=$(HANDOFF)/$(2)/$(2).v HANDOFF_LVS_NETLIST=$(HANDOFF)/$(2)/$(2)_lvs.v,$(HANDOFF_WORK)/$(2)/netlists.log,\
	$(HANDOFF)/$(2)/$(2).v $(HANDOFF)/$(2)/$(2)_lvs.v)

# The top's abstract, from sign-off's copy of its routed database with the lanes' SS views.
handoff_top_abstract = $(call handoff_session,handoff_top_views.tcl,HANDOFF_VIEWS=$(HANDOFF)/arf_top \
	HANDOFF_DB=$(HANDOFF_TOP_SIGNOFF)/layout/final.odb HANDOFF_LIBERTY="$(call handoff_liberty,SS) $(HANDOFF_LANE_LIB_SS)",\
	$(HANDOFF_WORK)/arf_top/abstract.log,$(HANDOFF)/arf_top/arf_top.lef)

.PHONY: handoff handoff-liberty handoff-lane handoff-top
.NOTPARALLEL: handoff

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git status --porcelain --untracked-files=no | grep -q . && echo ", with local changes")

handoff: handoff-liberty handoff-lane handoff-top
	$(PYTHON) flow/scripts/handoff_manifest.py --handoff $(HANDOFF) --commit "$(HANDOFF_COMMIT)" --design "$(HANDOFF_DESIGN)" \
		--signoff arf_lane=$(HANDOFF_LANE_SIGNOFF)/report.json --signoff arf_top=$(HANDOFF_TOP_SIGNOFF)/report.json

handoff-liberty:
	mkdir -p $(HANDOFF_WORK)/liberty
	for file in $(filter %.lib,$(foreach corner,SS FF,$(call asap7_liberty,$(corner)))); do \
		case $$file in *_SEQ_*) \
			copy=$(HANDOFF_WORK)/liberty/$$(basename $$file); \
			sed 's/when : "(ENA) + (!ENA \* SE)";//' $$file > $$copy || exit 1; \
			if grep -q '(!ENA \* SE)' $$copy || cmp -s $$file $$copy; then \
				echo "handoff: no clock gate condition taken out of $$file"; exit 1; \
			fi;; \
		esac; \
	done

# LANE
# Its LEF and Liberty are those that lane_views.tcl wrote for the top's flow and sign-off.
handoff-lane: handoff-liberty
	$(call handoff_need,$(HANDOFF_LANE_INPUTS))
	! grep -E '^(\[ERROR|Error)' $(HANDOFF_LANE_VIEWS)/*.log
	rm -rf $(HANDOFF)/arf_lane $(HANDOFF_WORK)/arf_lane
	mkdir -p $(HANDOFF)/arf_lane $(HANDOFF_WORK)/arf_lane
	cp $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF)/arf_lane/arf_lane.gds
	cp $(HANDOFF_LANE_VIEWS)/arf_lane.lef $(HANDOFF)/arf_lane/arf_lane.lef
	for side in max min; do \
		cp $(HANDOFF_LANE_VIEWS)/arf_lane_slow_$$side.lib $(HANDOFF)/arf_lane/arf_lane_SS_$$side.lib && \
		cp $(HANDOFF_LANE_VIEWS)/arf_lane_typ_$$side.lib $(HANDOFF)/arf_lane/arf_lane_TT_$$side.lib && \
		cp $(HANDOFF_LANE_VIEWS)/arf_lane_fast_$$side.lib $(HANDOFF)/arf_lane/arf_lane_FF_$$side.lib || exit 1; \
	done
	for corner in SS TT FF; do \
		cp $(HANDOFF_LANE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/arf_lane/arf_lane_$$corner.spef || exit 1; \
	done
	@$(call handoff_netlists,$(HANDOFF_LANE_SIGNOFF),arf_lane)
	@$(call handoff_constraints,$(HANDOFF_LANE_SIGNOFF),arf_lane,func,$(HANDOFF_LANE_SDC_func))
	@$(call handoff_constraints,$(HANDOFF_LANE_SIGNOFF),arf_lane,shift,$(HANDOFF_LANE_SDC_shift))

# TOP
# Its Liberty views are those that make signoff wrote and compared with flat timing (top_views.tcl), max and
# min for SS and FF.
handoff-top: handoff-liberty
	$(call handoff_need,$(HANDOFF_TOP_INPUTS))
	rm -rf $(HANDOFF)/arf_top $(HANDOFF_WORK)/arf_top
	mkdir -p $(HANDOFF)/arf_top $(HANDOFF_WORK)/arf_top
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/arf_top/arf_top.gds
	for corner in SS TT FF; do \
		cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/arf_top/arf_top_$$corner.spef || exit 1; \
	done
	@$(call handoff_netlists,$(HANDOFF_TOP_SIGNOFF),arf_top)
	cp $(foreach corner,SS FF,$(foreach side,max min,$(HANDOFF_TOP_VIEWS)/arf_top_$(corner)_$(side).lib)) $(HANDOFF)/arf_top/
	@$(call handoff_top_abstract)
	@$(call handoff_constraints,$(HANDOFF_TOP_SIGNOFF),arf_top,func,$(HANDOFF_TOP_SDC_func),$(HANDOFF_LANE_LIB_SS),$(HANDOFF_LANE_LIB_FF))
	@$(call handoff_constraints,$(HANDOFF_TOP_SIGNOFF),arf_top,shift,$(HANDOFF_TOP_SDC_shift),$(HANDOFF_LANE_LIB_SS),$(HANDOFF_LANE_LIB_FF))
