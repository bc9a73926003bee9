# Top ECO revision

ECO_OUT ?= $(LAYOUT_OUT)/tcc_top_eco
ECO_BASE ?= $(TOP_OUT)
ECO_SDC := $(ECO_OUT)/tcc_top.sdc
ECO_SLICE_VIEWS := $(SLICE_OUT)/tcc_slice.lef $(SLICE_OUT)/tcc_slice_slow.lib $(SLICE_OUT)/tcc_slice_typical.lib \
  $(SLICE_OUT)/tcc_slice_fast.lib $(SLICE_OUT)/6_final.gds
ECO_CHANGES_PCT ?= 8
ECO_CLOCK_PS ?= 10

.PHONY: eco-top eco-sdc equiv-top-eco equiv-top-final check-eco check-eco-budget check-eco-changes check-eco-views check-eco-clock check-eco-pins \
  check-eco-selftest signoff-run-tcc_top_eco

eco-top: $(ECO_OUT)/6_final.gds
eco-sdc: $(ECO_SDC)

# Patched constraints, as a copy beside the ECO's layout
$(ECO_SDC): $(TOP_SDC) eco/constraints.patch
	@mkdir -p $(@D)/patch/constraints
	@cp $(TOP_SDC) $(@D)/patch/constraints/tcc_top.sdc
	@patch -s -p1 -d $(@D)/patch < eco/constraints.patch
	@mv $(@D)/patch/constraints/tcc_top.sdc $@
	@rm -rf $(@D)/patch
	@echo "eco: wrote $@ from eco/constraints.patch"

# Routed ECO database, netlist, DEF and parasitics
# The slice views are read from the base's build, and their checksums are kept for check-eco-views.
$(ECO_OUT)/6_final.def: $(ECO_BASE)/5_route.odb $(ECO_SDC) $(ECO_SLICE_VIEWS) flow/tcc_top/eco.tcl flow/lib/flow.tcl \
  flow/tcc_top/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
	@echo "layout: tcc_top ECO from $(ECO_BASE)/5_route.odb"
	@sha256sum $(ECO_SLICE_VIEWS) > $(ECO_OUT)/slice_views.sha256
	@start=$$(date +%s); \
	 FLOW_OUT=$(ECO_OUT) FLOW_SDC=$(ECO_SDC) ECO_BASE=$(ECO_BASE) ECO_SLICE=$(SLICE_OUT) \
	  $(LAYOUT_RUN) flow/tcc_top/eco.tcl > $(ECO_OUT)/6_final.log 2>&1 \
	  || { tail -n 30 $(ECO_OUT)/6_final.log; echo "layout: tcc_top ECO failed"; exit 1; }; \
	 echo "layout: tcc_top ECO took $$(( $$(date +%s) - start )) s"
	@grep '^flow: ' $(ECO_OUT)/6_final.log | tail -n 14

# GDS of the ECO, merged with the base's slice GDS as final-top does
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def $(SLICE_OUT)/6_final.gds
	@echo "layout: tcc_top ECO GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(ECO_OUT)
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=tcc_top -rd in_def=$< -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO_OUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_OUT)/6_final_gds.log; exit 1; }
	@echo "layout: wrote $@"

# Equivalence of the routed top netlists against the frozen RTL
EQUIV_OUT ?= $(BUILD)/equiv

equiv-top-eco: $(ECO_OUT)/6_final.def
	@$(call equiv_level,tcc_top,$(ECO_OUT)/6_final.v,$(BUILD)/synth/tcc_top,$(EQUIV_OUT)/tcc_top_eco,\
	  $(BUILD)/synth/tcc_top/rtl.f)

equiv-top-final: $(TOP_OUT)/6_final.def
	@$(call equiv_level,tcc_top,$(TOP_OUT)/6_final.v,$(BUILD)/synth/tcc_top,$(EQUIV_OUT)/tcc_top_final,\
	  $(BUILD)/synth/tcc_top/rtl.f)

