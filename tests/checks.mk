# Project checks

CHECK_OUT := $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
CHECK_RUN := SIM=$(SIM) $(PYTHON)
CHECK_SIMULATOR := tools/checks/simulate.sh
CHECK_TIMEOUT := timeout 1800

CHECK_CELL_MODELS := $(CHECK_OUT)/cells/asap7_cells.v
CHECK_SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
CHECK_CELL_LEFS := $(foreach vt,R L SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Layouts and netlists that the checks read
# They are read where they stand and never rebuilt from here, so a missing one fails its check.
SCAN_DEF_tcc_slice ?= $(BUILD)/tcc_slice/3_place.def
SCAN_DEF_tcc_top ?= $(BUILD)/tcc_top/3_place.def
SCAN_DEF_slice_copy ?= $(BUILD)/tcc_slice/6_final.def
SLICE_ABSTRACT_LEF ?= $(BUILD)/tcc_slice/tcc_slice.lef
last_layout = $(or $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,6_final.def 5_route.def 4_cts.def 3_place.def))),\
  $(BUILD)/$(1)/6_final.def)
VT_INPUT_tcc_slice ?= $(call last_layout,tcc_slice)
VT_INPUT_tcc_top ?= $(call last_layout,tcc_top)
VT_LIMIT_PCT ?= 35
SCAN_MAX_LENGTH ?= 1000

.PHONY: check-scan check-scan-slice check-scan-top check-scan-selftest
.PHONY: check-reset-x check-reset-x-slice check-reset-x-top check-reset-x-selftest
.PHONY: check-vt check-vt-selftest check-clock check-clock-slice check-clock-top check-clock-selftest check-selftest

check-selftest: check-scan-selftest check-reset-x-selftest check-vt-selftest check-clock-selftest \
  check-flat-timing-selftest check-ir-selftest check-merge-selftest check-spares-selftest

# Cell models for every threshold flavour
# The kit models RVT alone, and the flavours differ only in their names. Each model file carries its own copy of the
# cells' primitives, so they are taken once.
$(CHECK_CELL_MODELS): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@test -n "$^" || { echo "checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@{ awk '/^primitive/ { keep = !($$2 in seen); seen[$$2] = 1 } keep { print } /^endprimitive/ { keep = 0 }' $^; \
	   for vt in R L SL SRAM; do \
	     sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; \
	   done; } > $@.new
	@mv $@.new $@
	@echo "checks: cell models in $@"

# Netlist of a level, and its parasitics where EXTRACT is 1: $(call check_netlist,DEF,OUT,MACRO_LEFS,EXTRACT)
# OUT is a path without a suffix, and gets .v, .spef and .log.
check_netlist = test -f $(1) || { echo "checks: FAIL missing $(1)"; exit 1; }; \
  echo "checks: reading $(1)"; mkdir -p $(dir $(2)); \
  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(1) CHECK_OUT=$(2) CHECK_MACRO_LEFS="$(strip $(3))" \
    CHECK_LIBERTY="$(CHECK_LIBERTY)" CHECK_EXTRACT=$(or $(4),0) \
    $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads 3 scripts/check_netlist.tcl > $(2).log 2>&1 \
    || { tail -n 20 $(2).log; echo "checks: FAIL no netlist from $(1)"; exit 1; }

# Scan flush
check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CHECK_CELL_MODELS)
	@$(call check_netlist,$(SCAN_DEF_tcc_slice),$(CHECK_OUT)/scan/tcc_slice/netlist,$(CHECK_SRAM_LEFS))
	@$(CHECK_RUN) scripts/check_scan.py --top tcc_slice --netlist $(CHECK_OUT)/scan/tcc_slice/netlist.v \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) \
	  $(addprefix --models ,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)) \
	  --max-length $(SCAN_MAX_LENGTH) --simulator $(CHECK_SIMULATOR) --work $(CHECK_OUT)/scan/tcc_slice

check-scan-top: $(CHECK_CELL_MODELS)
	@$(call check_netlist,$(SCAN_DEF_slice_copy),$(CHECK_OUT)/scan/tcc_top/slice,$(CHECK_SRAM_LEFS))
	@$(call check_netlist,$(SCAN_DEF_tcc_top),$(CHECK_OUT)/scan/tcc_top/netlist,$(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF))
	@$(CHECK_RUN) scripts/check_scan.py --top tcc_top \
	  --netlist $(CHECK_OUT)/scan/tcc_top/netlist.v --netlist $(CHECK_OUT)/scan/tcc_top/slice.v \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) \
	  $(addprefix --models ,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)) \
	  --max-length $(SCAN_MAX_LENGTH) --simulator $(CHECK_SIMULATOR) --work $(CHECK_OUT)/scan/tcc_top

