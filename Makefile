# Transport context cache build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LEVELS := tcc_slice tcc_top
SIGNOFF := signoff
SIGNOFF_JOBS := 4
# Options of each whole sign-off run, such as --release for a release
SIGNOFF_FLAGS :=

.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/flow.mk
include tests/checks.mk
include tests/bench.mk
-include flow/eco.mk
-include flow/metal.mk
-include flow/views.mk

# RTL of a level, as its design.json lists it
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Database judged by the early run of each level, unless the layout flow names a placed DEF
EARLY_INPUT_tcc_slice ?= $(BUILD)/synth/tcc_slice/tcc_slice.v
EARLY_INPUT_tcc_top ?= $(BUILD)/synth/tcc_top/tcc_top.v

.PHONY: all synth-slice synth-top equiv-slice equiv-top equiv-slice-place early bench model signoff FORCE
.NOTPARALLEL: early bench signoff
.PRECIOUS: $(BUILD)/synth/%/inputs.sha $(BUILD)/synth/%/done $(BUILD)/equiv/%/done

all: synth-slice synth-top

synth-slice: $(BUILD)/synth/tcc_slice/done
synth-top: $(BUILD)/synth/tcc_top/done
equiv-slice: $(BUILD)/equiv/tcc_slice/done
equiv-top: $(BUILD)/equiv/tcc_top/done
equiv-slice-place: $(BUILD)/equiv/tcc_slice_place/done

# Hash the inputs of synthesis
# The stamp is rewritten only when the hash changes, so a stage reruns on new content and not on new dates.
$(BUILD)/synth/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(call rtl_files,$*) > $(@D)/rtl.f.new
	@{ echo "$(SYNTH_VERSION)"; \
	   sha256sum $(call rtl_files,$*) designs/$*.json constraints/$*.sdc tools/synth.tcl tools/tools.mk \
	     $(SYNTH_EXTRA_LIBS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new $(@D)/rtl.f.new; \
	 else mv $@.new $@; mv $(@D)/rtl.f.new $(@D)/rtl.f; echo "synth: inputs of $* changed"; fi

# Synthesize a level
$(BUILD)/synth/%/done: $(BUILD)/synth/%/inputs.sha
	@echo "synth: $*"
	@rm -rf $(@D)/stages
	@$(call synth_level,$*,$(@D),constraints/$*.sdc,$(@D)/rtl.f) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt
	@touch $@

# Prove a synthesized netlist equal to its RTL
$(BUILD)/equiv/%/done: $(BUILD)/synth/%/done tools/equiv/check.sh tools/equiv/remove_ports.py tools/equiv/%.yaml
	@$(call equiv_level,$*,$(BUILD)/synth/$*/$*.v,$(BUILD)/synth/$*,$(@D),$(BUILD)/synth/$*/rtl.f)
	@touch $@

# Prove the placed, scan-stitched slice equal to its RTL, with the scan enable held low
$(BUILD)/equiv/tcc_slice_place/done: $(SLICE_OUT)/3_place.odb tools/equiv/check.sh tools/equiv/remove_ports.py \
  tools/equiv/tcc_slice.yaml
	@$(call equiv_level,tcc_slice,$(SLICE_OUT)/3_place.v,$(BUILD)/synth/tcc_slice,$(@D),$(BUILD)/synth/tcc_slice/rtl.f)
	@touch $@

# Constraints and taps before routing
early: $(EARLY_INPUT_tcc_slice) $(EARLY_INPUT_tcc_top)
	@failed=""; \
	for level in $(LEVELS); do \
	    case $$level in tcc_slice) input=$(EARLY_INPUT_tcc_slice) ;; tcc_top) input=$(EARLY_INPUT_tcc_top) ;; esac; \
	    echo "early: $$level on $$input"; \
	    $(SIGNOFF) run signoff/$$level.toml --early $$input -j $(SIGNOFF_JOBS) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "early: failed at$$failed"; exit 1; fi