# Sign-off of the ECO revision
signoff-run-tcc_top_eco: $(ECO_OUT)/6_final.gds
	$(SIGNOFF) run signoff/tcc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Own checks of the ECO, then the base's checks on the ECO's files
ECO_BASE_CHECKS := check-floorplan-top-eco check-scan-eco check-reset-x-eco check-vt-eco check-clock-eco \
  check-flat-timing-eco check-ir-eco
.PHONY: $(ECO_BASE_CHECKS)
check-eco: check-eco-budget check-eco-changes check-eco-views check-eco-pins check-eco-clock $(ECO_BASE_CHECKS)

# Fabric port budgets in the constraints that the ECO was laid out and signed off with
# The sign-off's port limits cannot tighten the locked fab_* entry, which binds as the first match, so this check
# holds the 650 ps.
ECO_BUDGET_PORTS := fab_tx_* fab_rsp_*
ECO_BUDGET_PS := 650
ECO_BUDGET_SDC ?= $(ECO_SDC)
eco_budget = CHECK_TOP=tcc_top CHECK_NETLISTS=$(1) CHECK_LIBERTY="$(CHECK_LIBERTY) $(SLICE_OUT)/tcc_slice_slow.lib" \
  CHECK_SDC=$(2) CHECK_PORTS="$(ECO_BUDGET_PORTS)" CHECK_BUDGET_PS=$(ECO_BUDGET_PS) \
  $(CHECK_TIMEOUT) $(STA) -no_splash -exit -no_init scripts/check_port_budget.tcl 2>&1 | grep -v '^Warning'

check-eco-budget:
	@$(call eco_budget,$(ECO_OUT)/6_final.v,$(ECO_BUDGET_SDC))

# Share of the base's cells that the ECO added, removed, resized or moved
check-eco-changes:
	@$(PYTHON) scripts/check_eco_changes.py --base $(ECO_BASE)/6_final.def --eco $(ECO_OUT)/6_final.def \
	  --limit $(ECO_CHANGES_PCT)

# Slice views that the ECO read, against the base's
check-eco-views:
	@$(PYTHON) scripts/check_eco_views.py --record $(ECO_OUT)/slice_views.sha256 --base-sum $(ECO_BASE)/1_floorplan.sum \
	  $(ECO_SLICE_VIEWS)

# Fill port pins on the west edge, in the base's order
check-eco-pins:
	@$(PYTHON) scripts/check_eco_pins.py --base $(ECO_BASE)/6_final.def --eco $(ECO_OUT)/6_final.def \
	  --ports 'm_axi_*' --from north --to west

# Clock insertion and skew of the ECO against the base, at the slow and fast corners
ECO_CLOCK_OUT := $(CHECK_OUT)/clock_eco
eco_clock_run = CHECK_TOP=tcc_top CHECK_NETLISTS="$(ECO_CLOCK_OUT)/$(1)/top.v $(ECO_CLOCK_OUT)/slice.v" \
  CHECK_SPEF=$(ECO_CLOCK_OUT)/$(1)/top.spef CHECK_SDC=$(2) CHECK_BLOCKS="tcc_slice $(ECO_CLOCK_OUT)/slice.spef" \
  CHECK_LIBERTY="$(CHECK_LIBERTY_$(3))" CHECK_LATENCY_PS="$(CLOCK_LATENCY_PS)" CHECK_SKEW_PS=$(CLOCK_SKEW_PS) \
  CHECK_GENERATORS="$(CLOCK_GENERATORS)" $(CHECK_TIMEOUT) $(STA) -no_splash -exit -no_init scripts/check_clock.tcl \
  > $(ECO_CLOCK_OUT)/$(1)_$(3).log 2>&1 || true; grep -E '^(clk|csr_clk|check_clock: (PASS|FAIL))' $(ECO_CLOCK_OUT)/$(1)_$(3).log

