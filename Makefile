# ============================================================================
# Makefile: verification, implementation and sign-off of aniso_accumulator
# ============================================================================

SHELL          := /bin/bash
CONFIG         := signoff/aniso_accumulator.toml
SIGNOFF_JOBS   ?= 8
export TMPDIR  ?= /tmp

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include scripts/column.mk
include eco/eco.mk

.PHONY: ci test unit bench early signoff pictures clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: bench eco-bench unit place early flow-check check-utilization check-scan-enable

test: ci

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
unit:
	tests/run_model_check.sh
	tests/unit/run_unit.sh
	tests/unit/run_register_port.sh
	scripts/x_check.sh

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# ----------------------------------------------------------------------------
# Constraints and taps on the placed database
# ----------------------------------------------------------------------------
early: $(PLACE_DB)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACE_DB) --out build/signoff/early

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# The project's own checks then read the final database and its SPEF
FINAL_CHECKS = CLOCK_CHECK_DB=$(FINAL_DB) SLVT_CHECK_DB=$(FINAL_DB) \
               SCAN_CHECK_DB=$(FINAL_DB) ENABLE_CHECK_DB=$(FINAL_DB) HOLD_CHECK_DB=$(FINAL_DB) \
               CHECK_SPEF=$(FLOW_BUILD)/final/aniso_accumulator.spef

# Release 1.0 is built and signed off first, then ECO 1 on its database
# (release 1.1). The views come first, since each run holds the committed
# ones to them. The own checks and the model check read only a final
# database and its views, so they run beside that database's sign-off run,
# each into its own log.
SIGNOFF_LOGS = build/signoff/logs

signoff: final eco
	$(MAKE) --no-print-directory -j2 views
	$(MAKE) --no-print-directory eco-views
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory own-checks $(FINAL_CHECKS) > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory check-models > $(SIGNOFF_LOGS)/check-models.log 2>&1 & models=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS); \
	verdict=$$?; \
	wait $$own || verdict=1; \
	wait $$models || verdict=1; \
	$(MAKE) --no-print-directory eco-own-checks > $(SIGNOFF_LOGS)/eco-own-checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory eco-check-models > $(SIGNOFF_LOGS)/eco-check-models.log 2>&1 & models=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) || verdict=1; \
	wait $$own || verdict=1; \
	wait $$models || verdict=1; \
	for log in own-checks check-models eco-own-checks eco-check-models; do \
	  echo "---- $$log"; grep -v -e "STA-1111" $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	for check in eco-check-xstate check-lef check-column eco-check-lef eco-check-column ir-sram eco-ir-sram pictures; do \
	  echo "---- $$check"; $(MAKE) --no-print-directory $$check || verdict=1; \
	done; \
	exit $$verdict

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# Release 1.0's final database, and the ECO database with its new cells marked
PICTURES = build/pictures

pictures:
	@mkdir -p $(PICTURES)
	PICTURE_DB=$(FINAL_DB) PICTURE_DIR=$(PICTURES)/release-1.0 \
	  $(OPENROAD) scripts/layout_pictures.tcl > $(PICTURES)/release-1.0.log 2>&1 || { tail -5 $(PICTURES)/release-1.0.log; exit 1; }
	PICTURE_DB=$(ECO_FINAL_DB) PICTURE_DIR=$(PICTURES)/release-1.1 PICTURE_MARK="eco1_* u_register_file.error_*" \
	  $(OPENROAD) scripts/layout_pictures.tcl > $(PICTURES)/release-1.1.log 2>&1 || { tail -5 $(PICTURES)/release-1.1.log; exit 1; }
	@grep -h "^layout_pictures: " $(PICTURES)/release-1.1.log
	python3 scripts/mark_cells.py $(PICTURES)/release-1.1/placement.png $(PICTURES)/release-1.1/marked.txt \
	  $(PICTURES)/release-1.1/marked.png

clean:
	rm -rf build/flow build/signoff build/unit build/model build/rtl_reg build/xcheck build/xcheck_eco build/views build/column build/eco