# The bad netlist must fail on chains 1 and 2, and chain 0 must still pass. The flops of spare sets, with their scan
# inputs tied, pass off the chains, but one whose scan input is not tied must fail.
check-scan-selftest: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_OUT)/selftest
	@echo "selftest: tests/cases/check_scan_broken_chain.v must fail chains 1 and 2"
	@status=0; $(CHECK_RUN) scripts/check_scan.py --top scan_case \
	  --netlist tests/cases/check_scan_broken_chain.v $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --models $(CHECK_CELL_MODELS) --simulator $(CHECK_SIMULATOR) --work $(CHECK_OUT)/selftest/scan \
	  > $(CHECK_OUT)/selftest/scan.log 2>&1 || status=$$?; \
	 cat $(CHECK_OUT)/selftest/scan.log; \
	 if [ $$status -eq 0 ] || ! grep -Eq '^ +1 .* FAIL ' $(CHECK_OUT)/selftest/scan.log \
	    || ! grep -Eq '^ +2 .* FAIL ' $(CHECK_OUT)/selftest/scan.log \
	    || ! grep -Eq '^ +0 .* PASS$$' $(CHECK_OUT)/selftest/scan.log; then \
	   echo "selftest: check_scan did not single out the broken chains"; exit 1; \
	 fi; echo "selftest: check_scan failed the broken chains"
	@echo "selftest: tests/cases/spares_scan.v must pass with its spare flops off the chains"
	@status=0; $(CHECK_RUN) scripts/check_scan.py --top spares_scan_case \
	  --netlist tests/cases/spares_scan.v $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --models $(CHECK_CELL_MODELS) --simulator $(CHECK_SIMULATOR) --work $(CHECK_OUT)/selftest/spares_scan \
	  > $(CHECK_OUT)/selftest/spares_scan.log 2>&1 || status=$$?; \
	 cat $(CHECK_OUT)/selftest/spares_scan.log; \
	 if [ $$status -ne 0 ] || ! grep -q '^check_scan: spares_scan_case: 3 spare flops, left off the chains$$' \
	    $(CHECK_OUT)/selftest/spares_scan.log; then \
	   echo "selftest: check_scan did not leave the spare flops off the chains"; exit 1; \
	 fi; echo "selftest: check_scan left the spare flops off the chains"
	@echo "selftest: the same netlist with the scan input of spare_001_flop untied must fail on that flop"
	@sed 's/\.SI(spare_001_lo)/.SI(d_in)/' tests/cases/spares_scan.v > $(CHECK_OUT)/selftest/spares_scan_untied.v
	@status=0; $(CHECK_RUN) scripts/check_scan.py --top spares_scan_case \
	  --netlist $(CHECK_OUT)/selftest/spares_scan_untied.v $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --models $(CHECK_CELL_MODELS) --simulator $(CHECK_SIMULATOR) --work $(CHECK_OUT)/selftest/spares_scan_untied \
	  > $(CHECK_OUT)/selftest/spares_scan_untied.log 2>&1 || status=$$?; \
	 cat $(CHECK_OUT)/selftest/spares_scan_untied.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_scan: FAIL 1 scan flops on no chain, first spare_001_flop$$' \
	    $(CHECK_OUT)/selftest/spares_scan_untied.log; then \
	   echo "selftest: check_scan did not fail the untied spare flop"; exit 1; \
	 fi; echo "selftest: check_scan failed the untied spare flop"

# Reset from X: $(call check_reset_x,TOP,WORK,SOURCES)
# Ready and valid outputs must be known from the first clk edge after the resets fall. The top's forwarded AXI4-Lite
# clock has one edge more, because the divider is cleared by the registered reset.
check_reset_x = $(CHECK_RUN) scripts/check_reset_x.py --top $(1) --work $(2) --settle-edges 1 \
  --reset rst_n $(if $(filter tcc_top,$(1)),--reset csr_rst_n --settle s_axil_aclk=2) $(addprefix --source ,$(3)) \
  --simulator $(CHECK_SIMULATOR)

check-reset-x: check-reset-x-slice check-reset-x-top

check-reset-x-slice: $(CHECK_CELL_MODELS)
	@echo "check_reset_x: tcc_slice RTL"
	@$(call check_reset_x,tcc_slice,$(CHECK_OUT)/reset_x/tcc_slice_rtl,\
	  $(call rtl_files,tcc_slice) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	@echo "check_reset_x: tcc_slice netlist"
	@$(call check_reset_x,tcc_slice,$(CHECK_OUT)/reset_x/tcc_slice_netlist,\
	  $(BUILD)/synth/tcc_slice/tcc_slice.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))

check-reset-x-top: $(CHECK_CELL_MODELS)
	@echo "check_reset_x: tcc_top RTL"
	@$(call check_reset_x,tcc_top,$(CHECK_OUT)/reset_x/tcc_top_rtl,\
	  $(call rtl_files,tcc_top) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	@echo "check_reset_x: tcc_top netlist with the slice netlist"
	@$(call check_reset_x,tcc_top,$(CHECK_OUT)/reset_x/tcc_top_netlist,\
	  $(BUILD)/synth/tcc_top/tcc_top.v $(BUILD)/synth/tcc_slice/tcc_slice.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))

