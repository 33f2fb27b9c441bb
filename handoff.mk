# Delivery for chip integration

# Every grade delivers cells named rxdsp and rxdsp_tile, so a chip can take only one of them.
RELEASE := 1.9
RELEASE_LABEL := $(RELEASE)$(if $(filter 1125,$(GRADE)), (1.125 GHz grade))$(if $(filter compact,$(GRADE)), (compact derivative))$(if $(filter lp,$(GRADE)), (low-power layout))
HANDOFF := $(BUILD)/handoff/$(TOP_LEVEL)-$(RELEASE)
HANDOFF_WORK := $(BUILD)/handoff-work$(SUFFIX)
COMMITTED_VIEWS := views$(SUFFIX)
MODES := func shift
BANNER := generated-by: flow/top/abstract.tcl, delivered by make handoff, release $(RELEASE_LABEL)
DELIVER = $(PYTHON) scripts/deliver.py

.PHONY: handoff handoff-files handoff-sdc-check handoff-consumer handoff-view-check handoff-views handoff-cases

# Delivered files
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/sdc/rxdsp_$(mode)_$(corner).sdc))
HANDOFF_SMALL := $(HANDOFF)/lef/rxdsp.lef $(CORNERS:%=$(HANDOFF)/lib/rxdsp_%.lib) $(HANDOFF_SDC) \
	$(HANDOFF)/netlist/rxdsp.v $(HANDOFF)/netlist/rxdsp_tile.v
HANDOFF_LARGE := $(HANDOFF)/gds/rxdsp.gds $(HANDOFF)/spef/rxdsp.spef $(HANDOFF)/spef/rxdsp_tile.spef
HANDOFF_FILES := $(HANDOFF_LARGE) $(HANDOFF_SMALL)

$(CORNERS:%=$(TOP_VIEWS)/rxdsp_%.lib): $(TOP_VIEWS)/rxdsp.lef ;

$(HANDOFF)/gds/rxdsp.gds: $(TOP_DIR)/final.gds scripts/deliver.py
	$(DELIVER) $< $@
$(HANDOFF)/lef/rxdsp.lef: $(TOP_VIEWS)/rxdsp.lef scripts/deliver.py handoff.mk
	$(DELIVER) $< $@ --banner "$(BANNER)"
$(HANDOFF)/lib/rxdsp_%.lib: $(TOP_VIEWS)/rxdsp_%.lib scripts/deliver.py handoff.mk
	$(DELIVER) $< $@ --banner "$(BANNER)"
$(HANDOFF)/netlist/rxdsp.v: $(TOP_DIR)/final.v scripts/deliver.py handoff.mk
	$(DELIVER) $< $@ --comment "rxdsp $(RELEASE_LABEL) final netlist, written by flow/top/final.tcl, delivered by make handoff"
$(HANDOFF)/netlist/rxdsp_tile.v: $(TILE_DIR)/final.v scripts/deliver.py handoff.mk
	$(DELIVER) $< $@ --comment "rxdsp_tile $(RELEASE_LABEL) final netlist, written by flow/tile/finish.tcl, delivered by make handoff"
$(HANDOFF)/spef/rxdsp.spef: $(TOP_DIR)/final_rcx.spef scripts/deliver.py
	$(DELIVER) $< $@
$(HANDOFF)/spef/rxdsp_tile.spef: $(FLAT_DIR)/rxdsp_tile.spef scripts/deliver.py
	$(DELIVER) $< $@

# Stand-alone constraints, one session per mode and corner
SDC_WORK := $(HANDOFF_WORK)/sdc
SDC_INPUTS := $(TOP_DIR)/final.odb $(HANDOFF)/spef/rxdsp.spef $(CORNERS:%=$(TILE_VIEWS)/rxdsp_tile_%.lib) \
	constraints/rxdsp.sdc scripts/handoff_sdc.tcl scripts/handoff_slack.tcl flow/common/kit.tcl handoff.mk
$(HANDOFF_SDC) &: $(SDC_INPUTS)
	@mkdir -p $(SDC_WORK) $(HANDOFF)/sdc
	@for mode in $(MODES); do for corner in $(CORNERS); do \
		echo "stand-alone constraints, $$mode at $$corner"; \
		SIGNOFF_MODE=$$mode CORNER=$$corner RELEASE='$(RELEASE_LABEL)' IN_DB=$(TOP_DIR)/final.odb \
		SPEF=$(HANDOFF)/spef/rxdsp.spef TILE_LIB=$(TILE_VIEWS)/rxdsp_tile_$$corner.lib \
		OUT_SDC=$(HANDOFF)/sdc/rxdsp_$${mode}_$$corner.sdc OUT_SLACK=$(SDC_WORK)/rxdsp_$${mode}_$$corner.slack \
		$(call layout,scripts/handoff_sdc.tcl,$(SDC_WORK)/write_$${mode}_$$corner.log) || exit 1; \
	done; done

