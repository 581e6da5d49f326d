# ============================================================================
# checks.mk: project checks of clock tree, Vt mix, utilization and scan
# ============================================================================

CHECKS_DIR         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_REPO        := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD       ?= $(CHECKS_REPO)/build/flow
CHECKS_OPENROAD    = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit

CLOCK_CHECK_DB     ?= $(CHECKS_BUILD)/4_cts.odb
SLVT_CHECK_DB      ?= $(CHECKS_BUILD)/3_3_placed.odb
FLOORPLAN_CHECK_DB ?= $(CHECKS_BUILD)/2_1_floorplan.odb
SYNTH_CHECK_DB     ?= $(CHECKS_BUILD)/orfs/results/asap7/aniso_accumulator/base/1_synth.odb
SCAN_CHECK_DB      ?= $(CHECKS_BUILD)/3_3_placed.odb
ENABLE_CHECK_DB    ?= $(CHECKS_BUILD)/3_3_placed.odb
HOLD_CHECK_DB      ?= $(CHECKS_BUILD)/5_1_global_route.odb

# Extracted parasitics of a routed database, if one is checked
CHECK_SPEF         ?=

.PHONY: own-checks check-clock check-slvt check-utilization check-scan check-scan-enable check-shift-hold check-xstate \
        ir-sram

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-clock:
	CHECK_DB=$(CLOCK_CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock_tree_report.tcl

check-slvt:
	CHECK_DB=$(SLVT_CHECK_DB) $(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt_share.tcl

check-utilization:
	CHECK_DB=$(FLOORPLAN_CHECK_DB) SYNTH_DB=$(SYNTH_CHECK_DB) \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/start_utilization.tcl

check-scan:
	$(CHECKS_DIR)/scan_shift_sim.sh $(SCAN_CHECK_DB)

check-scan-enable:
	CHECK_DB=$(ENABLE_CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(CHECKS_OPENROAD) $(CHECKS_DIR)/scan_enable_column.tcl

check-shift-hold:
	CHECK_DB=$(HOLD_CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(CHECKS_OPENROAD) $(CHECKS_DIR)/shift_hold_crossings.tcl

check-xstate:
	$(CHECKS_DIR)/x_check.sh

# Static IR drop with each SRAM at the specification's power, at its Liberty
# power and at both added, on the activity of a sign-off run's workload
IR_SRAM_DB       ?= $(CHECKS_BUILD)/final/aniso_accumulator.final.odb
IR_SRAM_SPEF     ?= $(CHECKS_BUILD)/final/aniso_accumulator.spef
IR_SRAM_ACTIVITY ?= $(CHECKS_REPO)/build/signoff/aniso_accumulator/activity/activity.tcl
IR_SRAM_OUT      ?= $(CHECKS_REPO)/build/checks/ir_sram

ir-sram:
	@mkdir -p $(dir $(IR_SRAM_OUT))
	CHECK_DB=$(IR_SRAM_DB) CHECK_SPEF=$(IR_SRAM_SPEF) CHECK_ACTIVITY=$(IR_SRAM_ACTIVITY) FLOW_BUILD=$(IR_SRAM_OUT) \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/ir_sram_power.tcl > $(IR_SRAM_OUT).log 2>&1 \
	  || { tail -5 $(IR_SRAM_OUT).log; exit 1; }
	@grep "^ir_sram: " $(IR_SRAM_OUT).log

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=0; \
	for check in check-clock check-slvt check-utilization check-scan-enable check-shift-hold check-xstate check-scan; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$check || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$failed of 7 failed"; \
	test $$failed -eq 0
