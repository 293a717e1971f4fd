RELEASE_SRC     = build/r12/src
RELEASE_STAGE   = build/r12/next
RELEASE_PATCHES = eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch

.PHONY: release-src

# PATCHED SOURCES
# Release 1.1's frozen RTL, bench, model and case generator are copied and patched, and the cases are generated
# again by the patched generator. The copy is laid out in a staging folder and then synchronised by content, so
# that a file whose content is unchanged keeps its date and the flows that read it do not run again.
$(RELEASE_SRC)/stamp: $(RELEASE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
	rm -rf $(RELEASE_STAGE)
	mkdir -p $(RELEASE_STAGE)/tests $(RELEASE_SRC)
	cp -r rtl tb model $(RELEASE_STAGE)/
	for patch in $(RELEASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RELEASE_STAGE) < $$patch || exit 1; done
	$(PYTHON) $(RELEASE_STAGE)/model/gen_cases.py --out $(RELEASE_STAGE)/tests/cases
	rsync -rc --delete --exclude stamp $(RELEASE_STAGE)/ $(RELEASE_SRC)/
	rm -rf $(RELEASE_STAGE)
	touch $@

release-src: $(RELEASE_SRC)/stamp

# UNMENDED COPY
# Release 1.2's bench on the RTL without eco2_rtl.patch. The signature run must fail on a verdict with a mixed
# setting and the scrubber run on sweep_late and on a free bank's decay, so the two tests are seen to catch both
# faults on every build.
BEFORE_SRC     = build/r12/before
BEFORE_RUN     = build/r12/before_run
BEFORE_PATCHES = $(filter-out eco/eco2_rtl.patch,$(RELEASE_PATCHES))

.PHONY: check-unmended

check-unmended: $(RELEASE_SRC)/stamp
	rm -rf $(BEFORE_SRC) $(BEFORE_RUN)
	mkdir -p $(BEFORE_SRC)/tests $(BEFORE_RUN)
	cp -r rtl tb model $(BEFORE_SRC)/
	for patch in $(BEFORE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(BEFORE_SRC) < $$patch || exit 1; done
	$(PYTHON) $(BEFORE_SRC)/model/gen_cases.py --out $(BEFORE_SRC)/tests/cases
	! SCRUB_SOURCES=$(BEFORE_SRC) SCRUB_OUT=$(BEFORE_RUN) sh tests/scrub/run.sh > $(BEFORE_RUN)/scrub.log 2>&1
	grep "^mismatch CK_SWEEP_LATE" $(BEFORE_RUN)/scrub.log
	grep "^mismatch CK_FREE_BANK_DECAY" $(BEFORE_RUN)/scrub.log
	$(BEFORE_RUN)/obj/arf_tb +test=signature +case_dir=$(BEFORE_SRC)/tests/cases > $(BEFORE_RUN)/signature.log 2>&1
	grep "^BENCH FAIL" $(BEFORE_RUN)/signature.log
	grep -c "^mismatch CK_ONE_SETTING" $(BEFORE_RUN)/signature.log
	grep -c "^mismatch CK_REFLECTOR_BYTES" $(BEFORE_RUN)/signature.log
	@echo "unmended RTL: both tests fail on their own checks"
