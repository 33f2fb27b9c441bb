# Release 1.5 metal-only ECO (GRADE empty or 1125)

ECO := eco1
ECO_RELEASE := 1.5
ECO_TILE_LEVEL := $(TILE_LEVEL)_$(ECO)
ECO_TOP_LEVEL := $(TOP_LEVEL)_$(ECO)
ECO_TILE_DIR := $(BUILD)/$(ECO_TILE_LEVEL)
ECO_TOP_DIR := $(BUILD)/$(ECO_TOP_LEVEL)
include eco/stream.mk

.PHONY: eco eco-tile eco-top compare-streams compare-streams-case handoff-eco handoff-eco-files handoff-eco-views \
	compare-delivery compare-delivery-case signoff-eco

eco: eco-tile eco-top
eco-tile: $(ECO_TILE_DIR)/final.gds $(ECO_TILE_DIR)/start.odb
eco-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/start.odb

# Databases
$(ECO_TILE_DIR)/final.stamp: $(TILE_DIR)/final.odb eco/write_db.tcl FORCE
	$(STAMP)
$(ECO_TILE_DIR)/final.odb: $(ECO_TILE_DIR)/final.stamp
	IN_DB=$(TILE_DIR)/final.odb OUT_DB=$@ OUT_DEF=$(ECO_TILE_DIR)/final.def \
		$(call layout,eco/write_db.tcl,$(ECO_TILE_DIR)/final.log)
	@grep "^eco1:" $(ECO_TILE_DIR)/final.log
$(ECO_TILE_DIR)/final.def: $(ECO_TILE_DIR)/final.odb ;

$(ECO_TOP_DIR)/final.stamp: $(TOP_DIR)/final.odb eco/write_db.tcl FORCE
	$(STAMP)
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.stamp
	IN_DB=$(TOP_DIR)/final.odb OUT_DB=$@ OUT_DEF=$(ECO_TOP_DIR)/final.def \
		$(call layout,eco/write_db.tcl,$(ECO_TOP_DIR)/final.log)
	@grep "^eco1:" $(ECO_TOP_DIR)/final.log
$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/final.odb ;

# Start databases for sign-off's [frozen]
# The ECO's DEF equals the release's and sign-off refuses a start that is the final layout itself,
# so the start is the released DEF read into a database by sign-off's OpenROAD.
SIGNOFF_DB_BIN ?= openroad
start_db = LEFS='$(3)' IN_DEF=$(1) OUT_DB=$(2) $(SIGNOFF_DB_BIN) -no_splash -exit eco/start_db.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }
$(ECO_TILE_DIR)/start.odb: $(ECO_TILE_DIR)/final.stamp eco/start_db.tcl
	$(call start_db,$(TILE_DIR)/final.def,$@,$(KIT_LEF) $(SRAM_LEF))
$(ECO_TOP_DIR)/start.odb: $(ECO_TOP_DIR)/final.stamp eco/start_db.tcl
	$(call start_db,$(TOP_DIR)/final.def,$@,$(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef)

# Streams with the SRAM pins drawn 44 nm long
$(ECO_TILE_DIR)/gds.stamp: $(ECO_TILE_DIR)/final.def scripts/merge_gds.py $(SRAM_LEF) eco/stream.mk FORCE
	$(STAMP)
$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/gds.stamp
	$(PYTHON) scripts/merge_gds.py $(ECO_TILE_DIR)/final.def $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEF) $(SRAM_LEF) --cells $(sort $(KIT_GDS)) --draw fakeram7_64x256 --copy-tree $(ECO_PIN_LENGTH) \
		> $(ECO_TILE_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_TILE_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ECO_TILE_DIR)/gds.log

$(ECO_TOP_DIR)/gds.stamp: $(ECO_TOP_DIR)/final.def scripts/merge_gds.py $(ECO_TILE_DIR)/final.gds $(TILE_VIEWS)/rxdsp_tile.lef \
		eco/stream.mk FORCE
	$(STAMP)
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.stamp
	$(PYTHON) scripts/merge_gds.py $(ECO_TOP_DIR)/final.def $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef --cells $(KIT_GDS) --blocks $(ECO_TILE_DIR)/final.gds \
		--empty fakeram7_64x256 > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ECO_TOP_DIR)/gds.log

