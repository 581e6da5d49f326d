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

.PHONY: ci test unit bench early signoff pictures clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: bench unit place early flow-check check-utilization check-scan-enable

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

# The views come first, since the sign-off run holds the committed ones to
# them. The own checks and the model check read only the final database and
# its views, so they run beside the sign-off run, each into its own log.
SIGNOFF_LOGS = build/signoff/logs

signoff: final
	$(MAKE) --no-print-directory -j2 views
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory own-checks $(FINAL_CHECKS) > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory check-models > $(SIGNOFF_LOGS)/check-models.log 2>&1 & models=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS); \
	verdict=$$?; \
	wait $$own || verdict=1; \
	wait $$models || verdict=1; \
	for log in own-checks check-models; do \
	  echo "---- $$log"; grep -v -e "STA-1111" $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	for check in check-lef check-column ir-sram pictures; do \
	  echo "---- $$check"; $(MAKE) --no-print-directory $$check || verdict=1; \
	done; \
	exit $$verdict

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
PICTURES = build/pictures

pictures:
	@mkdir -p $(PICTURES)
	PICTURE_DB=$(FINAL_DB) PICTURE_DIR=$(PICTURES) \
	  $(OPENROAD) scripts/layout_pictures.tcl > $(PICTURES)/pictures.log 2>&1 || { tail -5 $(PICTURES)/pictures.log; exit 1; }

clean:
	rm -rf build/flow build/signoff build/unit build/model build/rtl_reg build/xcheck build/views build/column build/pictures
