# ============================================================================
# flow.mk: synthesis and implementation stages of aniso_accumulator
# ============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR   := $(abspath $(FLOW_DIR)/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(REPO_DIR)/build/flow
SCRIPTS    := $(FLOW_DIR)/scripts
STAMPS      = $(FLOW_BUILD)/stamps
ORFS_WORK   = $(FLOW_BUILD)/orfs
SYNTH_ODB   = $(ORFS_WORK)/results/asap7/aniso_accumulator/base/1_synth.odb
SYNTH_V     = $(ORFS_WORK)/results/asap7/aniso_accumulator/base/1_2_yosys.v
SYNTH_NETLIST = $(FLOW_BUILD)/synth/aniso_accumulator.synth.v
OPENROAD    = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit

FLOW_SDC   ?= $(REPO_DIR)/constraints/aniso_accumulator.func.sdc

export FLOW_HOME FLOW_BUILD SYNTH_ODB FLOW_SDC

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
RTL_FILES   = $(addprefix $(REPO_DIR)/,$(shell sed -e 's://.*::' -e 's:#.*::' $(REPO_DIR)/rtl/files.f))
SDC_FILES   = $(wildcard $(REPO_DIR)/constraints/*.sdc) $(FLOW_SDC)
SETUP       = $(SCRIPTS)/setup.tcl $(SDC_FILES)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line
DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_MAKE   = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
                WORK_HOME=$(ORFS_WORK) \
                NUM_CORES=4 \
                TMPDIR=/tmp \
                DONT_USE_CELLS='$(DONT_USE)'

# ----------------------------------------------------------------------------
# Stage order
# ----------------------------------------------------------------------------
FLOORPLAN_STEPS = floorplan macros pins power_grid scan_swap
PLACE_STEPS     = global_place scan_stitch repair_place
CTS_STEPS       = clock_tree
ROUTE_STEPS     = global_route shift_hold detail_route
FINAL_STEPS     = extract eco eco_shift fill final

FLOORPLAN_DB    = $(FLOW_BUILD)/2_5_scan_swap.odb
PLACE_DB        = $(FLOW_BUILD)/3_3_placed.odb
CTS_DB          = $(FLOW_BUILD)/4_cts.odb
ROUTE_DB        = $(FLOW_BUILD)/5_2_detail_route.odb
FINAL_DB        = $(FLOW_BUILD)/final/aniso_accumulator.final.odb
FINAL_DEF       = $(FLOW_BUILD)/final/aniso_accumulator.def
FINAL_GDS       = $(FLOW_BUILD)/final/aniso_accumulator.gds

steps_of        = $(foreach step,$(1),$(SCRIPTS)/$(step).tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp lists the hashes of a stage's inputs, and any settings passed as
# text, and is rewritten only when one of them changes. A stage therefore
# reruns on content and never on dates alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha1sum $(sort $(1)); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# A constraint that matches nothing stops the flow (STA-0349, 0350, 0363,
# 0366 and 0473 are its warnings)
define run_steps
	@mkdir -p $(FLOW_BUILD)/logs
	@set -e; for step in $(1); do \
	  start=$$(date +%s); \
	  echo "openroad $$step.tcl"; \
	  $(OPENROAD) $(SCRIPTS)/$$step.tcl > $(FLOW_BUILD)/logs/$$step.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/$$step.log; exit 1; }; \
	  if grep -E "STA-0(349|350|363|366|473)" $(FLOW_BUILD)/logs/$$step.log; then \
	    echo "$$step: a constraint matches nothing"; exit 1; \
	  fi; \
	  grep -h "^[a-z_]*: " $(FLOW_BUILD)/logs/$$step.log || true; \
	  echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done
endef

.PHONY: synth floorplan place cts route final flow-check FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_canonicalize.tcl,DONT_USE_CELLS=$(DONT_USE))

$(SYNTH_ODB): $(STAMPS)/synth
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	@grep -A1 "Chip area" $(ORFS_WORK)/reports/asap7/aniso_accumulator/base/synth_stat.txt

$(SYNTH_NETLIST): $(SYNTH_ODB)
	@mkdir -p $(dir $@)
	cp $(SYNTH_V) $@

synth: $(SYNTH_ODB) $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan, macros, pins, power grid, scan swap
# ----------------------------------------------------------------------------
$(STAMPS)/floorplan: $(SYNTH_ODB) FORCE
	$(call stamp,$(SYNTH_ODB) $(SETUP) $(call steps_of,$(FLOORPLAN_STEPS)))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	$(call run_steps,$(FLOORPLAN_STEPS))

floorplan: $(FLOORPLAN_DB)

# ----------------------------------------------------------------------------
# Placement, scan stitching, repair
# ----------------------------------------------------------------------------
$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SETUP) $(call steps_of,$(PLACE_STEPS)))

$(PLACE_DB): $(STAMPS)/place
	$(call run_steps,$(PLACE_STEPS))

place: $(PLACE_DB)

flow-check: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(OPENROAD) $(REPO_DIR)/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(STAMPS)/cts: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SETUP) $(call steps_of,$(CTS_STEPS)))

$(CTS_DB): $(STAMPS)/cts
	$(call run_steps,$(CTS_STEPS))

cts: $(CTS_DB)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(STAMPS)/route: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SETUP) $(call steps_of,$(ROUTE_STEPS)))

$(ROUTE_DB): $(STAMPS)/route
	$(call run_steps,$(ROUTE_STEPS))

route: $(ROUTE_DB)

# ----------------------------------------------------------------------------
# ECO, fill, final database and GDS
# ----------------------------------------------------------------------------
$(STAMPS)/final: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SETUP) $(SCRIPTS)/rvt.tcl $(call steps_of,$(FINAL_STEPS)))

$(FINAL_DB): $(STAMPS)/final
	$(call run_steps,$(FINAL_STEPS))

# The KLayout technology names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. Otherwise the GDS would lose its vias with only a
# warning. The layer map is the one in the platform's technology. The kit has
# no layout for the SRAM, which GDS_ALLOW_EMPTY lets through as an empty cell.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS    = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(FINAL_GDS): $(FINAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $(FINAL_DEF))klayout.lyt \
	  --lef-files $(GDS_LEFS) \
	  --reference-dir $(dir $(FINAL_DEF))
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz \
	  -rd design_name=aniso_accumulator \
	  -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(dir $(FINAL_DEF))klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

# The synthesized netlist is a sign-off input too (files.synth)
final: $(FINAL_DB) $(FINAL_GDS) $(SYNTH_NETLIST)
