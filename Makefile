# ============================================================================
# Makefile: verification, implementation and sign-off of aniso_accumulator
# ============================================================================

SHELL          := /bin/bash
CONFIG         := signoff/aniso_accumulator.toml
SIGNOFF_JOBS   ?= 8
export TMPDIR  ?= /tmp

include flow/flow.mk
include scripts/checks.mk

.PHONY: ci test unit bench early signoff clean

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
signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS); \
	verdict=$$?; \
	$(MAKE) --no-print-directory own-checks || verdict=1; \
	exit $$verdict

clean:
	rm -rf build/flow build/signoff build/unit build/model build/rtl_reg build/xcheck