check-eco-clock: $(ECO_SDC)
	@$(call check_netlist,$(CLOCK_DEF_tcc_slice),$(ECO_CLOCK_OUT)/slice,$(CHECK_SRAM_LEFS),1)
	@$(call check_netlist,$(ECO_BASE)/6_final.def,$(ECO_CLOCK_OUT)/base/top,$(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),1)
	@$(call check_netlist,$(ECO_OUT)/6_final.def,$(ECO_CLOCK_OUT)/eco/top,$(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),1)
	@echo "check_clock: base at SS"; $(call eco_clock_run,base,$(TOP_SDC),SS)
	@echo "check_clock: ECO at SS"; $(call eco_clock_run,eco,$(ECO_SDC),SS)
	@echo "check_clock: base at FF"; $(call eco_clock_run,base,$(TOP_SDC),FF)
	@echo "check_clock: ECO at FF"; $(call eco_clock_run,eco,$(ECO_SDC),FF)
	@$(PYTHON) scripts/compare_clock.py --limit $(ECO_CLOCK_PS) --clocks clk csr_clk \
	  --pair SS $(ECO_CLOCK_OUT)/base_SS.log $(ECO_CLOCK_OUT)/eco_SS.log \
	  --pair FF $(ECO_CLOCK_OUT)/base_FF.log $(ECO_CLOCK_OUT)/eco_FF.log

# Each bad case must fail its check
ECO_SELFTEST := $(CHECK_OUT)/selftest/eco
check-eco-selftest:
	@mkdir -p $(ECO_SELFTEST)
	@echo "selftest: tests/cases/eco_changes_over.def must fail the share of changed cells"
	@status=0; $(PYTHON) scripts/check_eco_changes.py --base tests/cases/eco_changes_base.def \
	  --eco tests/cases/eco_changes_over.def --limit $(ECO_CHANGES_PCT) > $(ECO_SELFTEST)/changes.log 2>&1 || status=$$?; \
	 cat $(ECO_SELFTEST)/changes.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_eco_changes: FAIL' $(ECO_SELFTEST)/changes.log; then \
	   echo "selftest: check_eco_changes did not fail"; exit 1; \
	 fi; echo "selftest: check_eco_changes failed the share"
	@echo "selftest: tests/cases/eco_views_changed.sha256 must fail the slice LEF"
	@status=0; $(PYTHON) scripts/check_eco_views.py --record tests/cases/eco_views_changed.sha256 \
	  --base-sum tests/cases/eco_views_base.sum tests/cases/eco_views/tcc_slice.lef tests/cases/eco_views/tcc_slice_slow.lib \
	  > $(ECO_SELFTEST)/views.log 2>&1 || status=$$?; \
	 cat $(ECO_SELFTEST)/views.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_eco_views: FAIL .*tcc_slice.lef' $(ECO_SELFTEST)/views.log; then \
	   echo "selftest: check_eco_views did not fail the LEF"; exit 1; \
	 fi; echo "selftest: check_eco_views failed the LEF"
	@echo "selftest: tests/cases/eco_pins_swapped.def must fail the pin order"
	@status=0; $(PYTHON) scripts/check_eco_pins.py --base tests/cases/eco_pins_base.def \
	  --eco tests/cases/eco_pins_swapped.def --ports 'm_axi_*' --from north --to west \
	  > $(ECO_SELFTEST)/pins.log 2>&1 || status=$$?; \
	 cat $(ECO_SELFTEST)/pins.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_eco_pins: FAIL order' $(ECO_SELFTEST)/pins.log; then \
	   echo "selftest: check_eco_pins did not fail the order"; exit 1; \
	 fi; echo "selftest: check_eco_pins failed the order"
	@echo "selftest: tests/cases/eco_clock_eco.log must fail the clk insertion"
	@status=0; $(PYTHON) scripts/compare_clock.py --limit $(ECO_CLOCK_PS) --clocks clk csr_clk \
	  --pair SS tests/cases/eco_clock_base.log tests/cases/eco_clock_eco.log > $(ECO_SELFTEST)/clock.log 2>&1 \
	  || status=$$?; \
	 cat $(ECO_SELFTEST)/clock.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^compare_clock: FAIL SS clk' $(ECO_SELFTEST)/clock.log; then \
	   echo "selftest: compare_clock did not fail clk"; exit 1; \
	 fi; echo "selftest: compare_clock failed clk"
	@echo "selftest: tests/cases/eco_budget_short.sdc must fail the fabric budget"
	@status=0; CHECK_TOP=budget_case CHECK_NETLISTS=tests/cases/eco_budget_short.v \
	  CHECK_LIBERTY="$(CHECK_LIBERTY)" CHECK_SDC=tests/cases/eco_budget_short.sdc CHECK_PORTS="$(ECO_BUDGET_PORTS)" \
	  CHECK_BUDGET_PS=$(ECO_BUDGET_PS) $(CHECK_TIMEOUT) $(STA) -no_splash -exit -no_init scripts/check_port_budget.tcl \
	  > $(ECO_SELFTEST)/budget.log 2>&1 || status=$$?; \
	 grep -v '^Warning' $(ECO_SELFTEST)/budget.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_port_budget: FAIL .*fab_tx_valid' $(ECO_SELFTEST)/budget.log; then \
	   echo "selftest: check_port_budget did not fail fab_tx_valid"; exit 1; \
	 fi; echo "selftest: check_port_budget failed fab_tx_valid"
	@echo "selftest: the base's final DEF must fail the pin sides with the fill port on the west edge"
	@status=0; CHECK_BLOCK=tcc_top CHECK_DEF=$(ECO_BASE)/6_final.def CHECK_SETTINGS=flow/tcc_top/setup.tcl \
	  CHECK_PIN_SIDES="$(ECO_PIN_SIDES)" CHECK_MACRO_DIR=$(LAYOUT_OUT) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(ECO_SELFTEST)/floorplan.log 2>&1 || status=$$?; \
	 grep -E '^(FAIL|check_floorplan)' $(ECO_SELFTEST)/floorplan.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^FAIL pin_sides: .*m_axi_' $(ECO_SELFTEST)/floorplan.log; then \
	   echo "selftest: check_floorplan did not fail the fill port"; exit 1; \
	 fi; echo "selftest: check_floorplan failed the fill port"
	@echo "selftest: every bad input failed its check"

