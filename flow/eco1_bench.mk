ECO1_CROSS_TB  = build/eco1/cross_tb
ECO1_CROSS_RTL = build/eco1/cross_rtl
ECO1_CROSS_TB_PATCHES  ?= eco/eco1_model.patch eco/eco1_tb.patch
ECO1_CROSS_RTL_PATCHES ?= eco/eco1_rtl.patch
ECO1_CROSS_JOBS ?= 4
ECO1_CROSS_RUNS = test=workload test=tables test=map test=flags test=random,seed=1 test=random,seed=2
ECO1_CROSS_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
ECO1_TOP_RTL = $(shell jq -r '.files[]' designs/arf_top.json)
ECO1_BENCH_FILES = tb/arf_tb_pkg.sv tb/arf_ahb_master.sv tb/arf_stream_driver.sv tb/arf_model.sv tb/arf_tb.sv

.PHONY: eco1-cross-bench FORCE

# MIXED COPIES
# cross_tb holds release 1.1's RTL under the bench, model and cases of ECO 1. cross_rtl holds the RTL of ECO 1
# under the committed bench, which reads the committed cases in tests/cases. Each copy records its patch list,
# so a copy is rebuilt when the list is changed on the command line.
$(ECO1_CROSS_TB).patches: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO1_CROSS_TB_PATCHES)' | cmp -s - $@ || echo '$(ECO1_CROSS_TB_PATCHES)' > $@

$(ECO1_CROSS_RTL).patches: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO1_CROSS_RTL_PATCHES)' | cmp -s - $@ || echo '$(ECO1_CROSS_RTL_PATCHES)' > $@

$(ECO1_CROSS_TB)/stamp: $(ECO1_CROSS_TB).patches $(ECO1_CROSS_TB_PATCHES) $(ECO1_CROSS_SOURCES)
	rm -rf $(ECO1_CROSS_TB)
	mkdir -p $(ECO1_CROSS_TB)/tests
	cp -r rtl tb model $(ECO1_CROSS_TB)/
	for patch in $(ECO1_CROSS_TB_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_CROSS_TB) < $$patch || exit 1; done
	$(PYTHON) $(ECO1_CROSS_TB)/model/gen_cases.py --out $(ECO1_CROSS_TB)/tests/cases \
		workload tables map flags random_1 random_2 > $(ECO1_CROSS_TB)/cases.log
	touch $@

$(ECO1_CROSS_RTL)/stamp: $(ECO1_CROSS_RTL).patches $(ECO1_CROSS_RTL_PATCHES) $(ECO1_CROSS_SOURCES)
	rm -rf $(ECO1_CROSS_RTL)
	mkdir -p $(ECO1_CROSS_RTL)
	cp -r rtl tb $(ECO1_CROSS_RTL)/
	for patch in $(ECO1_CROSS_RTL_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_CROSS_RTL) < $$patch || exit 1; done
	touch $@

# BENCH BUILD
# The kit's clock gate is simulated with the behavioural model of the four-state run.
build/eco1/cross_%/obj/bench: build/eco1/cross_%/stamp tests/four_state/icg_model.v
	@echo "verilator: $@, log in build/eco1/cross_$*/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ECO1_CROSS_JOBS) \
		--Mdir $(@D) --top-module arf_tb -o bench \
		build/eco1/cross_$*/tb/models/fakeram_256x64.sv tests/four_state/icg_model.v \
		$(addprefix build/eco1/cross_$*/,$(ECO1_TOP_RTL) $(ECO1_BENCH_FILES)) \
		> build/eco1/cross_$*/build.log 2>&1 || { tail -20 build/eco1/cross_$*/build.log; exit 1; }

# CROSS RUNS
# Every run whose verdicts differ between the releases must fail in both copies, and every wrong verdict must
# be the changed entry: mark where the bench of ECO 1 expects drop, and drop where the committed bench
# expects mark.
eco1-cross-bench: $(ECO1_CROSS_TB)/obj/bench $(ECO1_CROSS_RTL)/obj/bench
	@status=0; \
	for run in $(ECO1_CROSS_RUNS); do \
		$(ECO1_CROSS_TB)/obj/bench +$${run//,/ +} +case_dir=$(ECO1_CROSS_TB)/tests/cases +period_ns=0.8333 \
			> $(ECO1_CROSS_TB)/run.$$run.log 2>&1; \
		$(PYTHON) tests/checks/eco1_cross_verdicts.py "cross_tb  $$run" $(ECO1_CROSS_TB)/run.$$run.log \
			--seen mark --expected drop || status=1; \
		$(ECO1_CROSS_RTL)/obj/bench +$${run//,/ +} +case_dir=tests/cases +period_ns=0.8333 \
			> $(ECO1_CROSS_RTL)/run.$$run.log 2>&1; \
		$(PYTHON) tests/checks/eco1_cross_verdicts.py "cross_rtl $$run" $(ECO1_CROSS_RTL)/run.$$run.log \
			--seen drop --expected mark || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "eco1-cross-bench PASS"; else echo "eco1-cross-bench FAIL"; fi; \
	exit $$status
