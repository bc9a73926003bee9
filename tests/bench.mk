# Testbench runs beyond the sign-off

BENCH_DESIGN := designs/tcc_top.json
BENCH_OUT := $(BUILD)/bench
BENCH_FILE_LIST := $(BENCH_OUT)/files.f
BENCH_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
BENCH_RUN_TIMEOUT ?= 900

# Two runs at a time, because each simulation takes two threads
BENCH_JOBS ?= 2

# Memory latency and back-pressure
BENCH_LATENCY_LIST := tb/latency_runs.txt
BENCH_LATENCY_OUT := $(BENCH_OUT)/latency
BENCH_LATENCY_COUNT := $(shell grep -c '^+' $(BENCH_LATENCY_LIST) 2> /dev/null || echo 0)
BENCH_LATENCY_RESULTS := $(foreach run,$(shell seq 1 $(BENCH_LATENCY_COUNT)),$(BENCH_LATENCY_OUT)/run$(run).result)

.PHONY: bench-latency bench-files

# File list of the testbench: macro models, cell models, the level's RTL and the bench, as the design file names them
bench-files:
	@$(MAKE) --no-print-directory $(CHECK_CELL_MODELS)
	@mkdir -p $(BENCH_OUT)
	@{ printf '%s\n' $(BENCH_MACRO_MODELS) $(CHECK_CELL_MODELS); \
	   python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	     $(BENCH_DESIGN); } > $(BENCH_FILE_LIST).new
	@mv $(BENCH_FILE_LIST).new $(BENCH_FILE_LIST)

# One run of a list; it records its result and leaves the verdict to the summary
# The result file holds the verdict, the seconds and the plusargs, separated by bars.
$(BENCH_LATENCY_OUT)/run%.result:
	@mkdir -p $(@D)
	@plusargs=$$(grep '^+' $(BENCH_LATENCY_LIST) | sed -n '$*p'); \
	 period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	   $(BENCH_DESIGN)); \
	 top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN)); \
	 command="$(SIM_COMMAND) $(BENCH_SIM_OPTIONS) -f $(BENCH_FILE_LIST) --top $$top $$plusargs +period_ns=$$period"; \
	 echo "$$command" > $(@D)/run$*.cmd; \
	 echo "bench-latency: run $* of $(BENCH_LATENCY_COUNT) started: $$plusargs"; \
	 start=$$(date +%s); status=0; \
	 timeout $(BENCH_RUN_TIMEOUT) $$command > $(@D)/run$*.log 2>&1 || status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(@D)/run$*.log)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL' $(@D)/run$*.log; then verdict=PASS; \
	 elif [ $$status -eq 124 ]; then verdict="FAIL timed out after $(BENCH_RUN_TIMEOUT) s"; \
	 else verdict="FAIL $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $(@D)/run$*.log || echo "exit $$status without a result")"; fi; \
	 echo "$$verdict|$$seconds|$$plusargs" > $@; \
	 echo "bench-latency: run $* $${verdict%% *} in $$seconds s: $$plusargs"

# Every run of the latency list, two at a time, with a summary that fails on any failed or missing run
bench-latency:
	@test "$(origin BENCH_SIM_OPTIONS)" != undefined \
	  || { echo "bench-latency: BENCH_SIM_OPTIONS is not set; tools/tools.mk gives the simulator's options"; exit 1; }
	@test $(BENCH_LATENCY_COUNT) -gt 0 || { echo "bench-latency: no runs in $(BENCH_LATENCY_LIST)"; exit 1; }
	@$(MAKE) --no-print-directory bench-files
	@rm -f $(BENCH_LATENCY_OUT)/run*.result $(BENCH_LATENCY_OUT)/run*.log $(BENCH_LATENCY_OUT)/run*.cmd
	@echo "bench-latency: $(BENCH_LATENCY_COUNT) runs from $(BENCH_LATENCY_LIST), $(BENCH_JOBS) at a time, logs in $(BENCH_LATENCY_OUT)"
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) $(BENCH_LATENCY_RESULTS) || true
	@passed=0; failed=0; \
	 for run in $$(seq 1 $(BENCH_LATENCY_COUNT)); do \
	   result=$(BENCH_LATENCY_OUT)/run$$run.result; \
	   if [ -f $$result ]; then IFS='|' read -r verdict seconds plusargs < $$result; \
	   else verdict="FAIL could not run"; seconds=0; plusargs=$$(grep '^+' $(BENCH_LATENCY_LIST) | sed -n "$${run}p"); fi; \
	   if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	   printf 'bench-latency: %-4s %4s s  run %-3s %s\n' "$${verdict%% *}" "$$seconds" "$$run" "$$plusargs"; \
	   if [ "$$verdict" != PASS ]; then echo "               $${verdict#FAIL }"; fi; \
	 done; \
	 echo "bench-latency: $$passed passed, $$failed failed"; \
	 [ $$failed -eq 0 ]