# Stand-alone constraints read back
# Port paths lose the common-path credit, so they may read up to PORT_TOLERANCE ps worse.
PORT_TOLERANCE ?= 30
handoff-sdc-check: $(HANDOFF_SDC) scripts/handoff_sdc_check.tcl
	@for mode in $(MODES); do for corner in $(CORNERS); do \
		SIGNOFF_MODE=$$mode CORNER=$$corner IN_DB=$(TOP_DIR)/final.odb SPEF=$(HANDOFF)/spef/rxdsp.spef \
		TILE_LIB=$(TILE_VIEWS)/rxdsp_tile_$$corner.lib SDC=$(HANDOFF)/sdc/rxdsp_$${mode}_$$corner.sdc \
		SLACK=$(SDC_WORK)/rxdsp_$${mode}_$$corner.slack PORT_TOLERANCE=$(PORT_TOLERANCE) \
		OUT=$(SDC_WORK)/check_$${mode}_$$corner.txt \
		$(call layout,scripts/handoff_sdc_check.tcl,$(SDC_WORK)/check_$${mode}_$$corner.log) || exit 1; \
	done; done
	@cat $(foreach mode,$(MODES),$(CORNERS:%=$(SDC_WORK)/check_$(mode)_%.txt)) > $(SDC_WORK)/sdc_check.txt
	@cat $(SDC_WORK)/sdc_check.txt

# Consumer check
# $(call consumer_check,DELIVERY,WORK)
consumer_check = rm -rf $(2) && mkdir -p $(2) && for corner in $(CORNERS); do \
	DELIVERY=$(1) CORNER=$$corner WORK=$(2) \
	$(call layout,scripts/handoff_consumer.tcl,$(2)/consumer_$$corner.log) || exit 1; done

# Delivered models against the top's measurements
# $(call view_check,DELIVERY,WORK)
view_check = rm -rf $(2) && mkdir -p $(2) && for corner in $(CORNERS); do \
	for mode in $(VIEW_MODES); do \
		$(call view_arcs,model,$$corner,$$mode,$(2)/model_$${mode}_$$corner.txt,$(TOP_VIEWS)/arcs/clocks_$${mode}_$$corner.txt,LIB=$(1)/lib/rxdsp_$$corner.lib CELL=rxdsp) || exit 1; \
	done; \
	$(PYTHON) scripts/view_margin.py check $(foreach m,$(VIEW_MODES),$(TOP_VIEWS)/arcs/block_$(m)_$$corner.txt) \
		--model $(foreach m,$(VIEW_MODES),$(2)/model_$(m)_$$corner.txt) --tolerance $(VIEW_TOLERANCE) \
		--report $(2)/check_$$corner.txt > $(2)/check_$$corner.log; status=$$?; tail -n 1 $(2)/check_$$corner.log; \
		[ $$status -eq 0 ] || exit 1; done
VIEW_CHECK_WORK := $(HANDOFF_WORK)/views
handoff-view-check: $(HANDOFF_SMALL) $(TOP_VIEWS)/rxdsp.lef scripts/view_arcs.tcl scripts/view_margin.py
	@$(call view_check,$(HANDOFF),$(VIEW_CHECK_WORK))
CONSUMER_WORK := $(HANDOFF_WORK)/consumer
handoff-consumer: $(HANDOFF_SMALL) scripts/handoff_consumer.tcl
	@$(call consumer_check,$(HANDOFF),$(CONSUMER_WORK))
	@cat $(CORNERS:%=$(CONSUMER_WORK)/consumer_%.txt)

handoff-files: $(HANDOFF_FILES)
	$(PYTHON) scripts/manifest.py $(HANDOFF) $(HANDOFF)/MANIFEST

# Delivery against the committed manifest
handoff: handoff-files handoff-sdc-check handoff-consumer handoff-view-check
	$(PYTHON) scripts/manifest.py $(HANDOFF) $(COMMITTED_VIEWS)/MANIFEST --check