# Base checks on the ECO revision
# The slice is the base's, so each check reads the slice's final layout and views from SLICE_OUT. Outputs go to a
# folder of their own, beside the base's.
ECO_CHECK_OUT := $(CHECK_OUT)/eco
ECO_SLICE_LEF := $(SLICE_OUT)/tcc_slice.lef
ECO_PIN_SIDES := m_axi_* west

# Floorplan and scan targets, with the fill port on the west edge
check-floorplan-top-eco: $(ECO_OUT)/6_final.def
	CHECK_BLOCK=tcc_top CHECK_DEF=$(ECO_OUT)/6_final.def CHECK_SETTINGS=flow/tcc_top/setup.tcl \
	  CHECK_PIN_SIDES="$(ECO_PIN_SIDES)" CHECK_MACRO_DIR=$(LAYOUT_OUT) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Scan flush of the ECO's netlist with the slice's
check-scan-eco:
	@$(MAKE) --no-print-directory check-scan-top CHECK_OUT=$(ECO_CHECK_OUT) SCAN_DEF_tcc_top=$(ECO_OUT)/6_final.def \
	  SCAN_DEF_slice_copy=$(SLICE_OUT)/6_final.def SLICE_ABSTRACT_LEF=$(ECO_SLICE_LEF)

# Reset from X on the ECO's final netlist with the slice's
check-reset-x-eco: $(CHECK_CELL_MODELS)
	@$(call check_netlist,$(SLICE_OUT)/6_final.def,$(ECO_CHECK_OUT)/reset_x/tcc_slice,$(CHECK_SRAM_LEFS))
	@$(call check_netlist,$(ECO_OUT)/6_final.def,$(ECO_CHECK_OUT)/reset_x/tcc_top,$(CHECK_SRAM_LEFS) $(ECO_SLICE_LEF))
	@echo "check_reset_x: tcc_top ECO final netlist with the slice's"
	@$(call check_reset_x,tcc_top,$(ECO_CHECK_OUT)/reset_x/run,\
	  $(ECO_CHECK_OUT)/reset_x/tcc_top.v $(ECO_CHECK_OUT)/reset_x/tcc_slice.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))

