# ============================================================================
# eco.mk: functional ECO 1 (ERROR_INFO) on the release 1.0 database
# ============================================================================

ECO_DIR          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_REPO         := $(abspath $(ECO_DIR)/..)
ECO_BUILD        ?= $(ECO_REPO)/build/eco
ECO_SRC           = $(ECO_BUILD)/src
ECO_FLOW          = $(ECO_BUILD)/flow
ECO_STAMPS        = $(ECO_BUILD)/stamps
ECO_CONFIG       := signoff/aniso_accumulator_eco1.toml

ECO_PATCHES       = $(sort $(wildcard $(ECO_DIR)/patches/*.patch))
ECO_SYNTH_WORK    = $(ECO_BUILD)/orfs
ECO_SYNTH_V       = $(ECO_SYNTH_WORK)/results/asap7/aniso_accumulator/base/1_2_yosys.v
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/aniso_accumulator.synth.v
ECO_PATCH_TCL     = $(ECO_BUILD)/patch/cones.tcl
ECO_ROUTE_DB      = $(ECO_FLOW)/5_2_detail_route.odb
ECO_FINAL_DB      = $(ECO_FLOW)/final/aniso_accumulator.final.odb
ECO_FINAL_DEF     = $(ECO_FLOW)/final/aniso_accumulator.def
ECO_FINAL_GDS     = $(ECO_FLOW)/final/aniso_accumulator.gds
ECO_FINAL_SPEF    = $(ECO_FLOW)/final/aniso_accumulator.spef
ECO_VIEWS         = $(ECO_BUILD)/views

# The routed repair, fill and final stages of release 1.0 run unchanged on
# the ECO database
ECO_REPAIR_STEPS  = extract eco eco_shift fill final

.PHONY: eco-src eco-synth eco-patch eco-route eco eco-views eco-own-checks \
        eco-check-models eco-check-lef eco-check-column eco-ir-sram eco-bench

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# RTL, model, bench and design description of release 1.1, as the patches
# make them from a copy of the frozen ones. Synthesis reads the file list
# with whole paths.
$(ECO_STAMPS)/src: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha1sum $(ECO_PATCHES) $(RTL_FILES) $(wildcard $(ECO_REPO)/model/*.sv) $(ECO_REPO)/tb/aniso_accumulator_tb.sv \
	     $(ECO_REPO)/design.json $(ECO_REPO)/rtl/files.f; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco src: inputs changed"; fi

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_REPO)/rtl $(ECO_REPO)/model $(ECO_REPO)/tb $(ECO_REPO)/design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's:"rtl/:"build/eco/src/rtl/:' -e 's:"model/:"build/eco/src/model/:' -e 's:"tb/:"build/eco/src/tb/:' \
	  $(ECO_SRC)/design.json
	sed -e 's://.*::' -e 's:#.*::' -e '/^ *$$/d' -e 's:^:$(ECO_SRC)/:' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/rtl/files.abs.f

eco-src: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the settings of release 1.0
# ----------------------------------------------------------------------------
$(ECO_STAMPS)/synth: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_canonicalize.tcl,DONT_USE_CELLS=$(DONT_USE))

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth
	$(ORFS_MAKE) WORK_HOME=$(ECO_SYNTH_WORK) RTL_LIST=$(ECO_SRC)/rtl/files.abs.f clean_synth
	$(ORFS_MAKE) WORK_HOME=$(ECO_SYNTH_WORK) RTL_LIST=$(ECO_SRC)/rtl/files.abs.f synth
	@grep -A1 "Chip area" $(ECO_SYNTH_WORK)/reports/asap7/aniso_accumulator/base/synth_stat.txt
	@mkdir -p $(dir $@)
	cp $(ECO_SYNTH_V) $@

eco-synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
# Both netlists are read with the cell library and compared register by
# register. The patch names the cells of every changed cone and the nets of
# the release 1.0 database that they reuse.
ECO_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*) \
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*)
ECO_YOSYS_LIBS = $(foreach lib,$(ECO_LIBERTY) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib,read_liberty -lib $(lib);)

$(ECO_PATCH_TCL): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_DB) $(ECO_DIR)/cone_diff.py
	@mkdir -p $(dir $@)
	yosys -q -p "$(ECO_YOSYS_LIBS) read_verilog $(SYNTH_NETLIST); hierarchy -top aniso_accumulator; write_json $(dir $@)release.json"
	yosys -q -p "$(ECO_YOSYS_LIBS) read_verilog $(ECO_SYNTH_NETLIST); hierarchy -top aniso_accumulator; write_json $(dir $@)eco.json"
	python3 $(ECO_DIR)/cone_diff.py --old $(dir $@)release.json --new $(dir $@)eco.json \
	  --liberty $(ECO_LIBERTY) --database-netlist $(FLOW_BUILD)/final/aniso_accumulator.final.v \
	  --patch $@ --summary $(dir $@)cones.json
	rm -f $(dir $@)release.json $(dir $@)eco.json

eco-patch: $(ECO_PATCH_TCL)

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# The edit stage adds the cones to release 1.0's final database, places them
# and stitches the new registers into the scan chain. The window stage routes
# the nets whose pins changed together with every signal net around the new
# cells, while all other wiring stays as release 1.0 left it. The setup stage
# swaps cells of paths that the reroute made critical to faster twins.
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) FLOW_SCRIPTS=$(SCRIPTS) ECO_START_DB=$(FINAL_DB) \
          ECO_START_SPEF=$(FLOW_BUILD)/final/aniso_accumulator.spef ECO_PATCH=$(ECO_PATCH_TCL) \
          ECO_START_CHAIN=$(FLOW_BUILD)/reports/scan_chain.txt
ECO_STAGES = $(addprefix $(ECO_DIR)/scripts/,eco_edit.tcl eco_window.tcl eco_extract.tcl eco_setup.tcl)

define eco_run
	@start=$$(date +%s); echo "openroad $(1).tcl"; \
	$(ECO_ENV) $(OPENROAD) $(ECO_DIR)/scripts/$(1).tcl > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$(1).log; exit 1; }; \
	grep -h "^$(1): [0-9a-z]" $(ECO_FLOW)/logs/$(1).log | grep -v "^$(1): removed" || true; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

$(ECO_STAMPS)/route: $(ECO_PATCH_TCL) FORCE
	$(call stamp,$(ECO_PATCH_TCL) $(FINAL_DB) $(FLOW_BUILD)/final/aniso_accumulator.spef \
	  $(FLOW_BUILD)/reports/scan_chain.txt $(SETUP) $(SCRIPTS)/rvt.tcl $(ECO_STAGES))

$(ECO_ROUTE_DB): $(ECO_STAMPS)/route
	@mkdir -p $(ECO_FLOW)/logs
	@rm -f $(ECO_ROUTE_DB)
	$(call eco_run,eco_edit)
	$(call eco_run,eco_window)
	$(call eco_run,eco_extract)
	$(call eco_run,eco_setup)

$(ECO_STAMPS)/final: $(ECO_ROUTE_DB) FORCE
	$(call stamp,$(ECO_ROUTE_DB) $(SETUP) $(SCRIPTS)/rvt.tcl $(call steps_of,$(ECO_REPAIR_STEPS)))

$(ECO_FINAL_DB): $(ECO_STAMPS)/final
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) eco-repair-steps

# Runs inside a make whose FLOW_BUILD is the ECO's
.PHONY: eco-repair-steps
eco-repair-steps:
	$(call run_steps,$(ECO_REPAIR_STEPS))

# The repair steps run in a make whose FLOW_BUILD is the ECO's, where
# flow.mk already names this GDS
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FINAL_GDS): $(ECO_FINAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $(ECO_FINAL_DEF))klayout.lyt \
	  --lef-files $(GDS_LEFS) \
	  --reference-dir $(dir $(ECO_FINAL_DEF))
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz \
	  -rd design_name=aniso_accumulator \
	  -rd in_def=$(ECO_FINAL_DEF) \
	  -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(dir $(ECO_FINAL_DEF))klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
endif

eco-route: $(ECO_ROUTE_DB)

eco: $(ECO_FINAL_DB) $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Views and checks of the ECO database
# ----------------------------------------------------------------------------
ECO_VIEWS_VARS = VIEWS_DB=$(ECO_FINAL_DB) VIEWS_SPEF=$(ECO_FINAL_SPEF) VIEWS_GDS=$(ECO_FINAL_GDS) VIEWS_OUT=$(ECO_VIEWS)

eco-views: eco
	$(MAKE) --no-print-directory -j2 views $(ECO_VIEWS_VARS)

eco-check-models:
	$(MAKE) --no-print-directory check-models $(ECO_VIEWS_VARS)

# Besides the check of the LEF against its own layout, the ECO's LEF must
# equal release 1.0's line for line: outline, pins and keep-out stay.
eco-check-lef:
	$(MAKE) --no-print-directory check-lef $(ECO_VIEWS_VARS)
	@if diff $(ECO_REPO)/views/aniso_accumulator.lef $(ECO_VIEWS)/aniso_accumulator.lef > $(ECO_BUILD)/lef.diff; then \
	  echo "eco-check-lef: LEF equals release 1.0's"; \
	else \
	  head -20 $(ECO_BUILD)/lef.diff; echo "eco-check-lef: FAIL, LEF differs from release 1.0's"; exit 1; \
	fi

eco-check-column:
	$(MAKE) --no-print-directory check-column COLUMN_VIEWS=$(ECO_VIEWS) COLUMN_BUILD=$(ECO_BUILD)/column

ECO_CHECKS = CLOCK_CHECK_DB=$(ECO_FINAL_DB) SLVT_CHECK_DB=$(ECO_FINAL_DB) \
             SCAN_CHECK_DB=$(ECO_FINAL_DB) ENABLE_CHECK_DB=$(ECO_FINAL_DB) HOLD_CHECK_DB=$(ECO_FINAL_DB) \
             CHECK_SPEF=$(ECO_FINAL_SPEF) SCAN_CHAIN_REPORT=$(ECO_FLOW)/reports/scan_chain.txt

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

eco-ir-sram:
	$(MAKE) --no-print-directory ir-sram IR_SRAM_DB=$(ECO_FINAL_DB) IR_SRAM_SPEF=$(ECO_FINAL_SPEF) \
	  IR_SRAM_ACTIVITY=$(ECO_REPO)/build/signoff/aniso_accumulator_eco1/activity/activity.tcl \
	  IR_SRAM_OUT=$(ECO_BUILD)/checks/ir_sram

# Lock, design and bench of release 1.1, for CI
eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco-bench

# ----------------------------------------------------------------------------
# Four-state reset check of the patched RTL
# ----------------------------------------------------------------------------
.PHONY: eco-check-xstate
eco-check-xstate: eco-src
	$(ECO_REPO)/scripts/x_check.sh --eco $(ECO_SRC)/rtl/files.abs.f
