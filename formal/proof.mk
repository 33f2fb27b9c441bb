# Formal proof of the AHB-Lite slave (top_regs) through fabric resets

# The including Makefile keeps its own default goal, whether this file comes before its first rule or after.
PROOF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

BUILD ?= build
PYTHON ?= python3
PROOF_DIR := $(BUILD)/formal
PROOF_SBY := formal/ahb_reset.sby
PROOF_SOURCE ?= rtl
PROOF_RTL := $(addprefix $(PROOF_SOURCE)/,rxdsp_pkg.sv clock_gate.sv top_regs.sv)
PROOF_CASES := wait_two error_okay write_live_address capture_without_hready cut_ignored
PROOF_TIMEOUT ?= 900

# $(call proof_run,TASK,RTL_DIR,WORK_DIR): one task of the sby file, logged in WORK_DIR.log
proof_run = AHB_RESET_RTL=$(2) TMPDIR=/tmp timeout $(PROOF_TIMEOUT) sby -f -d $(3) $(PROOF_SBY) $(1) > $(3).log 2>&1

# $(call proof_patched,CASE): a copy of the RTL with tests/cases/ahb_reset_CASE.patch applied
proof_patched = rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/rtl && cp $(PROOF_RTL) $(PROOF_DIR)/$(1)/rtl/ \
	&& patch -s -p1 --no-backup-if-mismatch -d $(PROOF_DIR)/$(1) < tests/cases/ahb_reset_$(1).patch

# $(call proof_failing,CASE): the proof of the patched copy fails in its base case, from the initial state
proof_failing = { $(call proof_patched,$(1)) && { $(call proof_run,prove,$(PROOF_DIR)/$(1)/rtl,$(PROOF_DIR)/$(1)/prove); \
	test $$? -eq 2; } && test -f $(PROOF_DIR)/$(1)/prove/FAIL && test -f $(PROOF_DIR)/$(1)/prove/engine_0/trace.yw \
	&& grep -q "returned FAIL for basecase" $(PROOF_DIR)/$(1)/prove.log; }

# $(call proof_replay,WORK_DIR,TRACE,LOG): a kept trace through the model of a run, with its assertions checked
proof_replay = yosys -q -l $(3) -p "read_rtlil $(1)/model/design_prep.il; sim -q -r $(2) -summary $(3:.log=.json) -assert" > /dev/null 2>&1

.PHONY: proof-ahb-reset proof-ahb-reset-cases proof-ahb-reset-traces

# Proof by k-induction and by PDR, and the covers, on the RTL in PROOF_SOURCE
proof-ahb-reset:
	@mkdir -p $(PROOF_DIR)
	@for task in prove pdr cover; do \
		start=$$(date +%s); \
		if $(call proof_run,$$task,$(PROOF_SOURCE),$(PROOF_DIR)/$$task) && test -f $(PROOF_DIR)/$$task/PASS; then \
			echo "proof-ahb-reset: $$task passed ($$(( $$(date +%s) - start )) s)"; \
		else \
			echo "proof-ahb-reset: $$task did not pass, see $(PROOF_DIR)/$$task.log"; \
			tail -n 15 $(PROOF_DIR)/$$task.log; exit 1; \
		fi; \
	done
	@grep -q "successful proof by k-induction" $(PROOF_DIR)/prove.log
	@grep -q "Property proved" $(PROOF_DIR)/pdr.log
	@echo "proof-ahb-reset: $$(grep -c 'Reached cover statement' $(PROOF_DIR)/cover.log) of $$(grep -c 'cover (' formal/ahb_reset_proof.sv) covers reached"

# Each deliberate fault under tests/cases must fail the proof with a trace from the initial state, and
# its kept trace must fail on the faulty RTL and pass, with every assumption kept, on the RTL as it is.
proof-ahb-reset-cases:
	@mkdir -p $(PROOF_DIR)
	@$(call proof_run,prove,$(PROOF_SOURCE),$(PROOF_DIR)/released) && test -f $(PROOF_DIR)/released/PASS \
		|| { echo "proof-ahb-reset-cases: the proof fails on the RTL as it is, see $(PROOF_DIR)/released.log"; exit 1; }
	@for case in $(PROOF_CASES); do \
		if ! $(call proof_failing,$$case); then \
			echo "proof-ahb-reset-cases: $$case did not fail the proof from the initial state, see $(PROOF_DIR)/$$case/prove.log"; exit 1; \
		fi; \
		echo "proof-ahb-reset-cases: $$case fails:$$(grep -m 1 'failed assertion' $(PROOF_DIR)/$$case/prove.log | sed 's/.*failed assertion ahb_reset_proof\.\([a-z0-9_]*\) .* step \([0-9]*\)/ \1 at step \2/')"; \
		if $(call proof_replay,$(PROOF_DIR)/$$case/prove,tests/cases/ahb_reset_$$case.yw,$(PROOF_DIR)/$$case/replay.log) \
			|| ! grep -q "Assertion .* failed" $(PROOF_DIR)/$$case/replay.log; then \
			echo "proof-ahb-reset-cases: the kept trace of $$case does not fail on it, see $(PROOF_DIR)/$$case/replay.log"; exit 1; \
		fi; \
		if ! $(call proof_replay,$(PROOF_DIR)/released,tests/cases/ahb_reset_$$case.yw,$(PROOF_DIR)/released/replay_$$case.log) \
			|| ! $(PYTHON) -c 'import json, sys; sys.exit(len(json.load(open(sys.argv[1]))["assertions"]) > 0)' \
				$(PROOF_DIR)/released/replay_$$case.json; then \
			echo "proof-ahb-reset-cases: the kept trace of $$case fails on the RTL as it is, see $(PROOF_DIR)/released/replay_$$case.log"; exit 1; \
		fi; \
		echo "proof-ahb-reset-cases: tests/cases/ahb_reset_$$case.yw fails on $$case and passes on the RTL as it is"; \
	done

# Makes the kept traces tests/cases/ahb_reset_*.yw (Yosys witness files) from the faulty runs
proof-ahb-reset-traces:
	@mkdir -p $(PROOF_DIR)
	@for case in $(PROOF_CASES); do \
		$(call proof_failing,$$case) || { echo "proof-ahb-reset-traces: $$case did not fail the proof"; exit 1; }; \
		cp $(PROOF_DIR)/$$case/prove/engine_0/trace.yw tests/cases/ahb_reset_$$case.yw; \
		echo "proof-ahb-reset-traces: tests/cases/ahb_reset_$$case.yw"; \
	done

.DEFAULT_GOAL := $(PROOF_DEFAULT_GOAL)