# Renew the committed views
# Netlists, GDS and SPEF files are kept in the manifest by hash alone.
handoff-views: handoff-files handoff-sdc-check handoff-consumer handoff-view-check
	@for file in $(filter-out netlist/%,$(HANDOFF_SMALL:$(HANDOFF)/%=%)); do \
		mkdir -p $(COMMITTED_VIEWS)/$$(dirname $$file) && cp $(HANDOFF)/$$file $(COMMITTED_VIEWS)/$$file || exit 1; \
	done
	cp $(HANDOFF)/MANIFEST $(COMMITTED_VIEWS)/MANIFEST

# Delivery failing cases
# The copies are hard links to the delivery, so a file is replaced rather than edited in place.
CASES := $(HANDOFF_WORK)/cases
handoff-cases: handoff-files scripts/handoff_consumer.tcl
	@rm -rf $(CASES)
	@mkdir -p $(CASES)
	@cp -rl $(HANDOFF) $(CASES)/altered
	@sed 's/-period $(PERIOD_PS).0000/-period $(shell expr $(PERIOD_PS) - 1).0000/' $(HANDOFF)/sdc/rxdsp_func_SS.sdc > $(CASES)/altered.sdc
	@rm $(CASES)/altered/sdc/rxdsp_func_SS.sdc
	@mv $(CASES)/altered.sdc $(CASES)/altered/sdc/rxdsp_func_SS.sdc
	@if $(PYTHON) scripts/manifest.py $(CASES)/altered $(HANDOFF)/MANIFEST --check > $(CASES)/altered.txt; then \
		echo "handoff-cases: the manifest passed an altered file"; exit 1; fi
	@grep -q "differs   sdc/rxdsp_func_SS.sdc" $(CASES)/altered.txt
	@cp -rl $(HANDOFF) $(CASES)/missing
	@rm $(CASES)/missing/lib/rxdsp_TT.lib
	@if ( $(call consumer_check,$(CASES)/missing,$(CASES)/consumer) ); then \
		echo "handoff-cases: the consumer check passed a delivery without a file"; exit 1; fi
	@grep -q "rxdsp_TT.lib is missing from the delivery" $(CASES)/consumer/consumer_TT.log
	@cp -rl $(HANDOFF) $(CASES)/optimistic
	@rm $(CASES)/optimistic/lib/rxdsp_SS.lib
	@$(PYTHON) scripts/view_margin.py alter $(HANDOFF)/lib/rxdsp_SS.lib $(CASES)/optimistic/lib/rxdsp_SS.lib \
		--ports 'adc_data' --kind setup_rising --delta -10
	@if ( $(call view_check,$(CASES)/optimistic,$(CASES)/views_optimistic) ); then \
		echo "handoff-cases: the view check passed a model 10 ps optimistic"; exit 1; fi
	@grep -q "^FAIL input adc_data.* setup optimistic by" $(CASES)/views_optimistic/check_SS.txt
	@echo "handoff-cases: the manifest fails on an altered file, the consumer check on a missing one and the view check on a model 10 ps optimistic, as they must"

# Drop-in check of the low-power top against release 1.5
# compare-abstract may never be listed in signoff/pending, while compare-arrival may.
DROPIN_GRADE := lp
DROPIN_RELEASE := $(RELEASE)
DROPIN_REFERENCE_LEF ?= views_eco1/lef/rxdsp.lef
DROPIN_LEF ?= $(BUILD)/handoff/rxdsp_$(DROPIN_GRADE)-$(DROPIN_RELEASE)/lef/rxdsp.lef
DROPIN_LOGS ?= $(foreach corner,SS FF,$(BUILD)/handoff-work_$(DROPIN_GRADE)/sdc/write_func_$(corner).log)
DROPIN_WORK ?= $(BUILD)/handoff-work_$(DROPIN_GRADE)
DROPIN_TOLERANCE ?= 5
# Published mean clock arrivals (ps), also aimed at by the tree and trim stages
DROPIN_TABLE := constraints/clock_arrivals.txt
DROPIN_ARRIVALS := $(shell awk '!/^\#/ && NF == 3 { printf "%s:%s=%s ", $$1, $$2, $$3 }' $(DROPIN_TABLE))
DROPIN_CASES := $(DROPIN_WORK)/dropin_cases
DROPIN_CASE_PIN := adc_data[0]
# $(call compare_abstract,LEF,REPORT) and $(call compare_arrival,LOGS,REPORT)
compare_abstract = $(PYTHON) scripts/compare_dropin.py --part abstract --reference-lef $(DROPIN_REFERENCE_LEF) --lef $(1) > $(2)
compare_arrival = $(PYTHON) scripts/compare_dropin.py --part arrival --reference-arrivals "$(DROPIN_ARRIVALS)" \
	--logs $(1) --tolerance $(DROPIN_TOLERANCE) > $(2)

