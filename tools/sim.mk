# Simulation: the testbench runs in Poppy and in Verilator, and the four-state reset check

SIM_DIR ?= build/bench
SIM_THREADS ?= 3
SIM_TIMEOUT ?= 600
POPPY ?= poppy
VERILATOR ?= verilator

SIM_RTL ?= rtl/rxdsp_pkg.sv $(filter-out rtl/rxdsp_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))
SIM_BENCH := tb/rxdsp_model_pkg.sv tb/rxdsp_tb.sv
SIM_XCHECK := tb/rxdsp_xcheck_tb.sv

# One run a word, test:seed; the same runs as the design's bench list
SIM_RUNS ?= workload:1 rates:2 impulse:3 formats:4 commits:5 resets:6 crossings:7 scan:8 registers:9
SIM_PERIOD ?= 0.941

# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL
sim_verdict = awk '/BENCH FAIL/ {failed = 1} !/^- / && !/^FIGURE / && NF {last = $$0} \
	END {exit !(failed == 0 && last == "BENCH PASS")}' $(1)

# Reset runs again from random starts of the design's registers, and from all ones
SIM_START_RUNS ?= resets:6 crossings:7 scan:8
SIM_STARTS ?= random:1 random:2 random:3 1

.PHONY: bench bench-verilator bench-starts xcheck sim-clean

$(SIM_DIR):
	mkdir -p $@

$(SIM_DIR)/sim.f: $(SIM_RTL) | $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) > $@

bench: $(SIM_DIR)/sim.f
	@status=0; for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/poppy.$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(SIM_DIR)/sim.f $(SIM_BENCH) \
	    --top rxdsp_tb +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN {printf "%.2f", b - a}'); \
	  if [ $$code -eq 0 ] && $(call sim_verdict,$$log); then echo "PASS $$test seed $$seed ($$seconds s)"; \
	  else echo "FAIL $$test seed $$seed (exit $$code, $$seconds s): $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; status=1; fi; \
	done; exit $$status

$(SIM_DIR)/verilator/bench: $(SIM_RTL) $(SIM_BENCH) | $(SIM_DIR)
	rm -rf $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-WIDTHCONCAT --top-module rxdsp_tb --Mdir $(SIM_DIR)/verilator -o bench \
	  $(SIM_RTL) $(SIM_BENCH) -CFLAGS -O1 > $(SIM_DIR)/verilator.build.log 2>&1 \
	  || { grep -m5 '%Error' $(SIM_DIR)/verilator.build.log; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/bench
	@status=0; total=0; for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/verilator.$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) $(SIM_DIR)/verilator/bench +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN {printf "%.2f", b - a}'); total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN {printf "%.2f", a + b}'); \
	  if [ $$code -eq 0 ] && $(call sim_verdict,$$log); then echo "PASS $$test seed $$seed ($$seconds s)"; \
	  else echo "FAIL $$test seed $$seed (exit $$code, $$seconds s): $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; status=1; fi; \
	done; echo "all runs: $$total s"; exit $$status

bench-starts: $(SIM_DIR)/sim.f
	@status=0; for start in $(SIM_STARTS); do for run in $(SIM_START_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/poppy.$$test.$$seed.$$(echo $$start | tr : _).log; \
	  timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(SIM_DIR)/sim.f $(SIM_BENCH) \
	    --top rxdsp_tb --two-state=$$start --two-state-module rxdsp +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && $(call sim_verdict,$$log); then echo "PASS $$test seed $$seed from $$start"; \
	  else echo "FAIL $$test seed $$seed from $$start (exit $$code): $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; status=1; fi; \
	done; done; exit $$status

xcheck: $(SIM_DIR)/sim.f
	@log=$(SIM_DIR)/poppy.xcheck.log; \
	timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(SIM_DIR)/sim.f $(SIM_XCHECK) \
	  --top rxdsp_xcheck_tb > $$log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^XCHECK PASS' $$log && ! grep -q 'XCHECK FAIL' $$log; then grep '^XCHECK PASS' $$log; \
	else echo "FAIL xcheck (exit $$code): $$(grep -m1 'XCHECK FAIL' $$log || tail -n 1 $$log)"; exit 1; fi

sim-clean:
	rm -rf $(SIM_DIR)/verilator $(SIM_DIR)/sim.f $(SIM_DIR)/*.log