$(BUILD)/synth/tcc_slice/tcc_slice.v: $(BUILD)/synth/tcc_slice/done
$(BUILD)/synth/tcc_top/tcc_top.v: $(BUILD)/synth/tcc_top/done

# Testbench at both levels, with the mutants where BENCH_CHECKS names them
# The two levels run side by side, each with its own jobs and log, since the mutants of each take most of the time.
BENCH_CHECKS ?= lock,design,bench
BENCH_JOBS_tcc_slice ?= 5
BENCH_JOBS_tcc_top ?= 8
bench:
	@mkdir -p $(BUILD)/signoff
	@for level in $(LEVELS); do \
	    rm -f $(BUILD)/signoff/$$level.bench.status; \
	    case $$level in tcc_slice) jobs=$(BENCH_JOBS_tcc_slice) ;; *) jobs=$(BENCH_JOBS_tcc_top) ;; esac; \
	    echo "bench: $$level ($(BENCH_CHECKS)) with $$jobs jobs, log in $(BUILD)/signoff/$$level.bench.log"; \
	    { status=0; \
	      $(SIGNOFF) run signoff/$$level.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/$$level.bench -j $$jobs \
	        > $(BUILD)/signoff/$$level.bench.log 2>&1 || status=$$?; \
	      echo $$status > $(BUILD)/signoff/$$level.bench.status; } & \
	done; \
	wait; \
	failed=""; \
	for level in $(LEVELS); do \
	    echo "bench: $$level"; cat $(BUILD)/signoff/$$level.bench.log; \
	    status=$$(cat $(BUILD)/signoff/$$level.bench.status 2>/dev/null || echo missing); \
	    [ "$$status" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed at$$failed"; exit 1; fi

# Protocol models
model:
	$(MAKE) -C models

# Full sign-off of every level
# Every level and the ECO revision are built to GDS with their views, then the sign-off command and the own checks
# run on the final layouts. The metal revision's targets build on release 1.3's layout alone and stay out of it. Each step runs even after another has failed, and the summary lists every failure, which
# is the next work.
SIGNOFF_BUILD := synth-slice synth-top equiv-slice equiv-slice-place equiv-top final-slice abstract-slice \
  picture-slice-final final-top picture-top-final eco-top views
SIGNOFF_LEVEL_RUNS := signoff-run-tcc_slice signoff-run-tcc_top
SIGNOFF_CHECKS := bumps-top-check check-floorplan-slice-final check-floorplan-top-final check-scan-final \
  check-reset-x-final check-vt check-clock check-flat-timing check-ir check-selftest check-floorplan-selftest \
  equiv-top-final equiv-top-eco check-eco check-eco-selftest views-selftest check-spares \
  bench-latency
.PHONY: $(SIGNOFF_LEVEL_RUNS)

signoff:
	@mkdir -p $(BUILD)/signoff
	@start=$$(date +%s); failures=""; \
	 for step in build $(SIGNOFF_LEVEL_RUNS) signoff-run-tcc_top_eco $(SIGNOFF_CHECKS); do \
	   echo "signoff: step $$step"; step_start=$$(date +%s); \
	   if [ $$step = build ]; then targets="$(SIGNOFF_BUILD)"; else targets=$$step; fi; \
	   if $(MAKE) --no-print-directory $$targets; then result=passed; \
	   else result=FAILED; failures="$$failures $$step"; fi; \
	   echo "signoff: step $$step $$result in $$(( $$(date +%s) - step_start )) s"; \
	   if [ $$step = build ] && [ $$result = FAILED ]; then break; fi; \
	 done; \
	 echo "signoff: total $$(( $$(date +%s) - start )) s"; \
	 if [ -n "$$failures" ]; then echo "signoff: failed steps:$$failures"; exit 1; fi; \
	 echo "signoff: every level and check passed"

# One whole sign-off run of a level, with its figures recorded
# A static pattern, because make never applies an implicit rule to a phony target
$(SIGNOFF_LEVEL_RUNS): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

FORCE:

# Continuous integration
# Every stage runs even after another has failed, so one run shows all that is broken. The testbench needs only the
# RTL, so it runs beside the layout stages once synthesis has written the netlists that its design check reads.
CI_STAGES := lock synth place equiv floorplan views early
.PHONY: ci $(addprefix ci-,$(CI_STAGES) bench)

ci:
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); passed=0; failed=0; failures=""; \
	 for stage in $(CI_STAGES); do \
	   echo "ci: stage $$stage"; stage_start=$$(date +%s); \
	   if $(MAKE) --no-print-directory ci-$$stage; then result=passed; passed=$$((passed + 1)); \
	   else result=FAILED; failed=$$((failed + 1)); failures="$$failures $$stage"; fi; \
	   echo "ci: stage $$stage $$result in $$(( $$(date +%s) - stage_start )) s"; \
	   if [ $$stage = synth ]; then \
	     echo "ci: stage bench started beside the others, log in $(BUILD)/ci/bench.log"; \
	     { bench_start=$$(date +%s); status=0; \
	       $(MAKE) --no-print-directory ci-bench > $(BUILD)/ci/bench.log 2>&1 || status=$$?; \
	       echo "$$status $$(( $$(date +%s) - bench_start ))" > $(BUILD)/ci/bench.result; } & \
	     bench_job=$$!; \
	   fi; \
	 done; \
	 echo "ci: waiting for the bench"; wait $$bench_job; \
	 cat $(BUILD)/ci/bench.log; \
	 read status seconds < $(BUILD)/ci/bench.result; \
	 if [ "$$status" = 0 ]; then result=passed; passed=$$((passed + 1)); \
	 else result=FAILED; failed=$$((failed + 1)); failures="$$failures bench"; fi; \
	 echo "ci: stage bench $$result in $$seconds s"; \
	 echo "ci: total $$(( $$(date +%s) - start )) s"; \
	 if [ $$failed -gt 0 ]; then echo "ci: failed stages:$$failures"; fi; \
	 echo "$$passed passed, $$failed failed"; \
	 [ $$failed -eq 0 ]