# ECO streams against the released ones
compare-streams: $(ECO_TILE_DIR)/final.gds $(ECO_TOP_DIR)/final.gds
	@$(PYTHON_KLAYOUT) scripts/compare_streams.py $(TILE_DIR)/final.gds $(ECO_TILE_DIR)/final.gds \
		> $(ECO_TILE_DIR)/compare_streams.txt; status=$$?; cat $(ECO_TILE_DIR)/compare_streams.txt; exit $$status
	@$(PYTHON_KLAYOUT) scripts/compare_streams.py $(TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.gds \
		> $(ECO_TOP_DIR)/compare_streams.txt; status=$$?; cat $(ECO_TOP_DIR)/compare_streams.txt; exit $$status

# Stream comparison failing case
compare-streams-case: $(ECO_TILE_DIR)/final.gds
	@mkdir -p $(BUILD)/flow-scratch
	$(PYTHON_KLAYOUT) -c "import klayout.db as db, sys; l = db.Layout(); l.read(sys.argv[1]); \
		l.top_cell().shapes(l.layer(40, 0)).insert(db.DBox(20.0, 20.0, 20.2, 20.044)); l.write(sys.argv[2])" \
		$(ECO_TILE_DIR)/final.gds $(BUILD)/flow-scratch/eco_one_more_shape.gds
	@if $(PYTHON_KLAYOUT) scripts/compare_streams.py $(TILE_DIR)/final.gds $(BUILD)/flow-scratch/eco_one_more_shape.gds \
		> $(BUILD)/flow-scratch/compare_streams_case.txt; then \
		echo "compare-streams-case: the comparison passed a stream with one more changed shape"; exit 1; fi
	@grep -q "FAIL  cell rxdsp_tile layer 40/0: 0 shapes removed and 1 added" $(BUILD)/flow-scratch/compare_streams_case.txt
	@echo "compare-streams-case: the comparison fails on one more changed shape, as it must"

# Release 1.5 delivery
# Only the stream is new, because the ECO's databases are the release's. The other files differ
# in their first line alone.
ECO_RELEASE_LABEL := $(ECO_RELEASE)$(if $(filter 1125,$(GRADE)), (1.125 GHz grade))
ECO_HANDOFF := $(BUILD)/handoff/$(ECO_TOP_LEVEL)-$(ECO_RELEASE)
ECO_VIEWS := views$(SUFFIX)_$(ECO)
ECO_SMALL := $(HANDOFF_SMALL:$(HANDOFF)/%=$(ECO_HANDOFF)/%)
ECO_FILES := $(ECO_HANDOFF)/gds/rxdsp.gds $(ECO_HANDOFF)/spef/rxdsp.spef $(ECO_HANDOFF)/spef/rxdsp_tile.spef $(ECO_SMALL)

$(ECO_HANDOFF)/gds/rxdsp.gds: $(ECO_TOP_DIR)/final.gds scripts/deliver.py
	$(DELIVER) $< $@
$(ECO_HANDOFF)/spef/%: $(HANDOFF)/spef/% scripts/deliver.py
	$(DELIVER) $< $@
$(ECO_SMALL): $(ECO_HANDOFF)/%: $(HANDOFF)/% scripts/deliver.py eco/eco.mk
	$(DELIVER) $< $@ --release "$(RELEASE_LABEL)" "$(ECO_RELEASE_LABEL)"

handoff-eco-files: $(ECO_FILES)
	$(PYTHON) scripts/manifest.py $(ECO_HANDOFF) $(ECO_HANDOFF)/MANIFEST

# Delivery against the committed manifest and the release
handoff-eco: handoff-eco-files compare-delivery
	$(PYTHON) scripts/manifest.py $(ECO_HANDOFF) $(ECO_VIEWS)/MANIFEST --check

compare-delivery: handoff-eco-files
	@$(PYTHON) scripts/compare_delivery.py $(HANDOFF) $(ECO_HANDOFF) > $(ECO_TOP_DIR)/compare_delivery.txt; \
		status=$$?; cat $(ECO_TOP_DIR)/compare_delivery.txt; exit $$status

# Netlists, GDS and SPEF are kept in the manifest by hash alone.
handoff-eco-views: handoff-eco-files compare-delivery
	@for file in $(filter-out $(ECO_HANDOFF)/netlist/%,$(ECO_SMALL)); do \
		target=$(ECO_VIEWS)/$${file#$(ECO_HANDOFF)/}; mkdir -p $$(dirname $$target) && cp $$file $$target || exit 1; \
	done
	cp $(ECO_HANDOFF)/MANIFEST $(ECO_VIEWS)/MANIFEST

# Delivery comparison failing case
compare-delivery-case: handoff-eco-files
	@rm -rf $(BUILD)/flow-scratch/eco_delivery_case
	@mkdir -p $(BUILD)/flow-scratch
	@cp -rl $(ECO_HANDOFF) $(BUILD)/flow-scratch/eco_delivery_case
	@rm $(BUILD)/flow-scratch/eco_delivery_case/lib/rxdsp_SS.lib
	@sed '2s/library (rxdsp_SS)/library (rxdsp_SS_altered)/' $(ECO_HANDOFF)/lib/rxdsp_SS.lib \
		> $(BUILD)/flow-scratch/eco_delivery_case/lib/rxdsp_SS.lib
	@if $(PYTHON) scripts/compare_delivery.py $(HANDOFF) $(BUILD)/flow-scratch/eco_delivery_case \
		> $(BUILD)/flow-scratch/compare_delivery_case.txt; then \
		echo "compare-delivery-case: the comparison passed a delivery with another line changed"; exit 1; fi
	@grep -q "FAIL  lib/rxdsp_SS.lib differs beyond its first line" $(BUILD)/flow-scratch/compare_delivery_case.txt
	@echo "compare-delivery-case: the comparison fails on a view changed beyond its first line, as it must"

# Whole sign-off of the grade's ECO
signoff-eco:
	rm -rf $(TILE_DIR) $(TOP_DIR) $(ECO_TILE_DIR) $(ECO_TOP_DIR) $(ECO_HANDOFF)
	$(MAKE) final-tile views-tile final-top views-top handoff
	$(MAKE) eco handoff-eco-files
	@failed=""; steps=""; \
	signoff run signoff/$(ECO_TILE_LEVEL).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(SIGNOFF_DIR)/$(ECO_TILE_LEVEL) || failed="$$failed $(ECO_TILE_LEVEL)"; \
	signoff run signoff/$(ECO_TOP_LEVEL).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(SIGNOFF_DIR)/$(ECO_TOP_LEVEL) || failed="$$failed $(ECO_TOP_LEVEL)"; \
	for step in compare-streams compare-streams-case handoff-eco compare-delivery-case flat-timing tile-budget scan-shift \
		xcheck checks; do \
		$(MAKE) $$step SLVT_NETLISTS="$(ECO_TILE_DIR)/final.def $(ECO_TOP_DIR)/final.def"; \
		steps="$$steps $$step=$$?"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco$(SUFFIX): sign-off failed:$$failed"; fi; \
	$(PYTHON) scripts/project_verdict.py --label "make signoff-eco$(SUFFIX)" --level $(ECO_TOP_LEVEL) --pending signoff/pending \
		--never handoff-eco $(if $(filter --release,$(SIGNOFF_FLAGS)),--release) $$steps || exit 1; \
	if [ -n "$$failed" ]; then exit 1; fi

# Fault and fix on the same windows
# Sign-off draws the same windows for an ECO level as for its released level at the same seed, and
# no whole-run draw covers a stub. These seeds draw the window over the input SRAM's unused read
# pins (tile at 34.33, 12.96 to 14.45 um, and each tile's copy of it in the top).
STUB_SEED_TILE := $(if $(filter 1125,$(GRADE)),282,149)
STUB_SEED_TOP := $(if $(filter 1125,$(GRADE)),401,304)
STUB_WINDOWS_TILE := 3,1
STUB_WINDOWS_TOP := 4,4 17,4 31,4 44,4 4,15 17,15 31,15 44,15
STUB_DIR := $(DRAWS_DIR)/stub
.PHONY: stub-windows stub-windows-tile stub-windows-top stub-windows-case
stub-windows: stub-windows-tile stub-windows-top

# $(call stub_draw,LEVEL,SEED)
stub_draw = signoff run signoff/$(1).toml --only drc --seed $(2) -j $(DRAW_THREADS) --out $(STUB_DIR)/$(1) \
	> $(STUB_DIR)/$(1).log 2>&1; $(PYTHON_KLAYOUT) scripts/drc_coverage.py draw $(STUB_DIR)/$(1) --level $(1) --seed $(2) \
	--threads $(DRAW_THREADS) --def $(BUILD)/$(1)/final.def

stub-windows-tile: $(ECO_TILE_DIR)/final.gds
	@mkdir -p $(STUB_DIR)
	$(call stub_draw,$(TILE_LEVEL),$(STUB_SEED_TILE))
	$(call stub_draw,$(ECO_TILE_LEVEL),$(STUB_SEED_TILE))
	@$(PYTHON) scripts/drc_coverage.py stub --released $(STUB_DIR)/$(TILE_LEVEL).json --eco $(STUB_DIR)/$(ECO_TILE_LEVEL).json \
		--windows $(STUB_WINDOWS_TILE) > $(STUB_DIR)/$(ECO_TILE_LEVEL).txt; status=$$?; cat $(STUB_DIR)/$(ECO_TILE_LEVEL).txt; \
		exit $$status

stub-windows-top: $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(STUB_DIR)
	$(call stub_draw,$(TOP_LEVEL),$(STUB_SEED_TOP))
	$(call stub_draw,$(ECO_TOP_LEVEL),$(STUB_SEED_TOP))
	@$(PYTHON) scripts/drc_coverage.py stub --released $(STUB_DIR)/$(TOP_LEVEL).json --eco $(STUB_DIR)/$(ECO_TOP_LEVEL).json \
		--windows $(STUB_WINDOWS_TOP) > $(STUB_DIR)/$(ECO_TOP_LEVEL).txt; status=$$?; cat $(STUB_DIR)/$(ECO_TOP_LEVEL).txt; \
		exit $$status

# Stub comparison failing case
stub-windows-case:
	@if $(PYTHON) scripts/drc_coverage.py stub --released $(STUB_DIR)/$(ECO_TILE_LEVEL).json \
		--eco $(STUB_DIR)/$(ECO_TILE_LEVEL).json --windows $(STUB_WINDOWS_TILE) > $(STUB_DIR)/stub_case.txt; then \
		echo "stub-windows-case: the comparison passed two clean draws"; exit 1; fi
	@grep -q "FAIL  the released stream shows no M4.W.5 marker in the windows" $(STUB_DIR)/stub_case.txt
	@echo "stub-windows-case: the comparison fails where the released stream shows no marker, as it must"
