# Release 1.5: the metal-only ECO of a released grade (GRADE empty or 1125). It reads the grade's
# final databases as make rebuilds them, writes them as the ECO levels' own, and streams the tile
# and the top with the SRAM's pin metal drawn 44 nm long.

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

# Start databases for sign-off's [frozen]: each released final database, read from its DEF by the
# OpenROAD that sign-off runs. The ECO's own DEF is byte for byte the release's, and sign-off
# refuses a start that is the final layout itself, so the start must be a database.
SIGNOFF_DB_BIN ?= openroad
start_db = LEFS='$(3)' IN_DEF=$(1) OUT_DB=$(2) $(SIGNOFF_DB_BIN) -no_splash -exit eco/start_db.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }
$(ECO_TILE_DIR)/start.odb: $(ECO_TILE_DIR)/final.stamp eco/start_db.tcl
	$(call start_db,$(TILE_DIR)/final.def,$@,$(KIT_LEF) $(SRAM_LEF))
$(ECO_TOP_DIR)/start.odb: $(ECO_TOP_DIR)/final.stamp eco/start_db.tcl
	$(call start_db,$(TOP_DIR)/final.def,$@,$(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef)

# Streams, made as the released ones were, with the SRAM's pins drawn 44 nm long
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

# Each ECO stream against the released stream of its level: only the SRAM's pin metal may change.
compare-streams: $(ECO_TILE_DIR)/final.gds $(ECO_TOP_DIR)/final.gds
	@$(PYTHON_KLAYOUT) scripts/compare_streams.py $(TILE_DIR)/final.gds $(ECO_TILE_DIR)/final.gds \
		> $(ECO_TILE_DIR)/compare_streams.txt; status=$$?; cat $(ECO_TILE_DIR)/compare_streams.txt; exit $$status
	@$(PYTHON_KLAYOUT) scripts/compare_streams.py $(TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.gds \
		> $(ECO_TOP_DIR)/compare_streams.txt; status=$$?; cat $(ECO_TOP_DIR)/compare_streams.txt; exit $$status

# The comparison must fail on an ECO stream with one more changed shape: an M4 box in the tile.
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

# Delivery of release 1.5: the ECO top's stream, and the release's other files, each text view's
# first line naming release 1.5. The ECO's databases are the release's ([frozen] in sign-off),
# so its views, netlists and parasitics are too.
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

# The delivery must equal the committed manifest, and differ from the release's in the GDS alone.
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

# The comparison must fail on a delivery in which a line other than the first differs.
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

# Whole sign-off of the grade's ECO from empty build folders: the released levels are rebuilt
# first (and their delivery held to the release's manifest), then the ECO, its sign-off and the
# project's own checks. SIGNOFF_FLAGS=--release gives the release run.
signoff-eco:
	rm -rf $(TILE_DIR) $(TOP_DIR) $(ECO_TILE_DIR) $(ECO_TOP_DIR) $(ECO_HANDOFF)
	$(MAKE) final-tile views-tile final-top views-top handoff
	$(MAKE) eco handoff-eco-files
	@failed=""; \
	signoff run signoff/$(ECO_TILE_LEVEL).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(SIGNOFF_DIR)/$(ECO_TILE_LEVEL) || failed="$$failed $(ECO_TILE_LEVEL)"; \
	signoff run signoff/$(ECO_TOP_LEVEL).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(SIGNOFF_DIR)/$(ECO_TOP_LEVEL) || failed="$$failed $(ECO_TOP_LEVEL)"; \
	$(MAKE) compare-streams || failed="$$failed compare-streams"; \
	$(MAKE) compare-streams-case || failed="$$failed compare-streams-case"; \
	$(MAKE) handoff-eco || failed="$$failed handoff-eco"; \
	$(MAKE) compare-delivery-case || failed="$$failed compare-delivery-case"; \
	$(MAKE) flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) tile-budget || failed="$$failed tile-budget"; \
	$(MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) checks SLVT_NETLISTS="$(ECO_TILE_DIR)/final.def $(ECO_TOP_DIR)/final.def" || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco$(SUFFIX): failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco$(SUFFIX): every step passed"

# The fault and the fix on the same windows. Sign-off's drc draws the same windows for an ECO level
# as for its released level at the same seed, and the whole runs' draws hold no stub. These seeds
# draw a window that holds the input SRAM's unused read pins: in the tile at (34.33, 12.96 to
# 14.45) um, and in the top in each tile's copy of that window (found by trial draws).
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

# The stub comparison must fail where the stream called released shows no marker on the window.
stub-windows-case:
	@if $(PYTHON) scripts/drc_coverage.py stub --released $(STUB_DIR)/$(ECO_TILE_LEVEL).json \
		--eco $(STUB_DIR)/$(ECO_TILE_LEVEL).json --windows $(STUB_WINDOWS_TILE) > $(STUB_DIR)/stub_case.txt; then \
		echo "stub-windows-case: the comparison passed two clean draws"; exit 1; fi
	@grep -q "FAIL  the released stream shows no M4.W.5 marker in the windows" $(STUB_DIR)/stub_case.txt
	@echo "stub-windows-case: the comparison fails where the released stream shows no marker, as it must"