.PHONY: compare-dropin compare-abstract compare-arrival compare-dropin-case

compare-abstract: scripts/compare_dropin.py
	@mkdir -p $(DROPIN_WORK)
	@$(call compare_abstract,$(DROPIN_LEF),$(DROPIN_WORK)/compare_abstract.txt); \
		status=$$?; cat $(DROPIN_WORK)/compare_abstract.txt; exit $$status

compare-arrival: scripts/compare_dropin.py $(DROPIN_TABLE)
	@mkdir -p $(DROPIN_WORK)
	@$(call compare_arrival,$(DROPIN_LOGS),$(DROPIN_WORK)/compare_arrival.txt); \
		status=$$?; cat $(DROPIN_WORK)/compare_arrival.txt; exit $$status

# Both parts, each run regardless of the other
compare-dropin:
	@failed=""; \
	$(MAKE) --no-print-directory compare-abstract || failed="$$failed compare-abstract"; \
	$(MAKE) --no-print-directory compare-arrival || failed="$$failed compare-arrival"; \
	if [ -n "$$failed" ]; then echo "compare-dropin: failed:$$failed"; exit 1; fi; echo "compare-dropin: both parts passed"

# Drop-in failing cases
# The late arrival is the published one plus 6 ps, not the layout's own plus 6 ps, because the
# layout's may lie anywhere in the window.
compare-dropin-case: scripts/compare_dropin.py
	@rm -rf $(DROPIN_CASES)
	@mkdir -p $(DROPIN_CASES)/moved $(DROPIN_CASES)/late
	@$(PYTHON) -c "import re, sys; from decimal import Decimal; text = open(sys.argv[1]).read(); \
		start = text.index('PIN ' + sys.argv[3] + '\n'); step = Decimal('0.1'); \
		rect = re.compile(r'\bRECT\s+(\S+) (\S+) (\S+) (\S+) ;').search(text, start); \
		moved = f'RECT  {Decimal(rect[1]) + step} {rect[2]} {Decimal(rect[3]) + step} {rect[4]} ;'; \
		open(sys.argv[2], 'w').write(text[:rect.start()] + moved + text[rect.end():])" \
		$(DROPIN_LEF) $(DROPIN_CASES)/moved/rxdsp.lef '$(DROPIN_CASE_PIN)'
	@if $(call compare_abstract,$(DROPIN_CASES)/moved/rxdsp.lef,$(DROPIN_CASES)/moved.txt); then \
		echo "compare-dropin-case: the abstract comparison passed a LEF with $(DROPIN_CASE_PIN) moved"; exit 1; fi
	@grep -qF "FAIL  pin $(DROPIN_CASE_PIN) shape" $(DROPIN_CASES)/moved.txt
	@cp $(filter-out %_SS.log,$(DROPIN_LOGS)) $(DROPIN_CASES)/late
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); late = float(sys.argv[3]) + 6; \
		open(sys.argv[2], 'w').write(re.sub(r'( clock clk early )([-0-9.]+) late ([-0-9.]+) ps', \
		lambda match: f'{match[1]}{late:.1f} late {late:.1f} ps', text))" \
		$(filter %_SS.log,$(DROPIN_LOGS)) $(DROPIN_CASES)/late/$(notdir $(filter %_SS.log,$(DROPIN_LOGS))) \
		$(patsubst clk:SS=%,%,$(filter clk:SS=%,$(DROPIN_ARRIVALS)))
	@if $(call compare_arrival,$(addprefix $(DROPIN_CASES)/late/,$(notdir $(DROPIN_LOGS))),$(DROPIN_CASES)/late.txt); then \
		echo "compare-dropin-case: the arrival comparison passed a clk arrival 6 ps late at SS"; exit 1; fi
	@grep -q "^FAIL  clk at SS: mean arrival" $(DROPIN_CASES)/late.txt
	@echo "compare-dropin-case: the abstract comparison fails on a pin moved 0.1 um and the arrival comparison on a clk arrival 6 ps late, as they must"
