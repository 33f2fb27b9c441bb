# Simulation in Poppy and Verilator

SIM_DIR ?= build/bench
SIM_THREADS ?= 3
SIM_TIMEOUT ?= 600
POPPY ?= poppy
VERILATOR ?= verilator

SIM_RTL ?= rtl/rxdsp_pkg.sv $(filter-out rtl/rxdsp_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))
SIM_BENCH := tb/rxdsp_model_pkg.sv tb/rxdsp_tb.sv
SIM_XCHECK := tb/rxdsp_xcheck_tb.sv

# Runs as test:seed
SIM_RUNS ?= workload:1 rates:2 impulse:3 formats:4 commits:5 resets:6 crossings:7 scan:8 registers:9 snapshot_reset:10 reset_ready:11
SIM_PERIOD ?= $(shell $(PYTHON) -c 'print($(PERIOD_PS) / 1000)')

# Run verdict
sim_verdict = awk '/BENCH FAIL/ {failed = 1} !/^- / && !/^FIGURE / && NF {last = $$0} \
	END {exit !(failed == 0 && last == "BENCH PASS")}' $(1)

# Random register starts
SIM_START_RUNS ?= resets:6 crossings:7 scan:8
SIM_STARTS ?= random:1 random:2 random:3 1

.PHONY: bench bench-tile bench-verilator bench-starts bench-snapshot bench-snapshot-cases xcheck scan-shift scan-shift-tile scan-shift-top scan-shift-cut sim-clean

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

# Tile bench
SIM_TILE_BENCH := tb/rxdsp_model_pkg.sv tests/rxdsp_tile_tb.sv
SIM_TILE_RUNS ?= 1:0 2:1

bench-tile: $(SIM_DIR)/sim.f
	@status=0; for run in $(SIM_TILE_RUNS); do \
	  seed=$${run%%:*}; half=$${run##*:}; log=$(SIM_DIR)/poppy.tile.$$seed.$$half.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(SIM_DIR)/sim.f $(SIM_TILE_BENCH) \
	    --top rxdsp_tile_tb +seed=$$seed +first_half=$$half +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN {printf "%.2f", b - a}'); \
	  if [ $$code -eq 0 ] && $(call sim_verdict,$$log); then echo "PASS tile seed $$seed first half $$half ($$seconds s)"; \
	  else echo "FAIL tile seed $$seed first half $$half (exit $$code, $$seconds s): $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; status=1; fi; \
	done; exit $$status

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

# Scan shift through the routed netlists, from X, with the kit's cell models
SCAN_DIR ?= $(SIM_DIR)/scan$(SUFFIX)
SCAN_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v)) $(SCAN_CELL_DIR)/empty.v
SCAN_MODELS := models/fakeram7_64x256.sv models/ICGx2_ASAP7_75t_R.sv
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_TILE_NETLIST ?= $(TILE_DIR)/final.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/final.v

# $(1) folder, $(2) module, $(3) netlist, $(4) netlists of the blocks inside, $(5) testbench top.
# The kit's models are read as libraries, so the project's SRAM and clock gate models win.
scan_shift = ( mkdir -p $(1) && \
	for file in $(3) $(4) $(SCAN_CELLS) $(SCAN_MODELS); do \
	  test -f $$file || { echo "FAIL scan shift $(2): $$file not found"; exit 1; }; done && \
	python3 scripts/scan_chains.py --netlist $(3) $(addprefix --block ,$(4)) --top $(2) \
	  --cells $(SCAN_CELLS) --models $(SCAN_MODELS) --out $(1) > $(1)/chains.log 2>&1 \
	  || { echo "FAIL scan shift $(2): $$(tail -n 1 $(1)/chains.log)"; exit 1; }; \
	timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify \
	  -f $(1)/chains.f $(SCAN_BENCH) $(3) $(4) $(SCAN_MODELS) $(1)/cells.v $(addprefix -v ,$(SCAN_CELLS)) \
	  --top $(5) > $(1)/sim.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(1)/sim.log && ! grep -q 'SCAN SHIFT FAIL' $(1)/sim.log; then \
	  echo "PASS scan shift $(2): $$(grep -m1 '^SCAN SHIFT PASS' $(1)/sim.log | cut -d: -f2-)"; \
	else echo "FAIL scan shift $(2) (exit $$code): $$(grep -m1 '^chain ' $(1)/sim.log || tail -n 1 $(1)/sim.log)"; exit 1; fi )

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	@$(call scan_shift,$(SCAN_DIR)/tile,rxdsp_tile,$(SCAN_TILE_NETLIST),,scan_shift_tile_tb)