# A slice RTL copy whose tag walk leaves init_done unreset must fail on init_done
RESET_X_SELFTEST := $(CHECK_OUT)/selftest/reset_x
check-reset-x-selftest: $(CHECK_CELL_MODELS)
	@echo "selftest: tests/cases/check_reset_x_unreset_init_done.patch must fail init_done"
	@rm -rf $(RESET_X_SELFTEST) && mkdir -p $(RESET_X_SELFTEST)
	@tar -cf - $(call rtl_files,tcc_slice) | tar -xf - -C $(RESET_X_SELFTEST)
	@patch -s -p1 -d $(RESET_X_SELFTEST) < tests/cases/check_reset_x_unreset_init_done.patch
	@status=0; $(call check_reset_x,tcc_slice,$(RESET_X_SELFTEST)/run,\
	  $(addprefix $(RESET_X_SELFTEST)/,$(call rtl_files,tcc_slice)) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)) \
	  > $(RESET_X_SELFTEST).log 2>&1 || status=$$?; \
	 cat $(RESET_X_SELFTEST).log; \
	 if [ $$status -eq 0 ] || ! grep -Eq '^init_done .* FAIL ' $(RESET_X_SELFTEST).log; then \
	   echo "selftest: check_reset_x did not fail init_done"; exit 1; \
	 fi; echo "selftest: check_reset_x failed init_done"

# Threshold flavours over all levels, the top first
check-vt:
	@$(PYTHON) scripts/check_vt.py --limit $(VT_LIMIT_PCT) \
	  --level tcc_top=$(VT_INPUT_tcc_top) --level tcc_slice=$(VT_INPUT_tcc_slice)

check-vt-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	@echo "selftest: tests/cases/check_vt_over_limit.v must fail the SLVT limit"
	@status=0; $(PYTHON) scripts/check_vt.py --limit $(VT_LIMIT_PCT) \
	  --level vt_case=tests/cases/check_vt_over_limit.v > $(CHECK_OUT)/selftest/vt.log 2>&1 || status=$$?; \
	 cat $(CHECK_OUT)/selftest/vt.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_vt: FAIL SLVT' $(CHECK_OUT)/selftest/vt.log; then \
	   echo "selftest: check_vt did not fail the SLVT share"; exit 1; \
	 fi; echo "selftest: check_vt failed the SLVT share"

# Spare cells of the final layouts
# The tables in doc/ are written here and never by hand; check-spares fails where a final layout's sets lack a kind,
# reach other logic, leave part of the rows too far from a set or no longer match the committed table. The ECO
# revision is held to the same sets as its base.
SPARES_DEF_tcc_slice ?= $(BUILD)/tcc_slice/6_final.def
SPARES_DEF_tcc_top ?= $(BUILD)/tcc_top/6_final.def
SPARES_DEF_tcc_top_eco ?= $(BUILD)/tcc_top_eco/6_final.def
SPARES_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)
.PHONY: spares-tables check-spares
spares_table = $(PYTHON) scripts/report_spares.py --def $(SPARES_DEF_$(1)) --level $(2) \
  $(addprefix --lef ,$(SPARES_LEFS) $(if $(filter tcc_slice,$(1)),,$(SLICE_ABSTRACT_LEF))) --table $(3)

spares-tables:
	$(call spares_table,tcc_slice,tcc_slice,doc/spares_tcc_slice.rst)
	$(call spares_table,tcc_top,tcc_top,doc/spares_tcc_top.rst)

check-spares:
	@mkdir -p $(CHECK_OUT)/spares
	@for level in tcc_slice tcc_top; do \
	  case $$level in tcc_slice) def=$(SPARES_DEF_tcc_slice) ;; *) def=$(SPARES_DEF_tcc_top) ;; esac; \
	  lefs="$(SPARES_LEFS)"; [ $$level = tcc_slice ] || lefs="$$lefs $(SLICE_ABSTRACT_LEF)"; \
	  $(PYTHON) scripts/report_spares.py --def $$def --level $$level $$(printf -- '--lef %s ' $$lefs) \
	    --table $(CHECK_OUT)/spares/$$level.rst || exit 1; \
	  cmp -s $(CHECK_OUT)/spares/$$level.rst doc/spares_$$level.rst \
	    || { echo "spares: doc/spares_$$level.rst does not match $$def, run make spares-tables"; exit 1; }; \
	  echo "spares: doc/spares_$$level.rst matches $$def"; \
	done
	@$(PYTHON) scripts/report_spares.py --def $(SPARES_DEF_tcc_top_eco) --level tcc_top \
	  $(addprefix --lef ,$(SPARES_LEFS) $(SLICE_ABSTRACT_LEF)) --table $(CHECK_OUT)/spares/tcc_top_eco.rst
	@diff <(tail -n +2 $(CHECK_OUT)/spares/tcc_top.rst) <(tail -n +2 $(CHECK_OUT)/spares/tcc_top_eco.rst) \
	  || { echo "spares: the ECO revision's sets differ from its base's"; exit 1; }
	@echo "spares: the ECO revision keeps its base's sets"