ci-lock:
	$(SIGNOFF) lock

ci-synth: synth-slice synth-top

# Floorplan, scan, power grid and placement of the slice, each stage stopping on its own checks
ci-place: place-slice

ci-equiv: equiv-slice-place

# A failed item of the placement check lets the stage pass only where signoff/pending lists it, under the key
# check_floorplan_ITEM, and only when the check ran to its verdict
ci-floorplan: check-floorplan-selftest
	@mkdir -p $(BUILD)/ci
	@status=0; $(MAKE) --no-print-directory check-floorplan-slice > $(BUILD)/ci/floorplan.log 2>&1 || status=$$?; \
	 cat $(BUILD)/ci/floorplan.log; \
	 [ $$status -ne 0 ] || exit 0; \
	 failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(BUILD)/ci/floorplan.log); \
	 count=$$(sed -n 's/^check_floorplan: FAILED, \([0-9]*\) checks*$$/\1/p' $(BUILD)/ci/floorplan.log); \
	 if [ -z "$$failed" ] || [ "$$count" != "$$(echo $$failed | wc -w)" ]; then \
	   echo "ci: the floorplan check did not reach its verdict"; exit 1; fi; \
	 for item in $$failed; do \
	   grep -q "^check_floorplan_$$item " signoff/pending \
	     || { echo "ci: floorplan item $$item fails and signoff/pending does not list it"; exit 1; }; \
	 done; \
	 echo "ci: floorplan misses listed in signoff/pending:$$(printf ' %s' $$failed)"

# Route the slice and write its views, so the top's early run also judges the paths into the slices
ci-views: abstract-slice

ci-early: early

ci-bench:
	@$(MAKE) --no-print-directory bench BENCH_CHECKS=lock,design,bench,coverage,mutants