# Threshold flavours over the ECO's top and the slice
check-vt-eco:
	@$(PYTHON) scripts/check_vt.py --limit $(VT_LIMIT_PCT) \
	  --level tcc_top=$(ECO_OUT)/6_final.def --level tcc_slice=$(SLICE_OUT)/6_final.def

# Clock insertion and skew against the base's limits, at the slow corner
check-clock-eco:
	@$(call check_netlist,$(ECO_OUT)/6_final.def,$(ECO_CHECK_OUT)/clock/routed,$(CHECK_SRAM_LEFS) $(ECO_SLICE_LEF),1)
	@$(call check_netlist,$(CLOCK_DEF_tcc_slice),$(ECO_CHECK_OUT)/clock/slice,$(CHECK_SRAM_LEFS),1)
	@$(call check_clock,tcc_top,$(ECO_CHECK_OUT)/clock/routed.v $(ECO_CHECK_OUT)/clock/slice.v,\
	  $(ECO_CHECK_OUT)/clock/routed.spef,$(ECO_SDC),tcc_slice $(ECO_CHECK_OUT)/clock/slice.spef,\
	  $(ECO_CHECK_OUT)/clock/timing.log)

# Flat timing in every mode and corner, with the ECO's constraints
check-flat-timing-eco:
	@$(call check_netlist,$(ECO_OUT)/6_final.def,$(ECO_CHECK_OUT)/flat_timing/final,$(CHECK_SRAM_LEFS) $(ECO_SLICE_LEF),1)
	@$(call check_netlist,$(SLICE_OUT)/6_final.def,$(ECO_CHECK_OUT)/flat_timing/slice,$(CHECK_SRAM_LEFS),1)
	@$(call check_flat_timing,tcc_top,$(ECO_CHECK_OUT)/flat_timing/final.v $(ECO_CHECK_OUT)/flat_timing/slice.v,\
	  $(ECO_CHECK_OUT)/flat_timing/final.spef,$(ECO_SDC),\
	  tcc_slice $(ECO_CHECK_OUT)/flat_timing/slice.spef,$(ECO_CHECK_OUT)/flat_timing)

# Static drop of each rail, the slice first for the drop in each of its copies
check-ir-eco:
	@echo "check_ir: tcc_slice fed at its pins"
	@$(call check_ir_power,$(SLICE_OUT)/6_final.def,$(CHECK_SRAM_LEFS),$(CHECK_LIBERTY_TT),constraints/tcc_slice.sdc,\
	  $(ECO_CHECK_OUT)/ir/slice)
	@$(call check_ir_grid,$(SLICE_OUT)/6_final.def,$(CHECK_SRAM_LEFS),$(ECO_CHECK_OUT)/ir/slice.power,\
	  $(IR_SHARE_PCT_tcc_slice),,,$(ECO_CHECK_OUT)/ir/slice)
	@echo "check_ir: tcc_top ECO fed at its bumps, with the slice's power and drop in each copy"
	@$(call check_ir_power,$(ECO_OUT)/6_final.def,$(CHECK_SRAM_LEFS) $(ECO_SLICE_LEF),\
	  $(CHECK_LIBERTY_TT) $(SLICE_OUT)/tcc_slice_typical.lib,$(ECO_SDC),$(ECO_CHECK_OUT)/ir/top)
	@$(call check_ir_grid,$(ECO_OUT)/6_final.def,$(CHECK_SRAM_LEFS) $(ECO_SLICE_LEF),$(ECO_CHECK_OUT)/ir/top.power,\
	  $(IR_SHARE_PCT_tcc_top),tcc_slice $(ECO_CHECK_OUT)/ir/slice.result,$(IR_BUMPS),$(ECO_CHECK_OUT)/ir/top)
