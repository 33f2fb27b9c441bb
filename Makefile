# Woodruff-RXDSP builds: synthesis, layout through placement, and the layout checks

include tools/flow.mk
-include tools/sim.mk

BUILD := build
TILE_DIR := $(BUILD)/rxdsp_tile
TOP_DIR := $(BUILD)/rxdsp
PYTHON ?= python3
STAMP = @$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

PACKAGE := rtl/rxdsp_pkg.sv
WRAPPERS := rtl/clock_gate.sv rtl/sram_64x256.sv rtl/reset_sync.sv rtl/sync_bit.sv
TILE_RTL := $(PACKAGE) $(WRAPPERS) $(sort $(wildcard rtl/tile_*.sv)) rtl/rxdsp_tile.sv
TOP_RTL := $(PACKAGE) $(WRAPPERS) $(sort $(wildcard rtl/top_*.sv)) rtl/rxdsp_tile.sv rtl/rxdsp.sv
COMMON := $(sort $(wildcard flow/common/*.tcl))

.PHONY: all synth synth-tile synth-top floorplan floorplan-tile floorplan-top global-place-tile global-place-top \
	place place-tile \
	place-top abstract-tile equiv equiv-tile equiv-top checks check-tile check-top check-slvt check-cases ci-flow clean-flow FORCE

all: place

synth: synth-tile synth-top
floorplan: floorplan-tile floorplan-top
place: place-tile place-top

# Synthesis
synth-tile: $(TILE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

$(TILE_DIR)/synth.stamp: $(TILE_RTL) tools/synth.tcl constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	@mkdir -p $(TILE_DIR)/synth
	$(call synthesize,rxdsp_tile,$@,$(TILE_DIR)/synth,constraints/rxdsp_tile.sdc,$(TILE_RTL),)
	@grep -h "FLOW-040" $(TILE_DIR)/synth/synth.log

$(TOP_DIR)/synth.stamp: $(TOP_RTL) tools/synth.tcl constraints/rxdsp.sdc FORCE
	$(STAMP)
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(TOP_DIR)/synth
	$(call synthesize,rxdsp,$@,$(TOP_DIR)/synth,constraints/rxdsp.sdc,$(TOP_RTL),rxdsp_tile)
	@grep -h "FLOW-040" $(TOP_DIR)/synth/synth.log

# Equivalence of the synthesized netlists with the RTL
equiv: equiv-tile equiv-top
equiv-tile: $(TILE_DIR)/synth.v
	$(call equivalence,rxdsp_tile,$<,$(TILE_DIR)/synth/stages,$(TILE_DIR)/equiv,clk,,$(TILE_RTL))
equiv-top: $(TOP_DIR)/synth.v
	$(call equivalence,rxdsp,$<,$(TOP_DIR)/synth/stages,$(TOP_DIR)/equiv,clk hclk,rxdsp_tile,$(TOP_RTL))

# Tile layout
TILE_ENV = FLOW_SETTINGS=flow/tile/settings.tcl REPORTS=$(TILE_DIR)/reports
floorplan-tile: $(TILE_DIR)/floorplan.odb $(TILE_DIR)/pdn.odb
global-place-tile: $(TILE_DIR)/global_place.odb
place-tile: $(TILE_DIR)/place.odb

$(TILE_DIR)/floorplan.stamp: $(TILE_DIR)/synth.v flow/tile/floorplan.tcl flow/tile/settings.tcl $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.stamp
	@mkdir -p $(TILE_DIR)/reports
	$(TILE_ENV) NETLIST=$(TILE_DIR)/synth.v OUT_DB=$@ $(call layout,flow/tile/floorplan.tcl,$(TILE_DIR)/floorplan.log)

$(TILE_DIR)/pdn.stamp: $(TILE_DIR)/floorplan.odb flow/tile/pdn.tcl flow/tile/settings.tcl FORCE
	$(STAMP)
$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/floorplan.odb OUT_DB=$@ $(call layout,flow/tile/pdn.tcl,$(TILE_DIR)/pdn.log)

$(TILE_DIR)/global_place.stamp: $(TILE_DIR)/pdn.odb flow/tile/global_place.tcl flow/tile/settings.tcl $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/global_place.odb: $(TILE_DIR)/global_place.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/pdn.odb OUT_DB=$@ $(call layout,flow/tile/global_place.tcl,$(TILE_DIR)/global_place.log)

$(TILE_DIR)/place.stamp: $(TILE_DIR)/global_place.odb flow/tile/place.tcl flow/tile/settings.tcl $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/place.odb: $(TILE_DIR)/place.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/global_place.odb OUT_DB=$@ $(call layout,flow/tile/place.tcl,$(TILE_DIR)/place.log)
	@cat $(TILE_DIR)/reports/place_timing.txt

# Tile views for the top, one corner a session
CORNERS := SS TT FF
TILE_VIEWS := $(TILE_DIR)/views
abstract-tile: $(TILE_VIEWS)/rxdsp_tile.lef

$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/place.odb flow/tile/abstract.tcl constraints/rxdsp_tile.sdc $(COMMON) FORCE
	$(STAMP)
$(TILE_VIEWS)/rxdsp_tile.lef: $(TILE_DIR)/abstract.stamp
	@mkdir -p $(TILE_VIEWS)
	@for corner in $(CORNERS); do \
		echo "tile views at $$corner"; \
		CORNER=$$corner VIEWS=$(TILE_VIEWS) IN_DB=$(TILE_DIR)/place.odb $(TILE_ENV) \
		$(call layout,flow/tile/abstract.tcl,$(TILE_DIR)/abstract_$$corner.log) || exit 1; \
	done

# Top layout
TOP_ENV = FLOW_SETTINGS=flow/top/settings.tcl REPORTS=$(TOP_DIR)/reports VIEWS=$(TILE_VIEWS)
floorplan-top: $(TOP_DIR)/floorplan.odb $(TOP_DIR)/pdn.odb
global-place-top: $(TOP_DIR)/global_place.odb
place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TILE_VIEWS)/rxdsp_tile.lef flow/top/floorplan.tcl flow/top/settings.tcl \
		$(COMMON) constraints/rxdsp.sdc FORCE
	$(STAMP)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(TOP_ENV) NETLIST=$(TOP_DIR)/synth.v OUT_DB=$@ $(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb flow/top/pdn.tcl flow/top/settings.tcl FORCE
	$(STAMP)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/floorplan.odb OUT_DB=$@ $(call layout,flow/top/pdn.tcl,$(TOP_DIR)/pdn.log)

$(TOP_DIR)/global_place.stamp: $(TOP_DIR)/pdn.odb flow/top/global_place.tcl flow/top/settings.tcl $(COMMON) \
		constraints/rxdsp.sdc FORCE
	$(STAMP)
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/pdn.odb OUT_DB=$@ $(call layout,flow/top/global_place.tcl,$(TOP_DIR)/global_place.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/global_place.odb flow/top/place.tcl flow/top/settings.tcl $(COMMON) \
		constraints/rxdsp.sdc FORCE
	$(STAMP)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/global_place.odb OUT_DB=$@ $(call layout,flow/top/place.tcl,$(TOP_DIR)/place.log)
	@cat $(TOP_DIR)/reports/place_timing.txt

# Checks
# TILE_CHECK_DB and TOP_CHECK_DB name the placed database that the checks read.
TILE_CHECK_DB ?= $(TILE_DIR)/place.odb
TOP_CHECK_DB ?= $(TOP_DIR)/place.odb
CHECK = scripts/check_layout.tcl
checks: check-tile check-top check-slvt check-cases

check-tile: $(TILE_DIR)/floorplan.odb $(TILE_CHECK_DB)
	$(call layout_check,$(CHECK),$(TILE_DIR)/check_floorplan.log,CHECK_LEVEL=tile CHECK_STAGE=floorplan \
		CHECK_SETTINGS=flow/tile/settings.tcl CHECK_DB=$(TILE_DIR)/floorplan.odb)
	$(call layout_check,$(CHECK),$(TILE_DIR)/check_placed.log,CHECK_LEVEL=tile CHECK_STAGE=placed \
		CHECK_SETTINGS=flow/tile/settings.tcl CHECK_DB=$(TILE_CHECK_DB))

check-top: $(TOP_DIR)/floorplan.odb $(TOP_CHECK_DB)
	$(call layout_check,$(CHECK),$(TOP_DIR)/check_floorplan.log,CHECK_LEVEL=top CHECK_STAGE=floorplan \
		CHECK_SETTINGS=flow/top/settings.tcl CHECK_DB=$(TOP_DIR)/floorplan.odb)
	$(call layout_check,$(CHECK),$(TOP_DIR)/check_placed.log,CHECK_LEVEL=top CHECK_STAGE=placed \
		CHECK_SETTINGS=flow/top/settings.tcl CHECK_DB=$(TOP_CHECK_DB))

# SLVT_NETLISTS lists what is counted: the synthesized netlists, and placed DEF files where they exist.
SLVT_NETLISTS ?= $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v $(wildcard $(TILE_DIR)/place.def $(TOP_DIR)/place.def)
check-slvt: $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLISTS)

# The layout check must fail on wrong settings and on a database that is not there.
check-cases: $(TILE_DIR)/floorplan.odb
	@mkdir -p $(BUILD)/flow-scratch
	@if $(call layout_check,$(CHECK),$(BUILD)/flow-scratch/check_bad_settings.log,CHECK_LEVEL=tile \
		CHECK_STAGE=floorplan CHECK_SETTINGS=tests/cases/tile_bad_settings.tcl CHECK_DB=$(TILE_DIR)/floorplan.odb); \
		then echo "check-cases: the check passed wrong settings"; exit 1; fi
	@grep -q "FAIL  starting utilization is 60%" $(BUILD)/flow-scratch/check_bad_settings.log
	@grep -q "FAIL  tile signals route up to M6" $(BUILD)/flow-scratch/check_bad_settings.log
	@if $(call layout_check,$(CHECK),$(BUILD)/flow-scratch/check_missing.log,CHECK_LEVEL=tile \
		CHECK_STAGE=placed CHECK_SETTINGS=flow/tile/settings.tcl CHECK_DB=$(BUILD)/flow-scratch/missing.odb); \
		then echo "check-cases: the check passed without a database"; exit 1; fi
	@echo "check-cases: the check fails on wrong settings and on a missing database, as it must"

# Continuous integration: synthesis of both levels, the tile through global placement, and the checks
ci-flow:
	$(MAKE) synth-tile synth-top global-place-tile
	$(MAKE) check-tile TILE_CHECK_DB=$(TILE_DIR)/global_place.odb
	$(MAKE) check-slvt SLVT_NETLISTS="$(TILE_DIR)/synth.v $(TOP_DIR)/synth.v"
	$(MAKE) check-cases

clean-flow:
	rm -rf $(TILE_DIR) $(TOP_DIR)

FORCE:
