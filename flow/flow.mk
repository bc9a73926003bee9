# Layout flow

PNR ?= tools/pnr.sh
LAYOUT_RUN = $(or $(PNR_COMMAND),$(PNR))
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOOKS ?= tools/hooks
LAYOUT_OUT ?= build

SLICE_NETLIST ?= build/synth/tcc_slice/tcc_slice.v
SLICE_SDC ?= constraints/tcc_slice.sdc
TOP_NETLIST ?= build/synth/tcc_top/tcc_top.v
TOP_SDC ?= constraints/tcc_top.sdc


export PLATFORM_DIR FLOW_HOOKS

# One stage: block, stage name, script, inputs; the stage reruns when its inputs' content changes
define layout_stage
$(LAYOUT_OUT)/$(1)/$(2).sum: $(4) FORCE
	@mkdir -p $$(@D)
	@md5sum $(shell grep -o 'flow/lib/[a-z]*\.tcl' flow/$(1)/$(3).tcl) $(wildcard $(FLOW_HOOKS)/*.tcl) \
	  flow/$(1)/setup.tcl flow/$(1)/$(3).tcl $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_OUT)/$(1)/$(2).odb: $(LAYOUT_OUT)/$(1)/$(2).sum
	@echo "layout: $(1) $(2)"
	@FLOW_OUT=$(LAYOUT_OUT)/$(1) FLOW_NETLIST=$(5) FLOW_SDC=$(6) \
	  $(LAYOUT_RUN) flow/$(1)/$(3).tcl > $(LAYOUT_OUT)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_OUT)/$(1)/$(2).log; echo "layout: $(1) $(2) failed"; exit 1; }
	@grep '^flow: ' $(LAYOUT_OUT)/$(1)/$(2).log | tail -n 12
endef

SLICE_OUT := $(LAYOUT_OUT)/tcc_slice
TOP_OUT := $(LAYOUT_OUT)/tcc_top

$(eval $(call layout_stage,tcc_slice,1_floorplan,floorplan,$(SLICE_NETLIST) $(SLICE_SDC),$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call layout_stage,tcc_slice,2_pdn,pdn,$(SLICE_OUT)/1_floorplan.odb $(SLICE_SDC),$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call layout_stage,tcc_slice,3_place,place,$(SLICE_OUT)/2_pdn.odb $(SLICE_SDC),$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call layout_stage,tcc_slice,4_cts,clock,$(SLICE_OUT)/3_place.odb $(SLICE_SDC),$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call layout_stage,tcc_slice,5_route,route,$(SLICE_OUT)/4_cts.odb $(SLICE_SDC),$(SLICE_NETLIST),$(SLICE_SDC)))

# The slice's views count as inputs of every stage of the top, since each stage times through them
SLICE_VIEWS := $(SLICE_OUT)/tcc_slice.lef $(foreach corner,slow typical fast,$(SLICE_OUT)/tcc_slice_$(corner).lib) \
  $(SLICE_OUT)/tcc_slice_clock.txt
$(eval $(call layout_stage,tcc_top,1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call layout_stage,tcc_top,2_pdn,pdn,$(TOP_OUT)/1_floorplan.odb $(TOP_SDC) $(SLICE_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call layout_stage,tcc_top,3_place,place,$(TOP_OUT)/2_pdn.odb $(TOP_SDC) $(SLICE_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

.PHONY: floorplan-slice pdn-slice place-slice cts-slice route-slice picture-slice FORCE
.PHONY: floorplan-top pdn-top place-top picture-top
floorplan-top: $(TOP_OUT)/1_floorplan.odb
pdn-top: $(TOP_OUT)/2_pdn.odb
place-top: $(TOP_OUT)/3_place.odb
floorplan-slice: $(SLICE_OUT)/1_floorplan.odb
pdn-slice: $(SLICE_OUT)/2_pdn.odb
place-slice: $(SLICE_OUT)/3_place.odb
cts-slice: $(SLICE_OUT)/4_cts.odb
route-slice: $(SLICE_OUT)/5_route.odb

# Picture of the placed slice
picture-slice: $(SLICE_OUT)/3_place.png
$(SLICE_OUT)/3_place.png: $(SLICE_OUT)/3_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_OUT)/3_place.def PICTURE_OUT=$@ \
	  PICTURE_MACROS="fakeram_256x64" $(OPENROAD) -exit -no_init flow/lib/picture.tcl

# Bump feed points for the top's sign-off, from its power grid
# The committed file is written here and never by hand; bumps-top-check fails where it no longer matches the grid.
TOP_BUMPS := signoff/tcc_top.bumps.toml
.PHONY: bumps-top bumps-top-check
bumps-top: $(TOP_OUT)/2_pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(TOP_OUT)/2_pdn.def --output $(TOP_BUMPS)

bumps-top-check: $(TOP_OUT)/2_pdn.odb scripts/bump_sources.py
	@python3 scripts/bump_sources.py --def $(TOP_OUT)/2_pdn.def --output $(TOP_OUT)/bumps.toml
	@cmp -s $(TOP_OUT)/bumps.toml $(TOP_BUMPS) \
	  || { echo "bumps: $(TOP_BUMPS) does not match the power grid, run make bumps-top"; exit 1; }
	@echo "bumps: $(TOP_BUMPS) matches the power grid"

# Picture of the placed top
picture-top: $(TOP_OUT)/3_place.png
$(TOP_OUT)/3_place.png: $(TOP_OUT)/3_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_OUT)/3_place.def PICTURE_OUT=$@ \
	  PICTURE_MACROS="fakeram_256x128 tcc_slice" $(OPENROAD) -exit -no_init flow/lib/picture.tcl

FORCE:

# Hold the placed design and the settings to the floorplan and scan targets
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest
check-floorplan: check-floorplan-slice

check-floorplan-slice: $(SLICE_OUT)/3_place.odb
	CHECK_BLOCK=tcc_slice CHECK_DEF=$(SLICE_OUT)/3_place.def CHECK_SETTINGS=flow/tcc_slice/setup.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_OUT)/3_place.odb
	CHECK_BLOCK=tcc_top CHECK_DEF=$(TOP_OUT)/3_place.def CHECK_SETTINGS=flow/tcc_top/setup.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The same targets on the final layouts, wires included
.PHONY: check-floorplan-slice-final check-floorplan-top-final
check-floorplan-slice-final: $(SLICE_OUT)/6_final.def
	CHECK_BLOCK=tcc_slice CHECK_DEF=$(SLICE_OUT)/6_final.def CHECK_SETTINGS=flow/tcc_slice/setup.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top-final: $(TOP_OUT)/6_final.def
	CHECK_BLOCK=tcc_top CHECK_DEF=$(TOP_OUT)/6_final.def CHECK_SETTINGS=flow/tcc_top/setup.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Each bad case must fail the check, on the named item
FLOORPLAN_BAD_CASES := \
  tests/cases/floorplan_bad_pins.def:flow/tcc_slice/setup.tcl:pin_sides \
  tests/cases/floorplan_bad_pins.def:flow/tcc_slice/setup.tcl:macro_orientation_west \
  $(SLICE_OUT)/3_place.def:tests/cases/floorplan_bad_settings.tcl:pin_settings \
  tests/cases/floorplan_unreadable.def:flow/tcc_slice/setup.tcl:input \
  $(SLICE_OUT)/floorplan_untied_spare.def:flow/tcc_slice/setup.tcl:scan_coverage

# A spare flop whose scan input is cut from its set's tie net must count as a flop off the chains
$(SLICE_OUT)/floorplan_untied_spare.def: $(SLICE_OUT)/3_place.odb
	@sed 's/( spare_000_flop SI )//' $(SLICE_OUT)/3_place.def > $@
	@! cmp -s $@ $(SLICE_OUT)/3_place.def || { echo "selftest: no spare flop in $(SLICE_OUT)/3_place.def"; exit 1; }

check-floorplan-selftest: $(SLICE_OUT)/3_place.odb $(SLICE_OUT)/floorplan_untied_spare.def
	@for case in $(FLOORPLAN_BAD_CASES); do \
	  def=$${case%%:*}; rest=$${case#*:}; settings=$${rest%%:*}; item=$${rest#*:}; \
	  echo "selftest: $$def with $$settings must fail $$item"; \
	  status=0; CHECK_BLOCK=tcc_slice CHECK_DEF=$$def CHECK_SETTINGS=$$settings \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(SLICE_OUT)/selftest.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|check_floorplan)' $(SLICE_OUT)/selftest.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL $$item:" $(SLICE_OUT)/selftest.log; then \
	    echo "selftest: the check did not fail $$item"; exit 1; \
	  fi; \
	done; echo "selftest: every bad input failed the check"

# Final DEF and GDS of the slice
# KLayout merges the cells' layouts into the routed DEF. The SRAMs have no layout in the kit, so they stay empty.
KLAYOUT ?= klayout
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SLICE_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
.PHONY: final-slice
final-slice: $(SLICE_OUT)/6_final.gds
$(SLICE_OUT)/6_final.def: $(SLICE_OUT)/5_route.odb flow/tcc_slice/final.tcl
	@echo "layout: tcc_slice 6_final"
	@FLOW_OUT=$(SLICE_OUT) $(LAYOUT_RUN) flow/tcc_slice/final.tcl > $(SLICE_OUT)/6_final.log 2>&1 \
	  || { tail -n 20 $(SLICE_OUT)/6_final.log; exit 1; }
	@grep '^flow: ' $(SLICE_OUT)/6_final.log | tail -n 1
$(SLICE_OUT)/6_final.gds: $(SLICE_OUT)/6_final.def
	@echo "layout: tcc_slice GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_OUT)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_OUT)
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=tcc_slice -rd in_def=$< -rd in_files="$(SLICE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(SLICE_OUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_OUT)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(SLICE_OUT)/6_final_gds.log; exit 1; }
	@echo "layout: wrote $@"

# Slice views for the top, from the latest slice stage that the top asks for
ABSTRACT_STAGE ?= 5_route
.PHONY: abstract-slice
abstract-slice: $(SLICE_OUT)/tcc_slice.lef
$(SLICE_OUT)/tcc_slice.lef: $(SLICE_OUT)/$(ABSTRACT_STAGE).odb flow/tcc_slice/abstract.tcl $(SLICE_SDC)
	@for corner in fast typical slow; do \
	  echo "layout: tcc_slice views at the $$corner corner"; \
	  FLOW_OUT=$(SLICE_OUT) FLOW_SDC=$(SLICE_SDC) ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$$corner \
	    $(LAYOUT_RUN) flow/tcc_slice/abstract.tcl > $(SLICE_OUT)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(SLICE_OUT)/abstract_$$corner.log; exit 1; }; \
	  grep '^flow: ' $(SLICE_OUT)/abstract_$$corner.log | tail -n 2; \
	done
$(filter %.lib %.txt,$(SLICE_VIEWS)): $(SLICE_OUT)/tcc_slice.lef ;

# The early sign-off run judges the placed slice, taps included
EARLY_INPUT_tcc_slice := $(SLICE_OUT)/3_place.def
$(SLICE_OUT)/3_place.def: $(SLICE_OUT)/3_place.odb

# Picture of the final slice, copied into runs/images for the README
.PHONY: picture-slice-final
picture-slice-final: $(SLICE_OUT)/6_final.png
$(SLICE_OUT)/6_final.png: $(SLICE_OUT)/6_final.gds flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_OUT)/6_final.def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.25 PICTURE_WIRES=1 \
	  PICTURE_MACROS="fakeram_256x64" $(OPENROAD) -exit -no_init flow/lib/picture.tcl
	cp $@ runs/images/tcc_slice_final.png

# Clock tree, routing and final views of the top
$(eval $(call layout_stage,tcc_top,4_cts,clock,$(TOP_OUT)/3_place.odb $(TOP_SDC) $(SLICE_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call layout_stage,tcc_top,5_route,route,$(TOP_OUT)/4_cts.odb $(TOP_SDC) $(SLICE_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

.PHONY: cts-top route-top final-top
cts-top: $(TOP_OUT)/4_cts.odb
route-top: $(TOP_OUT)/5_route.odb
final-top: $(TOP_OUT)/6_final.gds

# Final DEF, netlist and GDS of the top, with the slice's GDS merged in
# The slice's GDS is an input, so the top's GDS is merged again whenever the slice's is written anew.
TOP_LEFS := $(SLICE_LEFS:fakeram_256x64.lef=fakeram_256x128.lef) $(SLICE_OUT)/tcc_slice.lef
TOP_GDS := $(SLICE_GDS) $(SLICE_OUT)/6_final.gds
$(TOP_OUT)/6_final.def: $(TOP_OUT)/5_route.odb flow/tcc_top/final.tcl
	@echo "layout: tcc_top 6_final"
	@FLOW_OUT=$(TOP_OUT) FLOW_SDC=$(TOP_SDC) $(LAYOUT_RUN) flow/tcc_top/final.tcl > $(TOP_OUT)/6_final.log 2>&1 \
	  || { tail -n 20 $(TOP_OUT)/6_final.log; exit 1; }
	@grep '^flow: ' $(TOP_OUT)/6_final.log | tail -n 1
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.def $(SLICE_OUT)/6_final.gds
	@echo "layout: tcc_top GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_OUT)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_OUT)
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=tcc_top -rd in_def=$< -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TOP_OUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_OUT)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_OUT)/6_final_gds.log; exit 1; }
	@echo "layout: wrote $@"

# Picture of the final top, copied into runs/images for the README
.PHONY: picture-top-final
picture-top-final: $(TOP_OUT)/6_final.png
$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.gds flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_OUT)/6_final.def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.4 PICTURE_WIRES=1 \
	  PICTURE_HIDE="V7 M8 V8 M9" PICTURE_MACROS="fakeram_256x128 tcc_slice" $(OPENROAD) -exit -no_init flow/lib/picture.tcl
	cp $@ runs/images/tcc_top_final.png
