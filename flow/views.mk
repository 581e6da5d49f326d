# ============================================================================
# views.mk: hand-off views of aniso_accumulator and their checks
# ============================================================================

VIEWS_MK_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_REPO       := $(abspath $(VIEWS_MK_DIR)/..)
VIEWS_SCRIPTS    := $(VIEWS_MK_DIR)/scripts/views
FLOW_HOME        ?= /opt/orfs/flow
FLOW_BUILD       ?= $(VIEWS_REPO)/build/flow
VIEWS_OUT        ?= $(VIEWS_REPO)/build/views
VIEWS_OPENROAD    = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# VIEWS_PARASITICS is spef for the final extraction, or estimate for an
# unrouted database, from its global route or else from placement. The
# estimate is a stand-in, and every view made from it says so. VIEWS_GDS is
# left empty where there is no layout yet.
VIEWS_DB         ?= $(FLOW_BUILD)/final/aniso_accumulator.final.odb
VIEWS_SPEF       ?= $(FLOW_BUILD)/final/aniso_accumulator.spef
VIEWS_GDS        ?= $(FLOW_BUILD)/final/aniso_accumulator.gds
VIEWS_PARASITICS ?= spef
VIEWS_CORNERS    := ss tt ff
VIEWS_MODES      ?= func shift

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_OUT=$(abspath $(VIEWS_OUT))
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_PARASITIC_INPUT = $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS_SPEF))

# One script, its log and its summary lines
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(2) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/$(1).tcl > $(VIEWS_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(3).log; exit 1; }; \
	grep -h "^views: " $(VIEWS_LOGS)/$(3).log; \
	echo "$(3): $$(( $$(date +%s) - start )) s"
endef

# Functional views keep the names of the hand-off, shift views carry the mode
VIEWS_LIBERTY_TARGETS = $(if $(filter func,$(VIEWS_MODES)),$(addprefix views-liberty-,$(VIEWS_CORNERS))) \
                        $(if $(filter shift,$(VIEWS_MODES)),$(addprefix views-liberty-shift-,$(VIEWS_CORNERS)))

.PHONY: views views-lef views-netlist views-copies check-models check-lef \
        $(addprefix views-liberty-,$(VIEWS_CORNERS)) $(addprefix views-liberty-shift-,$(VIEWS_CORNERS))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each Liberty corner and mode is its own openroad session, which writes the
# model and its early companion. make -j2 runs two at once.
views: views-lef views-netlist $(VIEWS_LIBERTY_TARGETS) views-copies

# The final SPEF is written with the final database
ifeq ($(VIEWS_PARASITICS),spef)
$(VIEWS_SPEF): $(VIEWS_DB) ;
endif

views-lef: $(VIEWS_DB)
	$(call views_run,write_lef,,lef)

views-netlist: $(VIEWS_DB)
	$(call views_run,write_netlist,,netlist)

$(addprefix views-liberty-,$(VIEWS_CORNERS)): views-liberty-%: $(VIEWS_DB) $(VIEWS_PARASITIC_INPUT)
	$(call views_run,write_liberty,VIEWS_CORNER=$* VIEWS_MODE=func,liberty_$*)

$(addprefix views-liberty-shift-,$(VIEWS_CORNERS)): views-liberty-shift-%: $(VIEWS_DB) $(VIEWS_PARASITIC_INPUT)
	$(call views_run,write_liberty,VIEWS_CORNER=$* VIEWS_MODE=shift,liberty_shift_$*)

# One extraction model serves every corner, so each corner's SPEF links to
# the single file. The estimate of a stand-in run is labelled in its first
# line.
views-copies: $(VIEWS_DB) $(VIEWS_PARASITIC_INPUT) $(VIEWS_GDS) views-liberty-ss
	@mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_REPO)/constraints/aniso_accumulator.func.sdc $(VIEWS_REPO)/constraints/aniso_accumulator.shift.sdc $(VIEWS_OUT)/
