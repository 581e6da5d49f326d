# ============================================================================
# column.mk: four-instance column check from the block's views
# ============================================================================

COLUMN_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COLUMN_REPO    := $(abspath $(COLUMN_DIR)/..)
COLUMN_SCRIPT  := $(COLUMN_DIR)/column_check.tcl
COLUMN_BUILD   ?= $(COLUMN_REPO)/build/column
FLOW_HOME      ?= /opt/orfs/flow

# Views, the built ones unless named. Each session also reads the early
# companion beside its view for hold.
COLUMN_VIEWS         ?= $(COLUMN_REPO)/build/views
COLUMN_LEF           ?= $(COLUMN_VIEWS)/aniso_accumulator.lef
COLUMN_LIB_SS        ?= $(COLUMN_VIEWS)/aniso_accumulator_ss.lib
COLUMN_LIB_TT        ?= $(COLUMN_VIEWS)/aniso_accumulator_tt.lib
COLUMN_LIB_FF        ?= $(COLUMN_VIEWS)/aniso_accumulator_ff.lib
COLUMN_SHIFT_LIB_SS  ?= $(COLUMN_VIEWS)/aniso_accumulator_shift_ss.lib
COLUMN_SHIFT_LIB_TT  ?= $(COLUMN_VIEWS)/aniso_accumulator_shift_tt.lib
COLUMN_SHIFT_LIB_FF  ?= $(COLUMN_VIEWS)/aniso_accumulator_shift_ff.lib
COLUMN_CORNERS       ?= SS TT FF
COLUMN_MODES         ?= func shift

.PHONY: check-column

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# The abutment in OpenROAD, then one OpenSTA session for each corner and mode,
# so that no view is timed with another corner loaded.
COLUMN_SESSIONS = abutment $(foreach corner,$(COLUMN_CORNERS),$(addprefix $(corner)-,$(COLUMN_MODES)))

column_abutment = COLUMN_STEP=abutment COLUMN_LEF=$(COLUMN_LEF) COLUMN_BUILD=$(COLUMN_BUILD) \
  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit $(COLUMN_SCRIPT)

column_lib = $(if $(filter shift,$(2)),$(COLUMN_SHIFT_LIB_$(1)),$(COLUMN_LIB_$(1)))

column_timing = COLUMN_STEP=timing COLUMN_LIB=$(call column_lib,$(1),$(2)) \
  COLUMN_EARLY_LIB=$(patsubst %.lib,%_early.lib,$(call column_lib,$(1),$(2))) COLUMN_CORNER=$(1) COLUMN_MODE=$(2) \
  sta -threads 1 -no_init -no_splash -exit $(COLUMN_SCRIPT)

column_command = $(if $(filter abutment,$(1)),$(column_abutment),\
  $(call column_timing,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1)))))

# A session passes only with its closing line of no failures and a zero exit
column_run = start=$$(date +%s); \
  $(call column_command,$(1)) > $(COLUMN_BUILD)/$(1).log 2>&1 < /dev/null; \
  status=$$?; \
  echo "---- $(1): $$(( $$(date +%s) - start )) s, log $(COLUMN_BUILD)/$(1).log"; \
  grep -E "^(pass|FAIL|[a-zA-Z0-9_]+): |^  |^[0-9]+ passed, [0-9]+ failed$$" $(COLUMN_BUILD)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q -E "^[0-9]+ passed, 0 failed$$" $(COLUMN_BUILD)/$(1).log; then \
    failed=$$((failed + 1)); \
    grep -q -E "^[0-9]+ passed, [0-9]+ failed$$" $(COLUMN_BUILD)/$(1).log || tail -n 3 $(COLUMN_BUILD)/$(1).log; \
  fi;

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every session runs, and the target fails if any of them failed
check-column:
	@mkdir -p $(COLUMN_BUILD)
	@failed=0; \
	$(foreach session,$(COLUMN_SESSIONS),$(call column_run,$(session))) \
	echo "check-column: $$failed of $(words $(COLUMN_SESSIONS)) sessions failed"; \
	test $$failed -eq 0
