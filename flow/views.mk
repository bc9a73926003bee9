# Hand-off views

VIEWS_OUT ?= $(BUILD)/views
VIEWS_ECO_DIR ?= $(LAYOUT_OUT)/tcc_top_eco
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# Budgets that the check holds each port's delays to, as pattern and ps, the first match binding
# In shift every port takes 40% of the 10 ns clock. In func the top's scan ports take 40% of 1.25 ns.
VIEWS_BUDGETS_SHIFT := * 4000
VIEWS_BUDGETS_tcc_slice := * 500
VIEWS_BUDGETS_tcc_top := host_req_* 560 host_cpl_* 560 fab_tx_* 500 fab_rsp_* 500 m_axi_* 625 s_axil_* 1250 scan_* 500
VIEWS_BUDGETS_tcc_top_eco := $(subst fab_tx_* 500 fab_rsp_* 500,fab_tx_* 650 fab_rsp_* 650,$(VIEWS_BUDGETS_tcc_top))
VIEWS_BUDGETS_tcc_top_metal := $(VIEWS_BUDGETS_tcc_top_eco)

# Kit views that the check reads beside the hand-off netlist, at the slow corner
VIEWS_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
VIEWS_KIT_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_[0-9]*.lib*)))
# Endpoints that a mode leaves untimed on purpose
# In func the scan_in ports are false paths and scan_en holds every scan mux on its functional input, so the scan
# input of the first flop of each top chain, and the slices' scan_in pins, have no path.
VIEWS_UNTIMED_tcc_top_func := */SI u_slice*/scan_in*
VIEWS_UNTIMED_tcc_top_eco_func := $(VIEWS_UNTIMED_tcc_top_func)
VIEWS_UNTIMED_tcc_top_metal_func := $(VIEWS_UNTIMED_tcc_top_func)

VIEWS_SRAM_tcc_slice := fakeram_256x64
VIEWS_SRAM_tcc_top := fakeram_256x128