scan-shift-top:
	@$(call scan_shift,$(SCAN_DIR)/top,rxdsp,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST),scan_shift_top_tb)

# Cut chain must fail
scan-shift-cut:
	@for pin in SI SE; do \
	  mkdir -p $(SCAN_DIR)/cut_$$pin && \
	  python3 tests/scan/cut_chain.py $(SCAN_TILE_NETLIST) $(SCAN_DIR)/cut_$$pin/final.v --pin $$pin || exit 1; \
	  if $(call scan_shift,$(SCAN_DIR)/cut_$$pin,rxdsp_tile,$(SCAN_DIR)/cut_$$pin/final.v,,scan_shift_tile_tb); then \
	    echo "FAIL scan shift: a chain cut at $$pin passed"; exit 1; \
	  else echo "PASS scan shift: the chain cut at $$pin was caught"; fi; \
	done

# Snapshot bench, on the RTL and on each fault under tests/cases that it must catch
SNAPSHOT_BENCH := tests/rxdsp_snapshot_tb.sv
SNAPSHOT_SEEDS ?= 1 2 3
SNAPSHOT_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/snapshot_*.patch))

# $(1) file list, $(2) log prefix, $(3) seed
snapshot_run = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) \
	$(SNAPSHOT_BENCH) --top rxdsp_snapshot_tb +seed=$(3) +period_ns=$(SIM_PERIOD) > $(2).$(3).log 2>&1 \
	&& $(call sim_verdict,$(2).$(3).log)

bench-snapshot: $(SIM_DIR)/sim.f
	@status=0; for seed in $(SNAPSHOT_SEEDS); do \
	  log=$(SIM_DIR)/poppy.snapshot.$$seed.log; \
	  if $(call snapshot_run,$(SIM_DIR)/sim.f,$(SIM_DIR)/poppy.snapshot,$$seed); then \
	    echo "PASS snapshot seed $$seed: $$(grep -m1 '^worst' $$log)"; \
	  else echo "FAIL snapshot seed $$seed: $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; status=1; fi; \
	done; exit $$status

bench-snapshot-cases: bench-snapshot
	@test -n "$(SNAPSHOT_CASES)" || { echo "bench-snapshot-cases: no fault under tests/cases"; exit 1; }
	@for case in $(SNAPSHOT_CASES); do \
	  dir=$(SIM_DIR)/cases/$$case; rm -rf $$dir; mkdir -p $$dir; cp -r rtl models $$dir/; \
	  patch -s -d $$dir -p1 < tests/cases/$$case.patch || { echo "bench-snapshot-cases: $$case does not apply"; exit 1; }; \
	  sed "s#^#$$dir/#" $(SIM_DIR)/sim.f > $$dir/sim.f; \
	  for seed in $(SNAPSHOT_SEEDS); do \
	    if $(call snapshot_run,$$dir/sim.f,$$dir/poppy,$$seed); then \
	      echo "bench-snapshot-cases: $$case passed seed $$seed"; exit 1; fi; \
	    grep -q 'BENCH FAIL' $$dir/poppy.$$seed.log \
	      || { echo "bench-snapshot-cases: $$case seed $$seed ended without a BENCH FAIL, see $$dir/poppy.$$seed.log"; exit 1; }; \
	    echo "bench-snapshot-cases: $$case fails seed $$seed: $$(grep -m1 'BENCH FAIL' $$dir/poppy.$$seed.log)"; \
	  done; \
	done

sim-clean:
	rm -rf $(SIM_DIR)/verilator $(SIM_DIR)/sim.f $(SIM_DIR)/*.log
