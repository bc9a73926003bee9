# Metal revision of the top

METAL_OUT ?= $(LAYOUT_OUT)/tcc_top_metal
METAL_START ?= $(ECO_OUT)
METAL_RTL := $(BUILD)/metal
METAL_SYNTH := $(BUILD)/synth/tcc_top_metal
METAL_SDC := $(ECO_SDC)
METAL_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Layers that the revision keeps as taped out: V5 and everything above it
METAL_HELD := V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
METAL_CLOCK_PS ?= 2

.PHONY: metal-rtl synth-top-metal metal-top equiv-top-metal signoff-run-tcc_top_metal check-metal bench-metal \
  check-metal-wiring check-metal-budget check-metal-clock check-metal-spares check-metal-selftest spares-table-metal

metal-rtl: $(METAL_RTL)/done
synth-top-metal: $(METAL_SYNTH)/done
metal-top: $(METAL_OUT)/6_final.gds $(METAL_OUT)/6_final.v

# Revision RTL, as a patched copy of the frozen RTL
# The design file of the revision lists these copies, so the base keeps its RTL and its database.
$(METAL_RTL)/done: eco/metal_rtl.patch designs/tcc_top_metal.json $(wildcard rtl/*/*.sv)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@patch -s -p1 -d $(@D) < eco/metal_rtl.patch
	@python3 -c 'import json, sys; print("\n".join(f.replace("build/", sys.argv[2] + "/", 1) \
	  for f in json.load(open(sys.argv[1]))["files"]))' designs/tcc_top_metal.json $(BUILD) > $(@D)/rtl.f
	@echo "metal: wrote the revision RTL in $(@D) from eco/metal_rtl.patch"
	@touch $@

# Revision netlist, the reference of the patched layout's equivalence
# It is synthesized with the ECO revision's constraints, which the metal revision keeps.
$(METAL_SYNTH)/done: $(METAL_RTL)/done $(METAL_SDC) tools/synth.tcl tools/tools.mk
	@echo "synth: tcc_top metal revision"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call synth_level,tcc_top,$(@D),$(METAL_SDC),$(METAL_RTL)/rtl.f) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt
	@touch $@

# Patch of the revision on the start's spare cells, with the table of the spares that it takes
$(METAL_OUT)/patch.tcl: $(METAL_START)/6_final.def $(METAL_START)/6_final.v scripts/metal_patch.py \
  scripts/report_metal.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/metal_patch.py --def $(METAL_START)/6_final.def --netlist $(METAL_START)/6_final.v \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --lef $(METAL_TECH_LEF) --held $(METAL_HELD) \
	  --out $@ --table $(METAL_OUT)/patch.tsv > $(METAL_OUT)/patch.log \
	  || { tail -n 5 $(METAL_OUT)/patch.log; exit 1; }
	@grep -E 'spare cells|taps|gates' $(METAL_OUT)/patch.log

# Spares wired on the start's database, the patch's nets routed below the held layers with every other net held
$(METAL_OUT)/6_routed.def: $(METAL_START)/6_final.odb $(METAL_OUT)/patch.tcl $(METAL_SDC) $(ECO_SLICE_VIEWS) \
  flow/tcc_top/metal.tcl flow/lib/flow.tcl flow/tcc_top/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
	@echo "layout: tcc_top metal revision from $(METAL_START)/6_final.odb"
	@start=$$(date +%s); \
	 FLOW_OUT=$(METAL_OUT) FLOW_SDC=$(METAL_SDC) METAL_START=$(METAL_START) METAL_PATCH=$(METAL_OUT)/patch.tcl \
	  $(LAYOUT_RUN) flow/tcc_top/metal.tcl > $(METAL_OUT)/6_route.log 2>&1 \
	  || { tail -n 30 $(METAL_OUT)/6_route.log; echo "layout: tcc_top metal revision failed"; exit 1; }; \
	 echo "layout: tcc_top metal routing took $$(( $$(date +%s) - start )) s"
	@grep '^flow: ' $(METAL_OUT)/6_route.log | tail -n 8

# Start's DEF with the patch's nets and their new wires
$(METAL_OUT)/6_final.def: $(METAL_OUT)/6_routed.def scripts/metal_splice.py
	@$(PYTHON) scripts/metal_splice.py --patched $(METAL_OUT)/6_patched.def --routed $< \
	  --nets $(METAL_OUT)/patch_nets.txt --out $@

# Database, netlist, parasitics and reports of the revision
$(METAL_OUT)/6_final.v: $(METAL_OUT)/6_final.def flow/tcc_top/metal_final.tcl
	@start=$$(date +%s); \
	 FLOW_OUT=$(METAL_OUT) FLOW_SDC=$(METAL_SDC) METAL_PATCH=$(METAL_OUT)/patch.tcl \
	  $(LAYOUT_RUN) flow/tcc_top/metal_final.tcl > $(METAL_OUT)/6_final.log 2>&1 \
	  || { tail -n 30 $(METAL_OUT)/6_final.log; echo "layout: tcc_top metal revision views failed"; exit 1; }; \
	 echo "layout: tcc_top metal revision views took $$(( $$(date +%s) - start )) s"
	@grep '^flow: ' $(METAL_OUT)/6_final.log | tail -n 10

# GDS of the revision, merged with the slice's GDS as the ECO revision's is
$(METAL_OUT)/6_final.gds: $(METAL_OUT)/6_final.def $(SLICE_OUT)/6_final.gds
	@echo "layout: tcc_top metal revision GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(METAL_OUT)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(METAL_OUT)
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=tcc_top -rd in_def=$< -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(METAL_OUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_OUT)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(METAL_OUT)/6_final_gds.log; exit 1; }
	@echo "layout: wrote $@"

# Equivalence of the revision's routed netlist against the revision's RTL
equiv-top-metal: $(METAL_OUT)/6_final.v $(METAL_SYNTH)/done
	@$(call equiv_level,tcc_top,$(METAL_OUT)/6_final.v,$(METAL_SYNTH),$(EQUIV_OUT)/tcc_top_metal,$(METAL_RTL)/rtl.f,\
	  $(EQUIV_JOB_tcc_top_metal))

# Sign-off of the revision
signoff-run-tcc_top_metal: metal-top $(METAL_SYNTH)/done
	$(SIGNOFF) run signoff/tcc_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Own checks of the revision
check-metal: check-metal-wiring check-metal-budget check-metal-clock check-metal-spares check-metal-selftest

# Wiring against the start: the held layers and the power grid unchanged, the figures of what changed
check-metal-wiring: $(METAL_OUT)/6_final.def
	@mkdir -p $(CHECK_OUT)/metal
	@$(PYTHON) scripts/report_metal.py --start $(METAL_START)/6_final.def --final $(METAL_OUT)/6_final.def \
	  --lef $(METAL_TECH_LEF) --held $(METAL_HELD) --table $(CHECK_OUT)/metal/wiring.rst

# Fabric port budgets of 650 ps on the revision's netlist, with the ECO revision's constraints
check-metal-budget: $(METAL_OUT)/6_final.v
	@$(call eco_budget,$(METAL_OUT)/6_final.v,$(METAL_SDC))

# Clock insertion and skew of the revision against its start, at the slow and fast corners
METAL_CLOCK_OUT := $(CHECK_OUT)/clock_metal
metal_clock_run = CHECK_TOP=tcc_top CHECK_NETLISTS="$(METAL_CLOCK_OUT)/$(1)/top.v $(METAL_CLOCK_OUT)/slice.v" \
  CHECK_SPEF=$(METAL_CLOCK_OUT)/$(1)/top.spef CHECK_SDC=$(METAL_SDC) CHECK_BLOCKS="tcc_slice $(METAL_CLOCK_OUT)/slice.spef" \
  CHECK_LIBERTY="$(CHECK_LIBERTY_$(2))" CHECK_LATENCY_PS="$(CLOCK_LATENCY_PS)" CHECK_SKEW_PS=$(CLOCK_SKEW_PS) \
  CHECK_GENERATORS="$(CLOCK_GENERATORS)" $(CHECK_TIMEOUT) $(STA) -no_splash -exit -no_init scripts/check_clock.tcl \
  > $(METAL_CLOCK_OUT)/$(1)_$(2).log 2>&1 || true; grep -E '^(clk|csr_clk|check_clock: (PASS|FAIL))' $(METAL_CLOCK_OUT)/$(1)_$(2).log

check-metal-clock: $(METAL_OUT)/6_final.def
	@$(call check_netlist,$(CLOCK_DEF_tcc_slice),$(METAL_CLOCK_OUT)/slice,$(CHECK_SRAM_LEFS),1)
	@$(call check_netlist,$(METAL_START)/6_final.def,$(METAL_CLOCK_OUT)/start/top,$(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),1)
	@$(call check_netlist,$(METAL_OUT)/6_final.def,$(METAL_CLOCK_OUT)/metal/top,$(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),1)
	@echo "check_clock: start at SS"; $(call metal_clock_run,start,SS)
	@echo "check_clock: metal revision at SS"; $(call metal_clock_run,metal,SS)
	@echo "check_clock: start at FF"; $(call metal_clock_run,start,FF)
	@echo "check_clock: metal revision at FF"; $(call metal_clock_run,metal,FF)
	@$(PYTHON) scripts/compare_clock.py --limit $(METAL_CLOCK_PS) --clocks clk csr_clk \
	  --pair SS $(METAL_CLOCK_OUT)/start_SS.log $(METAL_CLOCK_OUT)/metal_SS.log \
	  --pair FF $(METAL_CLOCK_OUT)/start_FF.log $(METAL_CLOCK_OUT)/metal_FF.log

# Spare sets of the revision: the start's sets, the cells that the patch took, and the committed table
spares-table-metal: $(METAL_OUT)/6_final.def
	$(PYTHON) scripts/report_spares.py --def $(METAL_OUT)/6_final.def --level tcc_top \
	  $(addprefix --lef ,$(SPARES_LEFS) $(SLICE_ABSTRACT_LEF)) --used $(METAL_OUT)/patch.tsv \
	  --table doc/spares_tcc_top_metal.rst

check-metal-spares: $(METAL_OUT)/6_final.def
	@mkdir -p $(CHECK_OUT)/spares
	@$(PYTHON) scripts/report_spares.py --def $(METAL_OUT)/6_final.def --level tcc_top \
	  $(addprefix --lef ,$(SPARES_LEFS) $(SLICE_ABSTRACT_LEF)) --used $(METAL_OUT)/patch.tsv \
	  --table $(CHECK_OUT)/spares/tcc_top_metal.rst
	@cmp -s $(CHECK_OUT)/spares/tcc_top_metal.rst doc/spares_tcc_top_metal.rst \
	  || { echo "spares: doc/spares_tcc_top_metal.rst does not match $(METAL_OUT)/6_final.def, run make spares-table-metal"; \
	       exit 1; }
	@echo "spares: doc/spares_tcc_top_metal.rst matches $(METAL_OUT)/6_final.def"

# Each bad case must fail its check
check-metal-selftest: $(METAL_OUT)/6_final.def
	@mkdir -p $(CHECK_OUT)/selftest/metal
	@echo "selftest: the revision's DEF must fail with M5 held"
	@status=0; $(PYTHON) scripts/report_metal.py --start $(METAL_START)/6_final.def --final $(METAL_OUT)/6_final.def \
	  --lef $(METAL_TECH_LEF) --held M5 $(METAL_HELD) --table $(CHECK_OUT)/selftest/metal/wiring.rst \
	  > $(CHECK_OUT)/selftest/metal/wiring.log 2>&1 || status=$$?; \
	 grep -m 3 'FAIL' $(CHECK_OUT)/selftest/metal/wiring.log || true; \
	 if [ $$status -eq 0 ] || ! grep -q '^report_metal: FAIL held layer M5' $(CHECK_OUT)/selftest/metal/wiring.log; then \
	   echo "selftest: report_metal did not fail the held M5"; exit 1; \
	 fi; echo "selftest: report_metal failed the held M5"
	@echo "selftest: the revision's DEF must fail the spare check without the patch's table"
	@status=0; $(PYTHON) scripts/report_spares.py --def $(METAL_OUT)/6_final.def --level tcc_top \
	  $(addprefix --lef ,$(SPARES_LEFS) $(SLICE_ABSTRACT_LEF)) --table $(CHECK_OUT)/selftest/metal/spares.rst \
	  > $(CHECK_OUT)/selftest/metal/spares.log 2>&1 || status=$$?; \
	 grep -m 3 'FAIL' $(CHECK_OUT)/selftest/metal/spares.log || true; \
	 if [ $$status -eq 0 ] || ! grep -q '^report_spares: FAIL' $(CHECK_OUT)/selftest/metal/spares.log; then \
	   echo "selftest: report_spares did not fail the used spares"; exit 1; \
	 fi; echo "selftest: report_spares failed the used spares"
	@echo "selftest: tests/cases/eco_clock_eco.log must fail the 2 ps clock limit"
	@status=0; $(PYTHON) scripts/compare_clock.py --limit $(METAL_CLOCK_PS) --clocks clk csr_clk \
	  --pair SS tests/cases/eco_clock_base.log tests/cases/eco_clock_eco.log > $(CHECK_OUT)/selftest/metal/clock.log 2>&1 \
	  || status=$$?; \
	 cat $(CHECK_OUT)/selftest/metal/clock.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^compare_clock: FAIL SS clk' $(CHECK_OUT)/selftest/metal/clock.log; then \
	   echo "selftest: compare_clock did not fail clk"; exit 1; \
	 fi; echo "selftest: compare_clock failed clk"

# Testbench of the revision, its checks built with its define, beside the base's in CI
bench-metal: $(METAL_RTL)/done $(METAL_SDC)
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/tcc_top_metal.toml --only lock,design,bench --out $(BUILD)/signoff/tcc_top_metal.bench \
	  -j $(BENCH_JOBS_tcc_top)

# Picture of the patch in the west column: the new nets and the spare cells taken, copied into runs/images
.PHONY: picture-metal
picture-metal: $(METAL_OUT)/6_final_patch.png
$(METAL_OUT)/6_final_patch.png: $(METAL_OUT)/6_final.def $(METAL_OUT)/patch.tsv flow/lib/picture_metal.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_OUT)/6_final.def PICTURE_TABLE=$(METAL_OUT)/patch.tsv PICTURE_OUT=$@ \
	  PICTURE_RESOLUTION=0.12 PICTURE_AREA="0 80 120 198" $(OPENROAD) -gui -exit -no_init flow/lib/picture_metal.tcl
	cp $@ runs/images/tcc_top_metal_patch.png