# Fail with the list of inputs that are missing: name, files
views_inputs = missing=""; for file in $(2); do [ -f $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "views: $(1) can't be written, missing:$$missing"; exit 1; fi

# One session of the layout tool: output folder, design, layout folder, constraints, slice views, target, step settings
views_session = FLOW_OUT=$(1) VIEWS_LEVEL=$(2) VIEWS_DEF=$(3)/6_final.def VIEWS_SDC=$(4) VIEWS_SLICE=$(5) \
  VIEWS_TARGET="make $(6)" $(7) $(LAYOUT_RUN) flow/lib/views.tcl

# The check of one mode's constraints, read back alone in OpenROAD: folder, design, mode, budgets, SDC, slice views,
# untimed endpoints
views_check = CHECK_SDC=$(5) CHECK_DESIGN=$(2) CHECK_BUDGETS="$(4)" CHECK_UNTIMED="$(7)" \
  CHECK_NETLIST=$(1)/$(2).v CHECK_SPEF=$(1)/$(2)_slow.spef \
  CHECK_LEF="$(VIEWS_KIT_LEFS) $(PLATFORM_DIR)/lef/$(VIEWS_SRAM_$(2)).lef $(if $(6),$(6)/tcc_slice.lef)" \
  CHECK_LIBERTY="$(VIEWS_KIT_LIBS) $(PLATFORM_DIR)/lib/NLDM/$(VIEWS_SRAM_$(2)).lib $(if $(6),$(6)/tcc_slice_slow.lib)" \
  $(OPENROAD) -threads $(THREADS) -exit -no_init flow/lib/views_check.tcl

# Views of one revision: folder name, design, layout folder, constraints, slice views, target, inputs to wait for
# Every corner gets a session of its own, since with several corners loaded the fast model takes the slow corner's
# clock-to-output. Each mode's constraints are written back from a session of their own as well, because the sign-off
# helper refuses to replace a port delay that has a reference pin.
define views_level
$(VIEWS_OUT)/$(1)/manifest.txt: $(7) flow/lib/views.tcl flow/lib/views_check.tcl flow/lib/flow.tcl \
  flow/$(2)/setup.tcl flow/views.mk
	@$$(call views_inputs,$(6),$(3)/6_final.def $(3)/6_final.v $(3)/6_final.gds $(4) $(if $(5),$(5)/manifest.txt))
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	 for corner in $(VIEWS_CORNERS); do \
	   echo "views: $(1) timing model, parasitics at the $$$$corner corner"; \
	   $$(call views_session,$$(@D),$(2),$(3),$(4),$(5),$(6),VIEWS_STEP=corner VIEWS_CORNER=$$$$corner) \
	     > $$(@D)/views_$$$$corner.log 2>&1 \
	     || { tail -n 20 $$(@D)/views_$$$$corner.log; echo "views: $(1) failed at the $$$$corner corner"; exit 1; }; \
	   grep '^worst slack' $$(@D)/views_$$$$corner.log | sed 's/^/views:   /' || true; \
	 done; \
	 for mode in $(VIEWS_MODES); do \
	   echo "views: $(1) constraints of the $$$$mode mode"; \
	   $$(call views_session,$$(@D),$(2),$(3),$(4),$(5),$(6),VIEWS_STEP=sdc VIEWS_CORNER=slow VIEWS_MODE=$$$$mode \
	     VIEWS_SPEF=$$(@D)/$(2)_slow.spef) > $$(@D)/views_$$$$mode.log 2>&1 \
	     || { tail -n 20 $$(@D)/views_$$$$mode.log; echo "views: $(1) failed in the $$$$mode mode"; exit 1; }; \
	 done; \
	 echo "views: $(1) sessions took $$$$(( $$$$(date +%s) - start )) s"
	@{ echo "// $(2) netlist, copied by make $(6) from $(3)/6_final.v (tap cells left out)"; cat $(3)/6_final.v; } \
	  > $$(@D)/$(2).v
	@cp $(3)/6_final.gds $$(@D)/$(2).gds
	@for mode in $(VIEWS_MODES); do \
	   if [ $$$$mode = shift ]; then budgets='$(VIEWS_BUDGETS_SHIFT)'; else budgets='$(VIEWS_BUDGETS_$(1))'; fi; \
	   echo "views: checking $(2)_$$$$mode.sdc alone"; \
	   if [ $$$$mode = func ]; then untimed='$(VIEWS_UNTIMED_$(1)_func)'; else untimed=''; fi; \
	   status=0; $$(call views_check,$$(@D),$(2),$$$$mode,$$$$budgets,$$(@D)/$(2)_$$$$mode.sdc,$(5),$$$$untimed) \
	     > $$(@D)/check_$$$$mode.log 2>&1 || status=$$$$?; \
	   grep -E '^(FAIL|check)' $$(@D)/check_$$$$mode.log | sed 's/^/views:   /' || true; \
	   if [ $$$$status != 0 ] || ! grep -q '^check_views: .* stands alone' $$(@D)/check_$$$$mode.log; then \
	     echo "views: $(1) constraints of the $$$$mode mode failed their check"; exit 1; \
	   fi; \
	 done
	@{ echo "# $(1) hand-off views, written by make $(6) from $(3) and $(4)"; \
	   echo "# Inputs"; \
	   (cd $(3) && sha256sum 6_final.def 6_final.v 6_final.gds); sha256sum $(4); \
	   echo "# Views"; \
	   (cd $$(@D) && sha256sum $(2).gds $(2).lef $(2).v $(foreach corner,$(VIEWS_CORNERS),$(2)_$(corner).lib \
	     $(2)_$(corner).spef) $(foreach mode,$(VIEWS_MODES),$(2)_$(mode).sdc)); } > $$@.new
	@mv $$@.new $$@
	@cd $$(@D) && du -sh . && ls -l $(2).* $(2)_*
endef

$(eval $(call views_level,tcc_slice,tcc_slice,$(SLICE_OUT),$(SLICE_SDC),,views-slice, \
  $(SLICE_OUT)/6_final.def $(SLICE_OUT)/6_final.gds $(SLICE_SDC)))
$(eval $(call views_level,tcc_top,tcc_top,$(TOP_OUT),$(TOP_SDC),$(VIEWS_OUT)/tcc_slice,views-top, \
  $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.gds $(TOP_SDC) $(VIEWS_OUT)/tcc_slice/manifest.txt))
$(eval $(call views_level,tcc_top_eco,tcc_top,$(VIEWS_ECO_DIR),$(VIEWS_ECO_DIR)/tcc_top.sdc,$(VIEWS_OUT)/tcc_slice,views-top-eco, \
  $(wildcard $(addprefix $(VIEWS_ECO_DIR)/,6_final.def 6_final.v 6_final.gds tcc_top.sdc)) \
  $(VIEWS_OUT)/tcc_slice/manifest.txt))

$(eval $(call views_level,tcc_top_metal,tcc_top,$(METAL_OUT),$(METAL_SDC),$(VIEWS_OUT)/tcc_slice,views-top-metal, \
  $(METAL_OUT)/6_final.def $(METAL_OUT)/6_final.v $(METAL_OUT)/6_final.gds $(VIEWS_OUT)/tcc_slice/manifest.txt))

.PHONY: views views-slice views-top views-top-eco views-top-metal views-selftest
views: views-slice views-selftest views-top views-top-eco
views-top-metal: $(VIEWS_OUT)/tcc_top_metal/manifest.txt
views-slice: $(VIEWS_OUT)/tcc_slice/manifest.txt
views-top: $(VIEWS_OUT)/tcc_top/manifest.txt

# The ECO revision is laid out elsewhere, so its folder is checked before anything is built
views-top-eco:
	@$(call views_inputs,views-top-eco,$(addprefix $(VIEWS_ECO_DIR)/,6_final.def 6_final.v 6_final.gds tcc_top.sdc))
	@$(MAKE) --no-print-directory $(VIEWS_OUT)/tcc_top_eco/manifest.txt

# Each bad copy of the slice's func constraints must fail the check, on the named item
VIEWS_BAD_CASES := \
  plain:'1i source /opt/signoff/sdc.tcl' \
  unmatched:'s/get_ports {age_tick}/get_ports {age_tock}/' \
  constrained:'/^set_output_delay/d' \
  constrained:'$$a set_case_analysis 0 [get_pins {u_request_port/D}]' \
  budget:'0,/-max -add_delay/s/^set_input_delay 500\.0000/set_input_delay 450.0000/'

views-selftest: $(VIEWS_OUT)/tcc_slice/manifest.txt
	@mkdir -p $(VIEWS_OUT)/selftest
	@for case in $(VIEWS_BAD_CASES); do \
	   item=$${case%%:*}; edit=$${case#*:}; bad=$(VIEWS_OUT)/selftest/tcc_slice_$$item.sdc; \
	   sed -e "$$edit" $(VIEWS_OUT)/tcc_slice/tcc_slice_func.sdc > $$bad; \
	   echo "selftest: $$bad must fail $$item"; \
	   status=0; $(call views_check,$(VIEWS_OUT)/tcc_slice,tcc_slice,func,$(VIEWS_BUDGETS_tcc_slice),$$bad,) \
	     > $(VIEWS_OUT)/selftest/$$item.log 2>&1 || status=$$?; \
	   grep -E '^(FAIL|check_views)' $(VIEWS_OUT)/selftest/$$item.log | head -n 4 || true; \
	   if [ $$status -eq 0 ] || ! grep -q "^FAIL $$item:" $(VIEWS_OUT)/selftest/$$item.log; then \
	     echo "selftest: the check did not fail $$item"; exit 1; \
	   fi; \
	 done; echo "selftest: every bad constraints file failed the check"
