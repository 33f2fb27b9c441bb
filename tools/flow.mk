# Synthesis, place-and-route and equivalence tools of the flow

SYNTH_BIN ?= gatesyn
PNR_BIN ?= laypnr
EQUIV_BIN ?= eqcheck
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call synthesize,TOP,NETLIST,REPORTS,SDC,SOURCES,BLACKBOXES)
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_REPORTS='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_FILES='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_THREADS=$(THREADS) PLATFORM_DIR='$(PLATFORM_DIR)' \
	$(SYNTH_BIN) --run-record $(3)/run.json tools/synth.tcl > $(3)/synth.log 2>&1 \
	|| { tail -n 30 $(3)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG); the stage's settings arrive in the environment.
# -case_ports lets repair buffer scan_en and test_mode, which case analysis holds.
# LAYOUT_OPTIONS holds the options of later stages that go beyond OpenROAD's.
REPAIR_DESIGN_OPTIONS ?= -case_ports
LAYOUT_OPTIONS ?= tools/layout_options.tcl
# Top stage options beyond OpenROAD's
TOP_LAYOUT_OPTIONS ?= tools/top_layout_options.tcl
layout = PLATFORM_DIR='$(PLATFORM_DIR)' REPAIR_DESIGN_OPTIONS='$(REPAIR_DESIGN_OPTIONS)' LAYOUT_OPTIONS='$(LAYOUT_OPTIONS)' $(PNR_BIN) -threads $(THREADS) -no_splash -exit \
	-log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -n 30 $(2); exit 1; }

# $(call equivalence,TOP,NETLIST,STAGES,WORK,CLOCKS,BLACKBOXES,SOURCES)
equivalence = SYNTH_BIN=$(SYNTH_BIN) EQUIV_BIN=$(EQUIV_BIN) PLATFORM_DIR='$(PLATFORM_DIR)' \
	sh tools/equivalence.sh $(1) $(2) $(3) $(4) '$(5)' '$(6)' $(7)

# $(call equivalence_held,TOP,NETLIST,STAGES,WORK,CLOCKS,CONSTANTS,REMOVED_OUTPUTS,SOURCES)
# for a netlist with test logic held off by constants, extra outputs dropped.
equivalence_held = EQUIV_CONSTANTS='$(6)' EQUIV_REMOVED='$(7)' EQUIV_THREADS=$(THREADS) SYNTH_BIN=$(SYNTH_BIN) EQUIV_BIN=$(EQUIV_BIN) \
	PLATFORM_DIR='$(PLATFORM_DIR)' sh tools/equivalence.sh $(1) $(2) $(3) $(4) '$(5)' '' $(8)

# $(call layout_check,SCRIPT,LOG,VARIABLES): the script's own lines ("check:") are shown
layout_check = ($(3) PLATFORM_DIR='$(PLATFORM_DIR)' $(PNR_BIN) -threads 1 -no_splash -exit -log $(2) $(1) > /dev/null 2>&1; \
	status=$$?; grep -h '^check:' $(2); \
	if [ $$status -ne 0 ] && ! grep -q '^check: [0-9]* failed' $(2); then tail -n 5 $(2); fi; exit $$status)

# $(call equivalence_paired,TOP,GOLDEN,CANDIDATE,WORK,CLOCKS): two netlists, register by register
equivalence_paired = EQUIV_THREADS=$(THREADS) EQUIV_BIN=$(EQUIV_BIN) PLATFORM_DIR='$(PLATFORM_DIR)' \
	sh tools/equivalence_paired.sh $(1) $(2) $(3) $(4) '$(5)'