# Spare sets of a layout
# The report reads a level's placed or final DEF with every LEF that its components use, the slice's abstract
# included at the top, and writes the table for the integration notes:
#   python3 scripts/report_spares.py --def build/tcc_slice/6_final.def --level tcc_slice \
#     --lef <each of CHECK_CELL_LEFS and CHECK_SRAM_LEFS> --table build/tcc_slice/spares.rst
# The macro halo and the distance limits are 2.16, 25 and 30 um unless --halo-um, --within-um and --max-um are given.
SPARES_SELFTEST := $(CHECK_OUT)/selftest/spares
SPARES_CASE_LEFS := $(CHECK_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
.PHONY: check-spares-selftest

# Report on a case: $(call spares_report,DEF,NAME,LEFS)
# NAME gets a log and a table in SPARES_SELFTEST.
spares_report = $(PYTHON) scripts/report_spares.py --def $(1) $(addprefix --lef ,$(3)) --level spares_case \
  --table $(SPARES_SELFTEST)/$(2).rst > $(SPARES_SELFTEST)/$(2).log 2>&1

# Case that must fail on its fault and leave no table: $(call spares_must_fail,DEF,NAME,LEFS,PATTERN,FAULT)
# A stale table is put in its place first, which the report must remove.
spares_must_fail = echo "selftest: $(1) must fail: $(5)"; \
  touch $(SPARES_SELFTEST)/$(2).rst; \
  status=0; $(call spares_report,$(1),$(2),$(3)) || status=$$?; \
  grep '^report_spares: FAIL' $(SPARES_SELFTEST)/$(2).log || tail -n 5 $(SPARES_SELFTEST)/$(2).log; \
  if [ $$status -eq 0 ] || ! grep -q '$(strip $(4))' $(SPARES_SELFTEST)/$(2).log \
     || [ -e $(SPARES_SELFTEST)/$(2).rst ]; then \
    echo "selftest: report_spares did not fail $(2) on its fault"; exit 1; \
  fi; echo "selftest: report_spares failed $(2)"

# Four whole sets must pass with their table, and each broken case must fail on its own fault
check-spares-selftest:
	@rm -rf $(SPARES_SELFTEST) && mkdir -p $(SPARES_SELFTEST)
	@echo "selftest: tests/cases/spares_good.def must pass and write its table"
	@status=0; $(call spares_report,tests/cases/spares_good.def,good,$(SPARES_CASE_LEFS)) || status=$$?; \
	 cat $(SPARES_SELFTEST)/good.log; \
	 if [ $$status -ne 0 ] || ! grep -q '^report_spares: PASS spares_case: 4 spare sets' $(SPARES_SELFTEST)/good.log \
	    || ! grep -q '^\.\. Generated by scripts/report_spares.py from tests/cases/spares_good.def$$' \
	      $(SPARES_SELFTEST)/good.rst; then \
	   echo "selftest: report_spares did not pass the whole sets"; exit 1; \
	 fi; cat $(SPARES_SELFTEST)/good.rst; echo "selftest: report_spares passed the whole sets"
	@$(call spares_must_fail,tests/cases/spares_missing_kind.def,missing_kind,$(SPARES_CASE_LEFS),\
	  ^report_spares: FAIL set 002 lacks xor2$$,a set without its XOR gate)
	@$(call spares_must_fail,tests/cases/spares_output_used.def,output_used,$(SPARES_CASE_LEFS),\
	  ^report_spares: FAIL output spare_001_nand2 Y is on net eco_0$$,a spare output on a net)
	@$(call spares_must_fail,tests/cases/spares_tie_leak.def,tie_leak,$(SPARES_CASE_LEFS),\
	  ^report_spares: FAIL tie net spare_003_lo reaches u_flop_0 SE$$,a tie net reaching other logic)
	@$(call spares_must_fail,tests/cases/spares_sparse.def,sparse,$(SPARES_CASE_LEFS),\
	  ^report_spares: FAIL worst distance to a set 44.0 um at .* is above 30 um,a core too far from its one set)
	@sed '/^END NETS/,$$d' tests/cases/spares_good.def > $(SPARES_SELFTEST)/cut_short.def
	@$(call spares_must_fail,$(SPARES_SELFTEST)/cut_short.def,cut_short,$(SPARES_CASE_LEFS),\
	  ^report_spares: FAIL .*cut_short.def ends inside its NETS section$$,a DEF cut short)
	@$(call spares_must_fail,tests/cases/spares_good.def,no_macro_lef,$(CHECK_CELL_LEFS),\
	  ^report_spares: FAIL 1 components of 1 masters have no LEF macro,a macro without its LEF)

# Merge of cloned clock gates ahead of the equivalence proof
# A clone behind an inverter pair is merged, and a clone whose enable is inverted must stop the merge.
.PHONY: check-merge-selftest
check-merge-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	@echo "selftest: tests/cases/merge_gates_pair.v must merge its clone"
	@$(PYTHON) tools/equiv/merge_clock_gates.py tests/cases/merge_gates_pair.v $(CHECK_OUT)/selftest/merge_pair.v
	@grep -q 'merged_clone_1_u_gate_u_icg' $(CHECK_OUT)/selftest/merge_pair.v \
	  || { echo "selftest: merge_clock_gates left the clone behind the inverter pair"; exit 1; }
	@echo "selftest: the same case with the clone on one inverter must stop the merge"
	@sed 's/\.ENA(en_p)/.ENA(en_n)/' tests/cases/merge_gates_pair.v > $(CHECK_OUT)/selftest/merge_inverted_case.v
	@status=0; $(PYTHON) tools/equiv/merge_clock_gates.py $(CHECK_OUT)/selftest/merge_inverted_case.v \
	  $(CHECK_OUT)/selftest/merge_inverted.v > $(CHECK_OUT)/selftest/merge.log 2>&1 || status=$$?; \
	 cat $(CHECK_OUT)/selftest/merge.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^merge_clock_gates: clone_1_u_gate_u_icg ENA reads en_n' \
	   $(CHECK_OUT)/selftest/merge.log; then \
	   echo "selftest: merge_clock_gates did not stop on the inverted enable"; exit 1; \
	 fi; echo "selftest: merge_clock_gates stopped on the inverted enable"

# Clock insertion and skew, flat over every level
CLOCK_DEF_tcc_slice ?= $(BUILD)/tcc_slice/5_route.def
CLOCK_DEF_tcc_top ?= $(BUILD)/tcc_top/5_route.def
CLOCK_LATENCY_PS ?= clk 595 csr_clk 714
CLOCK_SKEW_PS ?= 100
CLOCK_GENERATORS ?= u_clock_reset.u_divider.*
STA ?= sta

# Flat timing session: $(call check_clock,TOP,NETLISTS,SPEF,SDC,BLOCKS,LOG)
check_clock = CHECK_TOP=$(1) CHECK_NETLISTS="$(strip $(2))" CHECK_SPEF=$(strip $(3)) CHECK_SDC=$(strip $(4)) \
  CHECK_BLOCKS="$(strip $(5))" CHECK_LIBERTY="$(CHECK_LIBERTY)" CHECK_LATENCY_PS="$(CLOCK_LATENCY_PS)" \
  CHECK_SKEW_PS=$(CLOCK_SKEW_PS) CHECK_GENERATORS="$(CLOCK_GENERATORS)" $(CHECK_TIMEOUT) $(STA) -no_splash -exit -no_init scripts/check_clock.tcl 2>&1 | tee $(strip $(6)) \
  | grep -v '^Warning'

check-clock: check-clock-slice check-clock-top

check-clock-slice:
	@$(call check_netlist,$(CLOCK_DEF_tcc_slice),$(CHECK_OUT)/clock/tcc_slice/routed,$(CHECK_SRAM_LEFS),1)
	@$(call check_clock,tcc_slice,$(CHECK_OUT)/clock/tcc_slice/routed.v,$(CHECK_OUT)/clock/tcc_slice/routed.spef,\
	  constraints/tcc_slice.sdc,,$(CHECK_OUT)/clock/tcc_slice/timing.log)

check-clock-top:
	@$(call check_netlist,$(CLOCK_DEF_tcc_top),$(CHECK_OUT)/clock/tcc_top/routed,\
	  $(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),1)
	@$(call check_netlist,$(CLOCK_DEF_tcc_slice),$(CHECK_OUT)/clock/tcc_top/slice,$(CHECK_SRAM_LEFS),1)
	@$(call check_clock,tcc_top,$(CHECK_OUT)/clock/tcc_top/routed.v $(CHECK_OUT)/clock/tcc_top/slice.v,\
	  $(CHECK_OUT)/clock/tcc_top/routed.spef,constraints/tcc_top.sdc,tcc_slice $(CHECK_OUT)/clock/tcc_top/slice.spef,\
	  $(CHECK_OUT)/clock/tcc_top/timing.log)

# A branch of six buffers must fail the skew limit
check-clock-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	@echo "selftest: tests/cases/check_clock_skewed.v must fail the skew limit"
	@status=0; $(call check_clock,clock_case,tests/cases/check_clock_skewed.v,tests/cases/check_clock_skewed.spef,\
	  tests/cases/check_clock_skewed.sdc,,$(CHECK_OUT)/selftest/clock.log) || status=$$?; \
	 if [ $$status -eq 0 ] || ! grep -Eq '^clk .* FAIL skew' $(CHECK_OUT)/selftest/clock.log; then \
	   echo "selftest: check_clock did not fail the skew"; exit 1; \
	 fi; echo "selftest: check_clock failed the skew"

# Liberty of the fast and typical corners, as the slow list is made
kit_liberty = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_nldm_*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
CHECK_LIBERTY_SS := $(CHECK_LIBERTY)
CHECK_LIBERTY_FF := $(call kit_liberty,FF)
CHECK_LIBERTY_TT := $(call kit_liberty,TT)

# Flat timing through the hierarchy, in every mode at the slow and fast corners
FLAT_DEF_tcc_slice ?= $(BUILD)/tcc_slice/6_final.def
FLAT_DEF_tcc_top ?= $(BUILD)/tcc_top/6_final.def
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_PATHS ?= 5
FLAT_JOBS ?= 2

.PHONY: check-flat-timing check-flat-timing-slice check-flat-timing-top check-flat-timing-selftest

# Sessions of every mode and corner: $(call check_flat_timing,TOP,NETLISTS,SPEF,SDC,BLOCKS,OUT_DIR)
# Each session loads one corner, since a session with several corners mixes their latencies on the divided and
# generated clocks. FLAT_JOBS sessions run side by side, and each leaves its status beside its log.
check_flat_timing = mkdir -p $(6); rm -f $(6)/*.status; \
  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
    case $$corner in SS) liberty="$(CHECK_LIBERTY_SS)" ;; FF) liberty="$(CHECK_LIBERTY_FF)" ;; \
      *) echo "check_flat_timing: FAIL no Liberty list for corner $$corner"; exit 1 ;; esac; \
    echo "check_flat_timing: $(1) $$mode $$corner, log in $(6)/$${mode}_$$corner.log"; \
    { status=0; CHECK_TOP=$(1) CHECK_NETLISTS="$(strip $(2))" CHECK_SPEF=$(strip $(3)) CHECK_SDC=$(strip $(4)) \
        CHECK_BLOCKS="$(strip $(5))" CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBERTY="$$liberty" \
        CHECK_PATHS=$(FLAT_PATHS) CHECK_REPORT=$(6)/$${mode}_$$corner.paths.rpt \
        $(CHECK_TIMEOUT) $(STA) -no_splash -exit -no_init scripts/check_flat_timing.tcl \
        > $(6)/$${mode}_$$corner.log 2>&1 || status=$$?; echo $$status > $(6)/$${mode}_$$corner.status; } & \
    while [ $$(jobs -rp | wc -l) -ge $(FLAT_JOBS) ]; do wait -n || true; done; \
  done; done; wait; \
  failed=""; \
  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
    log=$(6)/$${mode}_$$corner.log; \
    if grep -q ' wns_ps ' $$log; then grep -E ' wns_ps |FAIL' $$log; else tail -n 20 $$log; fi; \
    [ "$$(cat $(6)/$${mode}_$$corner.status 2>/dev/null)" = 0 ] || failed="$$failed $${mode}_$$corner"; \
  done; done; \
  if [ -n "$$failed" ]; then echo "check_flat_timing: FAIL $(1) at$$failed"; exit 1; fi; \
  echo "check_flat_timing: PASS $(1) in every mode and corner"

check-flat-timing: check-flat-timing-slice check-flat-timing-top

check-flat-timing-slice:
	@$(call check_netlist,$(FLAT_DEF_tcc_slice),$(CHECK_OUT)/flat_timing/tcc_slice/final,$(CHECK_SRAM_LEFS),1)
	@$(call check_flat_timing,tcc_slice,$(CHECK_OUT)/flat_timing/tcc_slice/final.v,\
	  $(CHECK_OUT)/flat_timing/tcc_slice/final.spef,constraints/tcc_slice.sdc,,$(CHECK_OUT)/flat_timing/tcc_slice)

check-flat-timing-top:
	@$(call check_netlist,$(FLAT_DEF_tcc_top),$(CHECK_OUT)/flat_timing/tcc_top/final,\
	  $(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),1)
	@$(call check_netlist,$(FLAT_DEF_tcc_slice),$(CHECK_OUT)/flat_timing/tcc_top/slice,$(CHECK_SRAM_LEFS),1)
	@$(call check_flat_timing,tcc_top,$(CHECK_OUT)/flat_timing/tcc_top/final.v $(CHECK_OUT)/flat_timing/tcc_top/slice.v,\
	  $(CHECK_OUT)/flat_timing/tcc_top/final.spef,constraints/tcc_top.sdc,\
	  tcc_slice $(CHECK_OUT)/flat_timing/tcc_top/slice.spef,$(CHECK_OUT)/flat_timing/tcc_top)

# Static drop of each rail through the hierarchy, at the typical corner in the functional mode
# The slice is fed at its own supply pins and the top at the bump array of the integration notes. The slice's power
# and its worst drop then stand for each of its copies at the top.
IR_DEF_tcc_slice ?= $(BUILD)/tcc_slice/6_final.def
IR_DEF_tcc_top ?= $(BUILD)/tcc_top/6_final.def
IR_SLICE_LIBERTY ?= $(BUILD)/tcc_slice/tcc_slice_typical.lib
IR_VOLTS := 0.7
IR_LIMIT_PCT := 3
IR_SHARE_PCT_tcc_slice := 1
IR_SHARE_PCT_tcc_top := 2
IR_SRAMS := fakeram_256x64 fakeram_256x128
IR_SRAM_MW := 3
IR_BUMPS ?= 50 16 VDD 25 25 VSS 50 50
IR_LAYER_RC ?= M8 8.4e-3 M9 8.9e-3
IR_OUT := $(CHECK_OUT)/ir
check_ir_lines := grep -E '^(check_ir|rail |VDD |VSS |\[ERROR|Error)'

.PHONY: check-ir check-ir-selftest

# Instance power of a level: $(call check_ir_power,DEF,MACRO_LEFS,LIBERTY,SDC,OUT)
# OUT is a path without a suffix, and gets .power and .power.log.
check_ir_power = mkdir -p $(dir $(strip $(5))); \
  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(strip $(1)) CHECK_MACRO_LEFS="$(strip $(2))" CHECK_LIBERTY="$(strip $(3))" \
    CHECK_SDC=$(strip $(4)) CHECK_MODE=func CHECK_SRAMS="$(IR_SRAMS)" CHECK_SRAM_MW=$(IR_SRAM_MW) \
    CHECK_POWER=$(strip $(5)).power \
    $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads 4 scripts/check_ir_power.tcl 2>&1 | tee $(strip $(5)).power.log \
    | $(check_ir_lines)

# Grid of a level: $(call check_ir_grid,DEF,MACRO_LEFS,POWER,SHARE_PCT,BLOCKS,BUMPS,OUT)
# OUT is a path without a suffix, and gets .result and .log, with the rails' source points and voltages beside them.
check_ir_grid = mkdir -p $(dir $(strip $(7))); \
  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(strip $(1)) CHECK_MACRO_LEFS="$(strip $(2))" CHECK_POWER=$(strip $(3)) \
    CHECK_VOLTS=$(IR_VOLTS) CHECK_SHARE_PCT=$(strip $(4)) CHECK_LIMIT_PCT=$(IR_LIMIT_PCT) \
    CHECK_BLOCKS="$(strip $(5))" CHECK_BUMPS="$(strip $(6))" CHECK_LAYER_RC="$(IR_LAYER_RC)" \
    CHECK_RESULT=$(strip $(7)).result \
    $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads 4 -python scripts/check_ir_grid.py 2>&1 | tee $(strip $(7)).log \
    | $(check_ir_lines)

check-ir:
	@echo "check_ir: tcc_slice fed at its pins"
	@$(call check_ir_power,$(IR_DEF_tcc_slice),$(CHECK_SRAM_LEFS),$(CHECK_LIBERTY_TT),constraints/tcc_slice.sdc,\
	  $(IR_OUT)/tcc_slice/slice)
	@$(call check_ir_grid,$(IR_DEF_tcc_slice),$(CHECK_SRAM_LEFS),$(IR_OUT)/tcc_slice/slice.power,\
	  $(IR_SHARE_PCT_tcc_slice),,,$(IR_OUT)/tcc_slice/slice)
	@echo "check_ir: tcc_top fed at its bumps, with the slice's power and drop in each copy"
	@$(call check_ir_power,$(IR_DEF_tcc_top),$(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),\
	  $(CHECK_LIBERTY_TT) $(IR_SLICE_LIBERTY),constraints/tcc_top.sdc,$(IR_OUT)/tcc_top/top)
	@$(call check_ir_grid,$(IR_DEF_tcc_top),$(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF),$(IR_OUT)/tcc_top/top.power,\
	  $(IR_SHARE_PCT_tcc_top),tcc_slice $(IR_OUT)/tcc_slice/slice.result,$(IR_BUMPS),$(IR_OUT)/tcc_top/top)

# A path of four buffers into each copy of a block must fail setup at 100 ps while hold passes, and a missing
# parasitics file must fail
FLAT_SELFTEST := $(CHECK_OUT)/selftest/flat_timing
check-flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	@echo "selftest: tests/cases/check_flat_timing_slow_path.v must fail setup in every mode and corner"
	@status=0; ( $(call check_flat_timing,flat_case,tests/cases/check_flat_timing_slow_path.v,\
	  tests/cases/check_flat_timing_slow_path.spef,tests/cases/check_flat_timing_slow_path.sdc,\
	  flat_block tests/cases/check_flat_timing_slow_block.spef,$(FLAT_SELFTEST)) ) > $(FLAT_SELFTEST).log 2>&1 \
	  || status=$$?; \
	 cat $(FLAT_SELFTEST).log; \
	 runs=$$(( $(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS)) )); \
	 if [ $$status -eq 0 ] || [ $$(grep -Ec ' setup +wns_ps .* FAIL$$' $(FLAT_SELFTEST).log) -ne $$runs ] \
	    || [ $$(grep -Ec ' hold +wns_ps .* PASS$$' $(FLAT_SELFTEST).log) -ne $$runs ]; then \
	   echo "selftest: check_flat_timing did not fail the slow path alone"; exit 1; \
	 fi; echo "selftest: check_flat_timing failed the slow path"
	@echo "selftest: a missing block parasitics file must fail"
	@status=0; ( $(call check_flat_timing,flat_case,tests/cases/check_flat_timing_slow_path.v,\
	  tests/cases/check_flat_timing_slow_path.spef,tests/cases/check_flat_timing_slow_path.sdc,\
	  flat_block $(FLAT_SELFTEST)/missing.spef,$(FLAT_SELFTEST)/missing) ) > $(FLAT_SELFTEST)/missing.log 2>&1 \
	  || status=$$?; \
	 cat $(FLAT_SELFTEST)/missing.log; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_flat_timing: FAIL missing $(FLAT_SELFTEST)/missing.spef' \
	    $(FLAT_SELFTEST)/missing.log; then \
	   echo "selftest: check_flat_timing did not fail the missing file"; exit 1; \
	 fi; echo "selftest: check_flat_timing failed the missing file"
	@echo "selftest: a top with the wires of one net alone must fail the annotation"
	@awk '/^\*D_NET/ { nets++ } nets <= 1 { print } /^\*END/ && nets == 1 { exit }' \
	  tests/cases/check_flat_timing_slow_path.spef > $(FLAT_SELFTEST)/bare.spef
	@status=0; ( $(call check_flat_timing,flat_case,tests/cases/check_flat_timing_slow_path.v,\
	  $(FLAT_SELFTEST)/bare.spef,tests/cases/check_flat_timing_slow_path.sdc,\
	  flat_block tests/cases/check_flat_timing_slow_block.spef,$(FLAT_SELFTEST)/bare) ) > $(FLAT_SELFTEST)/bare.log 2>&1 \
	  || status=$$?; \
	 grep 'drivers' $(FLAT_SELFTEST)/bare.log | head -n 4; \
	 if [ $$status -eq 0 ] || ! grep -q 'FAIL more than 1% of the drivers that drive a load have no parasitics' \
	    $(FLAT_SELFTEST)/bare.log; then \
	   echo "selftest: check_flat_timing did not fail the missing wires"; exit 1; \
	 fi; echo "selftest: check_flat_timing failed the missing wires"

# A block at the far end of a rail fed from one end must fail the sum, though the level keeps its own share, and a
# missing block result must fail too
IR_SELFTEST := $(CHECK_OUT)/selftest/ir
check-ir-selftest:
	@echo "selftest: tests/cases/check_ir_long_rail.def must fail the sum at u_block"
	@status=0; $(call check_ir_grid,tests/cases/check_ir_long_rail.def,tests/cases/check_ir_block.lef,\
	  tests/cases/check_ir_long_rail.power,$(IR_SHARE_PCT_tcc_top),check_ir_block tests/cases/check_ir_block.result,,\
	  $(IR_SELFTEST)/long_rail) || status=$$?; \
	 if [ $$status -eq 0 ] || [ $$(grep -Ec '^(VDD|VSS) +u_block .* FAIL sum above' $(IR_SELFTEST)/long_rail.log) -ne 2 ] \
	    || [ $$(grep -Ec '^(VDD|VSS) +ir_case .* PASS$$' $(IR_SELFTEST)/long_rail.log) -ne 2 ]; then \
	   echo "selftest: check_ir did not fail the sum at u_block alone"; exit 1; \
	 fi; echo "selftest: check_ir failed the sum at u_block"
	@echo "selftest: a missing block result must fail"
	@status=0; $(call check_ir_grid,tests/cases/check_ir_long_rail.def,tests/cases/check_ir_block.lef,\
	  tests/cases/check_ir_long_rail.power,$(IR_SHARE_PCT_tcc_top),check_ir_block $(IR_SELFTEST)/missing.result,,\
	  $(IR_SELFTEST)/missing) || status=$$?; \
	 if [ $$status -eq 0 ] || ! grep -q '^check_ir: FAIL cannot read the block result' $(IR_SELFTEST)/missing.log; then \
	   echo "selftest: check_ir did not fail the missing result"; exit 1; \
	 fi; echo "selftest: check_ir failed the missing result"

# Scan flush and reset from X on the final netlists, which make signoff runs
.PHONY: check-scan-final check-reset-x-final
check-scan-final:
	@$(MAKE) --no-print-directory check-scan SCAN_DEF_tcc_slice=$(BUILD)/tcc_slice/6_final.def \
	  SCAN_DEF_tcc_top=$(BUILD)/tcc_top/6_final.def SCAN_DEF_slice_copy=$(BUILD)/tcc_slice/6_final.def

check-reset-x-final: $(CHECK_CELL_MODELS)
	@$(call check_netlist,$(BUILD)/tcc_slice/6_final.def,$(CHECK_OUT)/reset_x/final/tcc_slice,$(CHECK_SRAM_LEFS))
	@$(call check_netlist,$(BUILD)/tcc_top/6_final.def,$(CHECK_OUT)/reset_x/final/tcc_top,\
	  $(CHECK_SRAM_LEFS) $(SLICE_ABSTRACT_LEF))
	@echo "check_reset_x: tcc_slice final netlist"
	@$(call check_reset_x,tcc_slice,$(CHECK_OUT)/reset_x/tcc_slice_final,\
	  $(CHECK_OUT)/reset_x/final/tcc_slice.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	@echo "check_reset_x: tcc_top final netlist with the slice's"
	@$(call check_reset_x,tcc_top,$(CHECK_OUT)/reset_x/tcc_top_final,\
	  $(CHECK_OUT)/reset_x/final/tcc_top.v $(CHECK_OUT)/reset_x/final/tcc_slice.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