ifeq ($(VIEWS_PARASITICS),spef)
	cp $(VIEWS_SPEF) $(VIEWS_OUT)/aniso_accumulator.spef
else
	{ echo "// Stand-in: estimate of $(notdir $(VIEWS_DB)), not an extraction"; \
	  cat $(VIEWS_OUT)/work/aniso_accumulator_ss.estimate.spef; } > $(VIEWS_OUT)/aniso_accumulator.spef
endif
	for corner in $(VIEWS_CORNERS); do ln -sf aniso_accumulator.spef $(VIEWS_OUT)/aniso_accumulator_$$corner.spef; done
ifneq ($(VIEWS_GDS),)
	cp $(VIEWS_GDS) $(VIEWS_OUT)/aniso_accumulator.gds
else
	rm -f $(VIEWS_OUT)/aniso_accumulator.gds
endif
	@{ echo "aniso_accumulator hand-off views"; \
	   echo "database:   $(notdir $(VIEWS_DB))"; \
	   echo "parasitics: $(if $(filter spef,$(VIEWS_PARASITICS)),extracted ($(notdir $(VIEWS_SPEF))),estimate (STAND-IN, not extracted; source in the .lib headers))"; \
	   echo "gds:        $(if $(VIEWS_GDS),$(notdir $(VIEWS_GDS)),none (no layout given))"; \
	   echo "liberty:    one session a corner and mode, 5% OCV included;"; \
	   echo "            aniso_accumulator_{ss,tt,ff}.lib in functional mode,"; \
	   echo "            aniso_accumulator_shift_{ss,tt,ff}.lib in shift mode, scan_enable_in free;"; \
	   echo "            *_early.lib carry the earliest clock-to-output and feedthrough for hold"; \
	   echo "spef:       one file for every corner (one extraction model)"; \
	   echo "sdc:        copies of constraints/*.sdc"; } > $(VIEWS_OUT)/MANIFEST
	@cat $(VIEWS_OUT)/MANIFEST

# ----------------------------------------------------------------------------
# Checks of the views against the layout
# ----------------------------------------------------------------------------
CHECK_VIEWS     ?= $(VIEWS_OUT)
VIEWS_CHECK_ENV  = FLOW_HOME=$(FLOW_HOME) CHECK_DB=$(VIEWS_DB) CHECK_PARASITICS=$(VIEWS_PARASITICS) CHECK_SPEF=$(VIEWS_SPEF)

# Every corner and mode runs, and the target fails if any of them failed
VIEWS_CHECKS = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)-,$(VIEWS_CORNERS)))

check-models:
	@mkdir -p $(VIEWS_LOGS)
	@failed=0; \
	for check in $(VIEWS_CHECKS); do \
	  mode=$${check%-*}; corner=$${check#*-}; \
	  stem=aniso_accumulator_$$corner; \
	  if [ $$mode = shift ]; then stem=aniso_accumulator_shift_$$corner; fi; \
	  log=$(VIEWS_LOGS)/check_models_$${mode}_$$corner.log; \
	  $(VIEWS_CHECK_ENV) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_LIB=$(CHECK_VIEWS)/$$stem.lib \
	    CHECK_EARLY_LIB=$(CHECK_VIEWS)/$${stem}_early.lib \
	    $(VIEWS_OPENROAD) $(VIEWS_REPO)/scripts/check_models.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -v -e "^OpenROAD " -e "^Features included" -e "^This program" -e "^Components of" -e "ORD-0030" $$log; \
	done; \
	echo "check-models: $$failed of $(words $(VIEWS_CHECKS)) corners and modes failed"; \
	test $$failed -eq 0

check-lef:
	$(VIEWS_CHECK_ENV) CHECK_LEF=$(CHECK_VIEWS)/aniso_accumulator.lef \
	  $(VIEWS_OPENROAD) $(VIEWS_REPO)/scripts/check_lef.tcl
