# Woodruff-RXDSP build

include tools/flow.mk
-include tools/sim.mk

BUILD := build

# Speed grade (empty for 1.0625 GHz, 1125, compact or lp)
# Levels and build folders take the grade as a suffix, but the modules keep their names.
GRADE ?=
export RXDSP_GRADE := $(GRADE)
SUFFIX := $(if $(GRADE),_$(GRADE))
TILE_LEVEL := rxdsp_tile$(SUFFIX)
TOP_LEVEL := rxdsp$(SUFFIX)
TILE_DIR := $(BUILD)/$(TILE_LEVEL)
TOP_DIR := $(BUILD)/$(TOP_LEVEL)
TILE_SETTINGS := flow/tile/settings.tcl $(wildcard flow/tile/grade$(SUFFIX).tcl)
TOP_SETTINGS := flow/top/settings.tcl $(wildcard flow/top/grade$(SUFFIX).tcl)
PYTHON ?= python3
STAMP = @$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

PACKAGE := rtl/rxdsp_pkg.sv
WRAPPERS := rtl/clock_gate.sv rtl/sram_64x256.sv rtl/reset_sync.sv rtl/sync_bit.sv
TILE_RTL := $(PACKAGE) $(WRAPPERS) $(sort $(wildcard rtl/tile_*.sv)) rtl/rxdsp_tile.sv
TOP_RTL := $(PACKAGE) $(WRAPPERS) $(sort $(wildcard rtl/top_*.sv)) rtl/rxdsp_tile.sv rtl/rxdsp.sv
COMMON := $(sort $(wildcard flow/common/*.tcl))

# $(call routed_wires,STEM,LEFS) and $(call extract_wires,DEF,SPEF,LEFS)
# Wires are extracted in OpenROAD, as sign-off does, because the router's own extraction read long
# wires up to a third faster.
EXTRACT_BIN ?= openroad
extract_wires = LEFS='$(3)' IN_DEF=$(1) OUT_SPEF=$(2) PLATFORM_DIR='$(PLATFORM_DIR)' \
	$(EXTRACT_BIN) -no_splash -threads $(THREADS) -exit scripts/extract_def.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }
routed_wires = IN_DB=$(1).odb OUT_DEF=$(1).def $(call layout,scripts/write_def.tcl,$(1)_def.log) && \
	$(call extract_wires,$(1).def,$(1)_rcx.spef,$(2))

.PHONY: all synth synth-tile synth-top floorplan floorplan-tile floorplan-top global-place-tile global-place-top test-tree-top \
	place place-tile \
	place-top cts-top post-cts-top global-route-top route-top eco-top final-top flat-timing signoff-top-quick signoff-grades cts-tile hold-tile global-route-tile route-tile eco-tile final-tile views-tile abstract-tile equiv equiv-tile equiv-top ci-equiv equiv-final-tile views-top signoff checks check-tile check-top check-slvt check-cases check-register-names equiv-released-tile check-names-cases tile-budget ci-flow clean-flow check-guard-case grid-study FORCE

all: place final-tile final-top views-top flat-timing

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

# Netlist against RTL
equiv: equiv-tile equiv-top
equiv-tile: $(TILE_DIR)/synth.v
	$(call equivalence,rxdsp_tile,$<,$(TILE_DIR)/synth/stages,$(TILE_DIR)/equiv,clk,,$(TILE_RTL))
equiv-top: $(TOP_DIR)/synth.v
	$(call equivalence,rxdsp,$<,$(TOP_DIR)/synth/stages,$(TOP_DIR)/equiv,clk hclk,rxdsp_tile,$(TOP_RTL))

# Placed and final tile against RTL
# The scan chains are stitched by then, so scan_en is held low and the scan outputs (tied low in
# the RTL) are left out.
ci-equiv: $(TILE_DIR)/global_place.v
	$(call equivalence_held,rxdsp_tile,$<,$(TILE_DIR)/synth/stages,$(TILE_DIR)/equiv_place,clk,scan_en=0,scan_out,$(TILE_RTL))
equiv-final-tile: $(TILE_DIR)/final.v
	$(call equivalence_held,rxdsp_tile,$<,$(TILE_DIR)/synth/stages,$(TILE_DIR)/equiv_final,clk,scan_en=0,scan_out,$(TILE_RTL))

# Register names, RTL against netlist
# The RTL is read by the Yosys frontend that sign-off's RTL check uses.
NAME_LIBS = $(addprefix --lib ,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_*.lib.gz)) \
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib)
check-register-names: $(TILE_DIR)/synth.v
	$(PYTHON) scripts/register_names.py designs/rxdsp_tile.json $< $(TILE_DIR)/register_names.txt \
		$(NAME_LIBS) --record $(TILE_DIR)/synth/registers.tsv --work $(TILE_DIR)/register_names

# Release 1.0 tile RTL against this one
# The released netlist's unpacked-array registers are renamed to their packed names before the
# register-by-register proof. With both netlist-to-RTL proofs this shows the two RTL versions equal.
RELEASED_COMMIT ?= 7f0a166
RELEASED_DIR := $(TILE_DIR)/released
$(RELEASED_DIR)/synth.v:
	@git cat-file -e $(RELEASED_COMMIT)^{commit} 2>/dev/null || { echo "commit $(RELEASED_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(RELEASED_DIR) && mkdir -p $(RELEASED_DIR)/src $(RELEASED_DIR)/synth
	git archive $(RELEASED_COMMIT) rtl constraints designs | tar -x -C $(RELEASED_DIR)/src
	$(call synthesize,rxdsp_tile,$@,$(RELEASED_DIR)/synth,$(RELEASED_DIR)/src/constraints/rxdsp_tile.sdc,$(addprefix $(RELEASED_DIR)/src/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rxdsp_tile.json'))['files']))")),)
equiv-released-tile: $(RELEASED_DIR)/synth.v $(TILE_DIR)/synth.v
	@echo "released netlist against the released RTL:"
	@$(call equivalence,rxdsp_tile,$(RELEASED_DIR)/synth.v,$(RELEASED_DIR)/synth/stages,$(RELEASED_DIR)/equiv,clk,,$(addprefix $(RELEASED_DIR)/src/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rxdsp_tile.json'))['files']))")))
	@echo "this netlist against this RTL:"
	@$(call equivalence,rxdsp_tile,$(TILE_DIR)/synth.v,$(TILE_DIR)/synth/stages,$(TILE_DIR)/equiv,clk,,$(TILE_RTL))
	@echo "released netlist, registers renamed, against this netlist, register by register:"
	@$(PYTHON) scripts/rename_registers.py $(RELEASED_DIR)/synth.v $(TILE_DIR)/synth.v $(RELEASED_DIR)/renamed.v \
		> $(RELEASED_DIR)/renamed.txt && tail -n 1 $(RELEASED_DIR)/renamed.txt
	@$(call equivalence_paired,rxdsp_tile,$(RELEASED_DIR)/renamed.v,$(TILE_DIR)/synth.v,$(RELEASED_DIR)/paired,clk)

# Name check and paired proof, failing cases
check-names-cases: $(RELEASED_DIR)/synth.v $(TILE_DIR)/synth.v
	@if $(PYTHON) scripts/register_names.py $(RELEASED_DIR)/src/designs/rxdsp_tile.json $(RELEASED_DIR)/synth.v \
		$(RELEASED_DIR)/register_names.txt $(NAME_LIBS) --record $(RELEASED_DIR)/synth/registers.tsv \
		--root $(RELEASED_DIR)/src --work $(RELEASED_DIR)/register_names > /dev/null; \
		then echo "check-names-cases: the released RTL's names passed"; exit 1; fi
	@grep -q "only in the netlist: u_ffe.cs_s_q\[3\]\[16\]" $(RELEASED_DIR)/register_names.txt
	@$(PYTHON) scripts/rename_registers.py $(RELEASED_DIR)/synth.v $(TILE_DIR)/synth.v $(RELEASED_DIR)/renamed.v > /dev/null
	@sed -e 's/\\u_ffe.cs_s_q\[16\]\$$_/\\SWAP_A$$_/; s/\\u_ffe.cs_s_q\[17\]\$$_/\\u_ffe.cs_s_q[16]$$_/; s/\\SWAP_A\$$_/\\u_ffe.cs_s_q[17]$$_/' \
		$(RELEASED_DIR)/renamed.v > $(RELEASED_DIR)/swapped.v
	@! cmp -s $(RELEASED_DIR)/renamed.v $(RELEASED_DIR)/swapped.v || { echo "check-names-cases: nothing was swapped"; exit 1; }
	@if $(call equivalence_paired,rxdsp_tile,$(RELEASED_DIR)/swapped.v,$(TILE_DIR)/synth.v,$(RELEASED_DIR)/paired_swapped,clk) > /dev/null; \
		then echo "check-names-cases: the paired proof passed two swapped registers"; exit 1; fi
	@echo "check-names-cases: the name check fails on the released RTL and the paired proof on two swapped registers, as they must"

# Tile layout
TILE_ENV = FLOW_SETTINGS=flow/tile/settings.tcl REPORTS=$(TILE_DIR)/reports
floorplan-tile: $(TILE_DIR)/floorplan.odb $(TILE_DIR)/pdn.odb
global-place-tile: $(TILE_DIR)/global_place.odb
place-tile: $(TILE_DIR)/place.odb

$(TILE_DIR)/floorplan.stamp: $(TILE_DIR)/synth.v flow/tile/floorplan.tcl $(TILE_SETTINGS) $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.stamp
	@mkdir -p $(TILE_DIR)/reports
	$(TILE_ENV) NETLIST=$(TILE_DIR)/synth.v OUT_DB=$@ $(call layout,flow/tile/floorplan.tcl,$(TILE_DIR)/floorplan.log)

$(TILE_DIR)/pdn.stamp: $(TILE_DIR)/floorplan.odb flow/tile/pdn.tcl $(TILE_SETTINGS) FORCE
	$(STAMP)
$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/floorplan.odb OUT_DB=$@ $(call layout,flow/tile/pdn.tcl,$(TILE_DIR)/pdn.log)

$(TILE_DIR)/global_place.stamp: $(TILE_DIR)/pdn.odb flow/tile/global_place.tcl $(TILE_SETTINGS) $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/global_place.odb: $(TILE_DIR)/global_place.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/pdn.odb OUT_DB=$@ $(call layout,flow/tile/global_place.tcl,$(TILE_DIR)/global_place.log)

$(TILE_DIR)/global_place.v $(TILE_DIR)/global_place.def: $(TILE_DIR)/global_place.odb ;

$(TILE_DIR)/place.stamp: $(TILE_DIR)/global_place.odb flow/tile/place.tcl $(TILE_SETTINGS) $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/place.odb: $(TILE_DIR)/place.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/global_place.odb OUT_DB=$@ $(call layout,flow/tile/place.tcl,$(TILE_DIR)/place.log)
	@cat $(TILE_DIR)/reports/place_timing.txt

# Tile back end
cts-tile: $(TILE_DIR)/cts.odb
hold-tile: $(TILE_DIR)/hold.odb
global-route-tile: $(TILE_DIR)/global_route.odb
route-tile: $(TILE_DIR)/detail_route.odb
final-tile: $(TILE_DIR)/final.gds

$(TILE_DIR)/cts.stamp: $(TILE_DIR)/place.odb flow/tile/cts.tcl $(TILE_SETTINGS) $(COMMON) $(LAYOUT_OPTIONS) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/place.odb OUT_DB=$@ $(call layout,flow/tile/cts.tcl,$(TILE_DIR)/cts.log)
	@cat $(TILE_DIR)/reports/cts_timing.txt

$(TILE_DIR)/hold.stamp: $(TILE_DIR)/cts.odb flow/tile/hold.tcl $(TILE_SETTINGS) $(COMMON) constraints/rxdsp_tile.sdc \
		FORCE
	$(STAMP)
$(TILE_DIR)/hold.odb: $(TILE_DIR)/hold.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/cts.odb OUT_DB=$@ $(call layout,flow/tile/hold.tcl,$(TILE_DIR)/hold.log)
	@cat $(TILE_DIR)/reports/hold_timing.txt

$(TILE_DIR)/global_route.stamp: $(TILE_DIR)/hold.odb flow/tile/global_route.tcl $(TILE_SETTINGS) $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/global_route.odb: $(TILE_DIR)/global_route.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/hold.odb OUT_DB=$@ $(call layout,flow/tile/global_route.tcl,$(TILE_DIR)/global_route.log)
	@cat $(TILE_DIR)/reports/global_route_timing.txt

$(TILE_DIR)/detail_route.stamp: $(TILE_DIR)/global_route.odb flow/tile/detail_route.tcl $(TILE_SETTINGS) $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/detail_route.odb: $(TILE_DIR)/detail_route.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/global_route.odb OUT_DB=$@ $(call layout,flow/tile/detail_route.tcl,$(TILE_DIR)/detail_route.log)
	@grep -h "Number of violations" $(TILE_DIR)/detail_route.log | tail -n 1

# Tile ECO and recount
eco-tile: $(TILE_DIR)/eco.odb

$(TILE_DIR)/eco.stamp: $(TILE_DIR)/detail_route.odb flow/eco.tcl flow/tile/eco.tcl flow/tile/corners.tcl $(TILE_SETTINGS) $(COMMON) \
		scripts/write_def.tcl scripts/extract_def.tcl constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.stamp
	$(call routed_wires,$(TILE_DIR)/detail_route,$(KIT_LEF) $(SRAM_LEF))
	$(TILE_ENV) LEVEL_CORNERS=flow/tile/corners.tcl LEVEL_SDC=constraints/rxdsp_tile.sdc IN_DB=$(TILE_DIR)/detail_route.odb \
		ECO_EDITS=flow/tile/eco.tcl IN_SPEF=$(TILE_DIR)/detail_route_rcx.spef OUT_DB=$@ $(call layout,flow/eco.tcl,$(TILE_DIR)/eco.log)
	@head -n 4 $(TILE_DIR)/reports/eco.txt
	$(call routed_wires,$(TILE_DIR)/eco,$(KIT_LEF) $(SRAM_LEF))
	$(TILE_ENV) LEVEL_CORNERS=flow/tile/corners.tcl LEVEL_SDC=constraints/rxdsp_tile.sdc IN_DB=$@ ECO_CHECK=1 \
		IN_SPEF=$(TILE_DIR)/eco_rcx.spef $(call layout,flow/eco.tcl,$(TILE_DIR)/eco_check.log)
	@head -n 1 $(TILE_DIR)/reports/eco_check.txt

$(TILE_DIR)/final.stamp: $(TILE_DIR)/eco.odb flow/tile/finish.tcl $(TILE_SETTINGS) $(COMMON) \
		constraints/rxdsp_tile.sdc FORCE
	$(STAMP)
$(TILE_DIR)/final.odb: $(TILE_DIR)/final.stamp
	$(TILE_ENV) IN_DB=$(TILE_DIR)/eco.odb OUT_DB=$@ $(call layout,flow/tile/finish.tcl,$(TILE_DIR)/final.log)
	@cat $(TILE_DIR)/reports/final_timing.txt
$(TILE_DIR)/final.def $(TILE_DIR)/final.v: $(TILE_DIR)/final.odb ;

# The SRAM layout is drawn from its LEF, whose 36 nm pins break the 44 nm M4 minimum length when
# unused, so every stream draws them 44 nm long.
SRAM_PIN_LENGTH := --pin-length 0.044
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
# Keep the sorted cell list and --copy-tree, because either changes the bytes of the released stream.
$(TILE_DIR)/gds.stamp: $(TILE_DIR)/final.def scripts/merge_gds.py $(SRAM_LEF) FORCE
	$(STAMP)
$(TILE_DIR)/final.gds: $(TILE_DIR)/gds.stamp
	$(PYTHON) scripts/merge_gds.py $(TILE_DIR)/final.def $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEF) $(SRAM_LEF) --cells $(sort $(KIT_GDS)) --draw fakeram7_64x256 --copy-tree $(SRAM_PIN_LENGTH) \
		> $(TILE_DIR)/gds.log 2>&1 || { tail -n 20 $(TILE_DIR)/gds.log; exit 1; }
	@tail -n 1 $(TILE_DIR)/gds.log

# Tile views, one corner per session
# abstract-tile writes unmeasured views from placement, for a top that starts before the tile is routed.
# The model writer ignores derates, so each view is measured against the tile's own timing and each
# port is slowed by its optimism plus VIEW_GUARD. The corrected view must read no port more than
# VIEW_TOLERANCE ps better than the tile.
CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_TOLERANCE ?= 0.5
VIEW_GUARD ?= 0.5
TILE_VIEWS := $(TILE_DIR)/views
TILE_VIEW_DB ?= $(TILE_DIR)/final.odb
TILE_VIEW_SPEF := $(TOP_DIR)/flat/rxdsp_tile.spef
views-tile: $(TILE_VIEWS)/rxdsp_tile.lef
abstract-tile:
	$(MAKE) views-tile TILE_VIEW_DB=$(TILE_DIR)/place.odb

# $(call view_arcs,ROLE,CORNER,MODE,OUT,CLOCKS,VARIABLES)
view_arcs = ROLE=$(1) CORNER=$(2) SIGNOFF_MODE=$(3) OUT=$(4) CLOCKS=$(5) $(6) \
	$(call layout,scripts/view_arcs.tcl,$(basename $(4)).log)
# $(call correct_view,CELL,CORNER,RAW,VIEW,ARCS,BLOCK_VARIABLES), one corner
correct_view = for mode in $(VIEW_MODES); do \
		$(call view_arcs,block,$(2),$$mode,$(5)/block_$${mode}_$(2).txt,$(5)/clocks_$${mode}_$(2).txt,$(6)) || exit 1; \
		$(call view_arcs,model,$(2),$$mode,$(5)/raw_$${mode}_$(2).txt,$(5)/clocks_$${mode}_$(2).txt,LIB=$(3) CELL=$(1)) || exit 1; \
	done; \
	$(PYTHON) scripts/view_margin.py check $(foreach m,$(VIEW_MODES),$(5)/block_$(m)_$(2).txt) \
		--model $(foreach m,$(VIEW_MODES),$(5)/raw_$(m)_$(2).txt) --tolerance $(VIEW_TOLERANCE) \
		--report $(5)/raw_check_$(2).txt | tail -n 1; \
	$(PYTHON) scripts/view_margin.py correct $(3) $(4) $(foreach m,$(VIEW_MODES),$(5)/block_$(m)_$(2).txt) \
		--model $(foreach m,$(VIEW_MODES),$(5)/raw_$(m)_$(2).txt) --guard $(VIEW_GUARD) --tolerance $(VIEW_TOLERANCE) \
		--report $(5)/correction_$(2).txt || exit 1; \
	for mode in $(VIEW_MODES); do \
		$(call view_arcs,model,$(2),$$mode,$(5)/model_$${mode}_$(2).txt,$(5)/clocks_$${mode}_$(2).txt,LIB=$(4) CELL=$(1)) || exit 1; \
	done; \
	$(PYTHON) scripts/view_margin.py check $(foreach m,$(VIEW_MODES),$(5)/block_$(m)_$(2).txt) \
		--model $(foreach m,$(VIEW_MODES),$(5)/model_$(m)_$(2).txt) --tolerance $(VIEW_TOLERANCE) \
		--report $(5)/check_$(2).txt

$(TILE_DIR)/abstract.stamp: $(TILE_VIEW_DB) flow/tile/abstract.tcl $(TILE_SETTINGS) constraints/rxdsp_tile.sdc \
		scripts/view_arcs.tcl scripts/view_margin.py $(COMMON) FORCE
	$(STAMP)
ifeq ($(TILE_VIEW_DB),$(TILE_DIR)/final.odb)
$(TILE_VIEWS)/rxdsp_tile.lef: $(TILE_DIR)/abstract.stamp $(TILE_VIEW_SPEF)
	@mkdir -p $(TILE_VIEWS)/raw $(TILE_VIEWS)/arcs
	@for corner in $(CORNERS); do \
		echo "tile views at $$corner from $(TILE_VIEW_DB)"; \
		CORNER=$$corner VIEWS=$(TILE_VIEWS) MODEL=$(TILE_VIEWS)/raw/rxdsp_tile_$$corner.lib SPEF=$(TILE_VIEW_SPEF) \
		IN_DB=$(TILE_VIEW_DB) $(TILE_ENV) \
		$(call layout,flow/tile/abstract.tcl,$(TILE_DIR)/abstract_$$corner.log) || exit 1; \
		$(call correct_view,rxdsp_tile,$$corner,$(TILE_VIEWS)/raw/rxdsp_tile_$$corner.lib,$(TILE_VIEWS)/rxdsp_tile_$$corner.lib,$(TILE_VIEWS)/arcs,LEVEL=rxdsp_tile IN_DB=$(TILE_VIEW_DB) SPEF=$(TILE_VIEW_SPEF) SDC=constraints/rxdsp_tile.sdc) || exit 1; \
	done
else
$(TILE_VIEWS)/rxdsp_tile.lef: $(TILE_DIR)/abstract.stamp
	@mkdir -p $(TILE_VIEWS)
	@for corner in $(CORNERS); do \
		echo "tile views at $$corner from $(TILE_VIEW_DB), not measured or corrected"; \
		CORNER=$$corner VIEWS=$(TILE_VIEWS) MODEL=$(TILE_VIEWS)/rxdsp_tile_$$corner.lib IN_DB=$(TILE_VIEW_DB) $(TILE_ENV) \
		$(call layout,flow/tile/abstract.tcl,$(TILE_DIR)/abstract_$$corner.log) || exit 1; \
	done
endif

# Top layout
TOP_ENV = FLOW_SETTINGS=flow/top/settings.tcl REPORTS=$(TOP_DIR)/reports VIEWS=$(TILE_VIEWS) TOP_OPTIONS=$(TOP_LAYOUT_OPTIONS)
floorplan-top: $(TOP_DIR)/floorplan.odb $(TOP_DIR)/pdn.odb
global-place-top: $(TOP_DIR)/global_place.odb
place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TILE_VIEWS)/rxdsp_tile.lef flow/top/floorplan.tcl $(TOP_SETTINGS) \
		flow/top/channels.tcl $(COMMON) constraints/rxdsp.sdc $(wildcard constraints/pins_*.txt) FORCE
	$(STAMP)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(TOP_ENV) NETLIST=$(TOP_DIR)/synth.v OUT_DB=$@ $(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb flow/top/pdn.tcl $(TOP_SETTINGS) FORCE
	$(STAMP)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/floorplan.odb OUT_DB=$@ $(call layout,flow/top/pdn.tcl,$(TOP_DIR)/pdn.log)

$(TOP_DIR)/global_place.stamp: $(TOP_DIR)/pdn.odb flow/top/global_place.tcl $(TOP_SETTINGS) $(COMMON) \
		constraints/rxdsp.sdc $(TILE_VIEWS)/rxdsp_tile_SS.lib FORCE
	$(STAMP)
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/pdn.odb OUT_DB=$@ $(call layout,flow/top/global_place.tcl,$(TOP_DIR)/global_place.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/global_place.odb flow/top/place.tcl $(TOP_SETTINGS) $(COMMON) \
		constraints/rxdsp.sdc $(TILE_VIEWS)/rxdsp_tile_SS.lib FORCE
	$(STAMP)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/global_place.odb OUT_DB=$@ $(call layout,flow/top/place.tcl,$(TOP_DIR)/place.log)
	@cat $(TOP_DIR)/reports/place_timing.txt

# Top back end
# Every stage reads the tile's timing views, so a new routed tile reruns them. Only the low-power
# top aims its clock arrivals at the published table and trims them after routing.
TOP_AIM := $(if $(filter lp,$(GRADE)),constraints/clock_arrivals.txt flow/top/aim.tcl flow/top/aim_table.tcl)
TOP_TRIM := $(if $(filter lp,$(GRADE)),trim)
TOP_HELPERS := $(TOP_SETTINGS) flow/top/corners.tcl flow/top/clock.tcl flow/top/reports.tcl flow/top/tile_paths.tcl $(COMMON) \
	$(TOP_LAYOUT_OPTIONS) \
	constraints/rxdsp.sdc $(TILE_VIEWS)/rxdsp_tile_SS.lib $(TILE_VIEWS)/rxdsp_tile_FF.lib $(TOP_AIM)
$(TILE_VIEWS)/rxdsp_tile_SS.lib $(TILE_VIEWS)/rxdsp_tile_TT.lib $(TILE_VIEWS)/rxdsp_tile_FF.lib: $(TILE_VIEWS)/rxdsp_tile.lef ;

cts-top: $(TOP_DIR)/cts.odb
test-tree-top: $(TOP_DIR)/test_tree.odb
post-cts-top: $(TOP_DIR)/post_cts.odb
global-route-top: $(TOP_DIR)/global_route.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb flow/top/cts.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/place.odb OUT_DB=$@ $(call layout,flow/top/cts.tcl,$(TOP_DIR)/cts.log)
	@cat $(TOP_DIR)/reports/cts_clock.txt

# Test trees, after the clock gates are placed
$(TOP_DIR)/test_tree.stamp: $(TOP_DIR)/cts.odb flow/top/test_tree.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/test_tree.odb: $(TOP_DIR)/test_tree.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/cts.odb OUT_DB=$@ $(call layout,flow/top/test_tree.tcl,$(TOP_DIR)/test_tree.log)
	@grep 'tree:' $(TOP_DIR)/test_tree.log

$(TOP_DIR)/post_cts.stamp: $(TOP_DIR)/test_tree.odb flow/top/post_cts.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/post_cts.odb: $(TOP_DIR)/post_cts.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/test_tree.odb OUT_DB=$@ $(call layout,flow/top/post_cts.tcl,$(TOP_DIR)/post_cts.log)
	@cat $(TOP_DIR)/reports/post_cts_timing.txt

$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/post_cts.odb flow/top/global_route.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/post_cts.odb OUT_DB=$@ $(call layout,flow/top/global_route.tcl,$(TOP_DIR)/global_route.log)
	@cat $(TOP_DIR)/reports/global_route_timing.txt

$(TOP_DIR)/route.stamp: $(TOP_DIR)/global_route.odb flow/top/route.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/global_route.odb OUT_DB=$@ $(call layout,flow/top/route.tcl,$(TOP_DIR)/route.log)
	@cat $(TOP_DIR)/reports/route_timing.txt

# Top ECO
eco-top: $(TOP_DIR)/eco_hold.odb

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb flow/eco.tcl flow/top/eco.tcl scripts/write_def.tcl scripts/extract_def.tcl \
		$(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(call routed_wires,$(TOP_DIR)/route,$(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef)
	$(TOP_ENV) LEVEL_CORNERS=flow/top/corners.tcl LEVEL_SDC=constraints/rxdsp.sdc ECO_EDITS=flow/top/eco.tcl \
		IN_DB=$(TOP_DIR)/route.odb IN_SPEF=$(TOP_DIR)/route_rcx.spef OUT_DB=$@ $(call layout,flow/eco.tcl,$(TOP_DIR)/eco.log)
	@head -n 4 $(TOP_DIR)/reports/eco.txt
	$(call routed_wires,$(TOP_DIR)/eco,$(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef)

# Hold is repaired at FF with only that corner loaded, as sign-off times it. The recounts at SS,
# FF and both together make no edits and must find no miss.
$(TOP_DIR)/eco_hold.stamp: $(TOP_DIR)/eco.odb flow/eco.tcl flow/top/eco_hold.tcl flow/top/eco_count.tcl \
		flow/top/corners_ss.tcl flow/top/corners_ff.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/eco_hold.odb: $(TOP_DIR)/eco_hold.stamp
	$(TOP_ENV) LEVEL_CORNERS=flow/top/corners_ff.tcl LEVEL_SDC=constraints/rxdsp.sdc ECO_EDITS=flow/top/eco_hold.tcl \
		ECO_NAME=eco_hold IN_DB=$(TOP_DIR)/eco.odb IN_SPEF=$(TOP_DIR)/eco_rcx.spef OUT_DB=$@ \
		$(call layout,flow/eco.tcl,$(TOP_DIR)/eco_hold.log)
	@head -n 4 $(TOP_DIR)/reports/eco_hold.txt
	$(call routed_wires,$(TOP_DIR)/eco_hold,$(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef)
	@for corners in ss ff; do \
		$(TOP_ENV) LEVEL_CORNERS=flow/top/corners_$$corners.tcl LEVEL_SDC=constraints/rxdsp.sdc ECO_EDITS=flow/top/eco_count.tcl \
			ECO_NAME=eco_hold_$$corners IN_DB=$@ ECO_CHECK=1 IN_SPEF=$(TOP_DIR)/eco_hold_rcx.spef \
			$(call layout,flow/eco.tcl,$(TOP_DIR)/eco_hold_$${corners}_check.log) || exit 1; \
		head -n 1 $(TOP_DIR)/reports/eco_hold_$${corners}_check.txt; \
	done
	$(TOP_ENV) LEVEL_CORNERS=flow/top/corners.tcl LEVEL_SDC=constraints/rxdsp.sdc ECO_EDITS=flow/top/eco_count.tcl \
		ECO_NAME=eco_hold_both IN_DB=$@ ECO_CHECK=1 IN_SPEF=$(TOP_DIR)/eco_hold_rcx.spef \
		$(call layout,flow/eco.tcl,$(TOP_DIR)/eco_hold_both_check.log)
	@head -n 1 $(TOP_DIR)/reports/eco_hold_both_check.txt

# Clock arrival trim (low-power top only)
$(TOP_DIR)/trim.stamp: $(TOP_DIR)/eco_hold.odb flow/top/trim.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/trim.odb: $(TOP_DIR)/trim.stamp
	$(TOP_ENV) IN_DB=$(TOP_DIR)/eco_hold.odb IN_SPEF=$(TOP_DIR)/eco_hold_rcx.spef OUT_DB=$@ \
		$(call layout,flow/top/trim.tcl,$(TOP_DIR)/trim.log)
	@cat $(TOP_DIR)/reports/trim.txt

FINAL_INPUT := $(TOP_DIR)/$(or $(TOP_TRIM),eco_hold).odb
$(TOP_DIR)/final.stamp: $(FINAL_INPUT) flow/top/final.tcl $(TOP_HELPERS) FORCE
	$(STAMP)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(TOP_ENV) IN_DB=$(FINAL_INPUT) OUT_DB=$@ $(call layout,flow/top/final.tcl,$(TOP_DIR)/final.log)
	@cat $(TOP_DIR)/reports/final_timing.txt
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

# Top stream
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def scripts/merge_gds.py $(TILE_DIR)/final.gds $(TILE_VIEWS)/rxdsp_tile.lef FORCE
	$(STAMP)
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(PYTHON) scripts/merge_gds.py $(TOP_DIR)/final.def $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef --cells $(KIT_GDS) --blocks $(TILE_DIR)/final.gds \
		--empty fakeram7_64x256 > $(TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/gds.log; exit 1; }
	@tail -n 1 $(TOP_DIR)/gds.log

# Top views, one corner per session
TOP_VIEWS := $(TOP_DIR)/views
views-top: $(TOP_VIEWS)/rxdsp.lef

$(TOP_DIR)/abstract.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/final_rcx.spef flow/top/abstract.tcl constraints/rxdsp.sdc \
		$(CORNERS:%=$(TILE_VIEWS)/rxdsp_tile_%.lib) scripts/view_arcs.tcl scripts/view_margin.py $(COMMON) FORCE
	$(STAMP)
# Corrected as for the tile, with the tile's corrected views inside
$(TOP_VIEWS)/rxdsp.lef: $(TOP_DIR)/abstract.stamp
	@mkdir -p $(TOP_VIEWS)/raw $(TOP_VIEWS)/arcs
	@for corner in $(CORNERS); do \
		echo "top views at $$corner"; \
		CORNER=$$corner TOP_VIEWS=$(TOP_VIEWS) MODEL=$(TOP_VIEWS)/raw/rxdsp_$$corner.lib IN_DB=$(TOP_DIR)/final.odb \
		SPEF=$(TOP_DIR)/final_rcx.spef $(TOP_ENV) \
		$(call layout,flow/top/abstract.tcl,$(TOP_DIR)/abstract_$$corner.log) || exit 1; \
		$(call correct_view,rxdsp,$$corner,$(TOP_VIEWS)/raw/rxdsp_$$corner.lib,$(TOP_VIEWS)/rxdsp_$$corner.lib,$(TOP_VIEWS)/arcs,LEVEL=rxdsp IN_DB=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final_rcx.spef SDC=constraints/rxdsp.sdc TILE_LIB=$(TILE_VIEWS)/rxdsp_tile_$$corner.lib) || exit 1; \
	done

# Flat timing
# The same SPEF files are delivered for chip integration.
FLAT_DIR := $(TOP_DIR)/flat
flat-timing: $(FLAT_DIR)/flat_timing.txt

$(FLAT_DIR)/tile_spef.stamp: $(TILE_DIR)/final.def scripts/extract_def.tcl FORCE
	$(STAMP)
$(FLAT_DIR)/rxdsp_tile.spef: $(FLAT_DIR)/tile_spef.stamp
	@mkdir -p $(FLAT_DIR)
	$(call extract_wires,$(TILE_DIR)/final.def,$@,$(KIT_LEF) $(SRAM_LEF))

$(TOP_DIR)/final_rcx.stamp: $(TOP_DIR)/final.def $(TILE_VIEWS)/rxdsp_tile.lef scripts/extract_def.tcl FORCE
	$(STAMP)
$(TOP_DIR)/final_rcx.spef: $(TOP_DIR)/final_rcx.stamp
	$(call extract_wires,$(TOP_DIR)/final.def,$@,$(KIT_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rxdsp_tile.lef)

$(FLAT_DIR)/flat.stamp: scripts/flat_timing.tcl $(TOP_DIR)/final.v $(TOP_DIR)/final_rcx.spef $(TILE_DIR)/final.v \
		$(FLAT_DIR)/rxdsp_tile.spef constraints/rxdsp.sdc $(TOP_SETTINGS) $(COMMON) FORCE
	$(STAMP)
$(FLAT_DIR)/flat_timing.txt: $(FLAT_DIR)/flat.stamp
	@mkdir -p $(FLAT_DIR)
	@for mode in func shift; do \
		SIGNOFF_MODE=$$mode TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final_rcx.spef \
		TILE_NETLIST=$(TILE_DIR)/final.v TILE_SPEF=$(FLAT_DIR)/rxdsp_tile.spef OUT=$(FLAT_DIR)/flat_$$mode.txt \
		$(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_$$mode.log) || exit 1; \
	done
	cat $(FLAT_DIR)/flat_func.txt $(FLAT_DIR)/flat_shift.txt > $@
	@cat $@

# Tile input budgets (specification, Timing budgets)
# Maximum budgets are checked at SS. Pins where the top takes more than the tile's budget are only
# listed, because the tile's own run overstates their slack, and a negative flat slack fails.
PERIOD_PS := $(shell printf '%s\n' 'source constraints/grade.tcl' 'puts $$clk_period_func' | tclsh)
TILE_BUDGETS ?= $(shell printf '%s\n' 'source constraints/grade.tcl' \
	'puts "functional=$$tile_min_functional scan_in=$$tile_min_scan_in"' | tclsh)
BUDGET_DIR ?= $(FLAT_DIR)/budget
BUDGET_TOP_NETLIST ?= $(TOP_DIR)/final.v
BUDGET_TOP_SPEF ?= $(TOP_DIR)/final_rcx.spef
tile-budget: $(FLAT_DIR)/rxdsp_tile.spef $(BUDGET_TOP_SPEF)
	@mkdir -p $(BUDGET_DIR)
	@for mode in func shift; do for corner in SS FF; do \
		ROLE=tile CORNER=$$corner SIGNOFF_MODE=$$mode IN_DB=$(TILE_DIR)/final.odb SPEF=$(FLAT_DIR)/rxdsp_tile.spef \
		OUT=$(BUDGET_DIR)/tile_$${mode}_$$corner.txt OUT_SETUP=$(BUDGET_DIR)/tile_setup_$$mode.txt \
		$(call layout,scripts/tile_input_budget.tcl,$(BUDGET_DIR)/tile_$${mode}_$$corner.log) || exit 1; \
	done; \
		ROLE=flat SIGNOFF_MODE=$$mode PORTS=$(BUDGET_DIR)/tile_$${mode}_FF.txt TOP_NETLIST=$(BUDGET_TOP_NETLIST) \
		TOP_SPEF=$(BUDGET_TOP_SPEF) TILE_NETLIST=$(TILE_DIR)/final.v TILE_SPEF=$(FLAT_DIR)/rxdsp_tile.spef \
		OUT=$(BUDGET_DIR)/flat_$$mode.txt PORTS_SETUP=$(BUDGET_DIR)/tile_setup_$$mode.txt \
		OUT_SETUP=$(BUDGET_DIR)/flat_setup_$$mode.txt \
		$(call layout,scripts/tile_input_budget.tcl,$(BUDGET_DIR)/flat_$$mode.log) || exit 1; \
	done
	$(PYTHON) scripts/tile_input_budget.py $(BUDGET_DIR)/budget.txt $(addprefix --use ,$(TILE_BUDGETS)) \
		$(foreach mode,func shift,--setup $(mode):SS:$(BUDGET_DIR)/tile_setup_$(mode).txt:$(BUDGET_DIR)/flat_setup_$(mode).txt) \
		$(foreach mode,func shift,$(foreach corner,SS FF,$(mode):$(corner):$(BUDGET_DIR)/tile_$(mode)_$(corner).txt:$(BUDGET_DIR)/flat_$(mode).txt))

# Setup failing case
# It edits the files of the last tile-budget run, so tile-budget must run first.
CASE_TILE ?= u_tile5
CASE_PORT ?= rd_data[7]
.PHONY: tile-budget-case
tile-budget-case:
	@mkdir -p $(BUDGET_DIR)/case
	@awk -v tile=$(CASE_TILE) -v port='$(CASE_PORT)' 'FNR == NR { if ($$1 == port) alone = $$2; next } \
		$$1 == "SS" && $$2 == tile && $$3 == port { if (alone == "") exit 1; $$4 = "-1.00"; found = 1 } \
		{ print } END { if (!found) exit 1 }' $(BUDGET_DIR)/tile_setup_func.txt $(BUDGET_DIR)/flat_setup_func.txt \
		> $(BUDGET_DIR)/case/flat_setup_func.txt || { echo "tile-budget-case: $(CASE_TILE)/$(CASE_PORT) is not in the setup files"; exit 1; }
	@$(PYTHON) scripts/tile_input_budget.py $(BUDGET_DIR)/case/budget.txt $(addprefix --use ,$(TILE_BUDGETS)) \
		--setup func:SS:$(BUDGET_DIR)/tile_setup_func.txt:$(BUDGET_DIR)/case/flat_setup_func.txt \
		--setup shift:SS:$(BUDGET_DIR)/tile_setup_shift.txt:$(BUDGET_DIR)/flat_setup_shift.txt \
		$(foreach mode,func shift,$(foreach corner,SS FF,$(mode):$(corner):$(BUDGET_DIR)/tile_$(mode)_$(corner).txt:$(BUDGET_DIR)/flat_$(mode).txt)) \
		> $(BUDGET_DIR)/case/budget.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "tile-budget-case: the script ended with status $$status"; exit 1; fi
	@grep -qF "FAIL negative flat slack: func SS $(CASE_TILE)/$(CASE_PORT) flat -1.00 ps" $(BUDGET_DIR)/case/budget.txt \
		|| { echo "tile-budget-case: the script did not name $(CASE_TILE)/$(CASE_PORT)"; exit 1; }
	@echo "tile-budget-case: the setup part fails on $(CASE_TILE)/$(CASE_PORT) at -1 ps of flat setup slack and names it, as it must"

# Flat timing and tile budgets after the tree stage (the level must set preroute_check)
# Estimated wires read setup within about 10 ps of extracted ones on this top, while global routes
# read up to 100 ps worse, so the check runs before global routing.
PREROUTE_DIR := $(FLAT_DIR)/preroute
.PHONY: preroute-check
preroute-check: $(TOP_DIR)/post_cts.odb $(FLAT_DIR)/rxdsp_tile.spef
	@mkdir -p $(PREROUTE_DIR)
	@test -f $(TOP_DIR)/post_cts.v -a -f $(TOP_DIR)/post_cts_est_SS.spef \
		|| { echo "preroute-check: the tree stage wrote no netlist or estimated wires (preroute_check unset)"; exit 1; }
	@status=0; for mode in func shift; do \
		SIGNOFF_MODE=$$mode TOP_NETLIST=$(TOP_DIR)/post_cts.v TOP_SPEF=$(TOP_DIR)/post_cts_est_SS.spef \
		TILE_NETLIST=$(TILE_DIR)/final.v TILE_SPEF=$(FLAT_DIR)/rxdsp_tile.spef OUT=$(PREROUTE_DIR)/flat_$$mode.txt \
		$(call layout,scripts/flat_timing.tcl,$(PREROUTE_DIR)/flat_$$mode.log) || status=1; \
	done; \
	cat $(PREROUTE_DIR)/flat_func.txt $(PREROUTE_DIR)/flat_shift.txt 2>/dev/null | grep -v "DFE loop" > $(PREROUTE_DIR)/flat_timing.txt; \
	cat $(PREROUTE_DIR)/flat_timing.txt; \
	$(MAKE) --no-print-directory tile-budget BUDGET_DIR=$(PREROUTE_DIR)/budget BUDGET_TOP_NETLIST=$(TOP_DIR)/post_cts.v \
		BUDGET_TOP_SPEF=$(TOP_DIR)/post_cts_est_SS.spef || status=1; \
	exit $$status

# Quick sign-off of slack, limits and clocks
signoff-top-quick: $(TOP_DIR)/final.gds
	signoff run signoff/$(TOP_LEVEL).toml --only slack,electrical,clocks --out $(TOP_DIR)/signoff_quick

# Whole sign-off of one grade
# Every step runs, and the target fails at the end if any failed.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
# Sign-off takes every core unless SIGNOFF_JOBS is set.
SIGNOFF_JOBS ?=
SIGNOFF_JOBS_FLAG := $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
GRADES := "" 1125
.PHONY: signoff signoff-levels signoff-grades
signoff: signoff-levels

signoff-levels:
	rm -rf $(TILE_DIR) $(TOP_DIR)
	$(MAKE) final-tile views-tile final-top views-top handoff
	@if [ "$(GRADE)" = lp ]; then $(MAKE) --no-print-directory compare-abstract \
		|| { echo "make signoff$(SUFFIX): the abstract is not release 1.5's and may never be listed: stopped"; exit 1; }; fi
	@failed=""; steps=""; \
	signoff run signoff/$(TILE_LEVEL).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(SIGNOFF_DIR)/$(TILE_LEVEL) || failed="$$failed $(TILE_LEVEL)"; \
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(SIGNOFF_DIR)/$(TOP_LEVEL) || failed="$$failed $(TOP_LEVEL)"; \
	for step in flat-timing tile-budget scan-shift xcheck checks $(if $(filter compact lp,$(GRADE)),check-guard-case) \
		$(if $(filter lp,$(GRADE)),tile-budget-case power-classes power-classes-case compare-arrival compare-dropin-case \
		signoff-verdict-case); do \
		$(MAKE) $$step SLVT_NETLISTS="$(TILE_DIR)/final.def $(TOP_DIR)/final.def"; \
		steps="$$steps $$step=$$?"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff$(SUFFIX): sign-off failed:$$failed"; fi; \
	$(PYTHON) scripts/project_verdict.py --label "make signoff$(SUFFIX)" --level $(TOP_LEVEL) --pending signoff/pending \
		--never compare-abstract $(if $(filter --release,$(SIGNOFF_FLAGS)),--release) $$steps || exit 1; \
	if [ -n "$$failed" ]; then exit 1; fi

# Verdict cases on made-up rows, for the verdict script and the sign-off command
# The command runs in a linked copy of the root whose signoff/pending holds the case's rows. A
# clean clone has nothing for lock to compare, so design runs beside it to give the command
# something to judge.
VERDICT_CASES := $(BUILD)/verdict_cases
VERDICT_ROOT ?= $(VERDICT_CASES)/root
VERDICT_CHECKS ?= lock,design
VERDICT_JOBS ?= 4
# Release 1.5's ECO levels stay in signoff/ for their own commit and are left out.
SIGNOFF_LEVELS := $(filter-out %_layout %_shared %.limits %_eco1,$(basename $(notdir $(wildcard signoff/*.toml))))
verdict = $(PYTHON) scripts/project_verdict.py --label case --level rxdsp_lp --pending $(VERDICT_CASES)/$(1) \
	--never compare-abstract $(2) > $(VERDICT_CASES)/$(3).txt
.PHONY: signoff-verdict-case
signoff-verdict-case: scripts/project_verdict.py
	@rm -rf $(VERDICT_CASES) $(VERDICT_ROOT) && mkdir -p $(VERDICT_CASES) $(VERDICT_ROOT)/signoff $(VERDICT_ROOT)/tb
	@printf 'rxdsp_lp:goals:bench_x  made-up row of the case\nrxdsp_lp.compare-arrival  clk 6.1 ps late at SS (made-up row of the case)\n' \
		> $(VERDICT_CASES)/arrival
	@printf 'rxdsp_lp.compare-abstract  made-up row of the case\n' > $(VERDICT_CASES)/abstract
	@printf 'rxdsp_lp:compare-arrival  clk 6.1 ps late at SS (made-up row of the case)\n' > $(VERDICT_CASES)/colon
	@$(call verdict,arrival,--release compare-abstract=0 compare-arrival=1 flat-timing=0,release) \
		&& { echo "signoff-verdict-case: --release passed with a listed row"; exit 1; } || true
	@grep -q "^case: OPEN" $(VERDICT_CASES)/release.txt
	@$(call verdict,arrival,compare-abstract=0 compare-arrival=1 flat-timing=0,open) \
		|| { echo "signoff-verdict-case: a listed row failed the target without --release"; exit 1; }
	@grep -q "^case: OPEN" $(VERDICT_CASES)/open.txt
	@$(call verdict,abstract,compare-abstract=1 compare-arrival=0,abstract) \
		&& { echo "signoff-verdict-case: a listed compare-abstract passed"; exit 1; } || true
	@grep -q "may never be listed" $(VERDICT_CASES)/abstract.txt
	@$(call verdict,arrival,compare-abstract=0 compare-arrival=0,stale) \
		&& { echo "signoff-verdict-case: a row under a passing step passed"; exit 1; } || true
	@grep -q "passed: remove the row" $(VERDICT_CASES)/stale.txt
	@$(call verdict,none,compare-abstract=0 compare-arrival=0 flat-timing=1,unlisted) \
		&& { echo "signoff-verdict-case: an unlisted failure passed"; exit 1; } || true
	@grep -q "^case: FAIL: failed: flat-timing" $(VERDICT_CASES)/unlisted.txt
	@$(call verdict,colon,compare-abstract=0 compare-arrival=1,colon) \
		&& { echo "signoff-verdict-case: a project step in the sign-off command's form passed"; exit 1; } || true
	@grep -q "in the sign-off command's form" $(VERDICT_CASES)/colon.txt
	@for entry in $$(ls -A | grep -v -x -e .git -e build -e signoff -e tb); do ln -s $(CURDIR)/$$entry $(VERDICT_ROOT)/$$entry; done
	@ln -s $(abspath $(BUILD)) $(VERDICT_ROOT)/build
	@for file in signoff/* tb/*; do [ "$${file##*/}" = pending ] || ln -s $(CURDIR)/$$file $(VERDICT_ROOT)/$$file; done
	@cp $(VERDICT_CASES)/arrival $(VERDICT_ROOT)/signoff/pending
	@cd $(VERDICT_ROOT) && printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(VERDICT_JOBS) -I{} sh -c \
		'signoff run signoff/{}.toml --only $(VERDICT_CHECKS) -j 1 --out $(abspath $(VERDICT_CASES))/lock_{} \
		> $(abspath $(VERDICT_CASES))/lock_{}.txt 2>&1 || echo "signoff-verdict-case: --only $(VERDICT_CHECKS) failed at {}"'
	@for level in $(SIGNOFF_LEVELS); do grep -h "^\(PASS\|N/A\|FAIL\) *lock\|^SIGNOFF" $(VERDICT_CASES)/lock_$$level.txt; done \
		| tee $(VERDICT_CASES)/lock.txt
	@test $$(grep -c "^SIGNOFF PARTIAL" $(VERDICT_CASES)/lock.txt) -eq $(words $(SIGNOFF_LEVELS)) \
		|| { echo "signoff-verdict-case: the sign-off command did not take the list at every level"; exit 1; }
	@cp $(VERDICT_CASES)/colon $(VERDICT_ROOT)/signoff/pending
	@cd $(VERDICT_ROOT) && signoff run signoff/rxdsp_lp.toml --only lock -j 1 --out $(abspath $(VERDICT_CASES))/lock_colon \
		> $(VERDICT_CASES)/lock_colon.txt 2>&1; test $$? -eq 2 \
		|| { echo "signoff-verdict-case: the sign-off command took a project step in its own form"; exit 1; }
	@grep -q "^SIGNOFF ERROR: signoff/pending: rxdsp_lp:compare-arrival must name one check" $(VERDICT_CASES)/lock_colon.txt
	@echo "signoff-verdict-case: the sign-off command takes the list at $(words $(SIGNOFF_LEVELS)) levels and stops on a project step in its own form; the verdict is OPEN with a listed row (exit 1 with --release, 0 without) and FAIL on a listed compare-abstract, a stale row, an unlisted failure and a colon key, as it must"

signoff-grades:
	@failed=""; for grade in $(GRADES); do \
		$(MAKE) signoff GRADE=$$grade || failed="$$failed $${grade:-1062}"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-grades: failed:$$failed"; exit 1; fi; \
	echo "make signoff-grades: both grades passed every step"

# Layout reports from the final layouts
ANALYSIS := $(BUILD)/analysis$(SUFFIX)
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
.PHONY: layout-reports sram-paths images congestion-tile
layout-reports:
	@mkdir -p $(ANALYSIS)
	@for corner in SS FF; do \
		CORNER=$$corner $(call layout,scripts/clock_groups.tcl,$(ANALYSIS)/clock_groups_$$corner.log) || exit 1; \
	done
	@CORNER=SS $(call layout,scripts/test_trees.tcl,$(ANALYSIS)/test_trees_SS.log)
	@$(MAKE) --no-print-directory sram-paths
	@for level in rxdsp rxdsp_tile; do \
		LEVEL=$$level $(call layout,scripts/hold_buffers.tcl,$(ANALYSIS)/hold_buffers_$$level.log) || exit 1; \
		LEVEL=$$level $(call layout,scripts/worst_paths.tcl,$(ANALYSIS)/worst_paths_$$level.log) || exit 1; \
	done
	$(PYTHON) scripts/placed_cells.py --top $(TOP_DIR)/final.def --tile $(TILE_DIR)/final.def --out $(ANALYSIS)/placed_cells.txt
	$(PYTHON) scripts/ir_drop.py --levels $(TOP_LEVEL) $(TILE_LEVEL) --out $(ANALYSIS)/ir_drop.txt
	$(PYTHON) scripts/dfe_loop.py --report $(FLAT_DIR)/flat_timing.txt --netlists $(TOP_DIR)/final.v $(TILE_DIR)/final.v \
		--out $(ANALYSIS)/dfe_loop.txt
	@ls $(ANALYSIS)/*.txt

# Top clock paths by stage, SS and FF
# Release 1.5's top is the reference of the arrival table. Its database is built by make eco at
# commit 894b8bc and read from REFERENCE_TOP.
CLOCK_PATHS := $(ANALYSIS)/clock_paths
REFERENCE_TOP ?= $(BUILD)/rxdsp_eco1
.PHONY: clock-paths
$(REFERENCE_TOP)/final_rcx.spef: $(REFERENCE_TOP)/final.def
	$(call extract_wires,$<,$@,$(KIT_LEF) $(SRAM_LEF) $(BUILD)/rxdsp_tile/views/rxdsp_tile.lef)
clock-paths: $(REFERENCE_TOP)/final_rcx.spef $(TOP_DIR)/final_rcx.spef
	@mkdir -p $(CLOCK_PATHS)
	@for corner in SS FF; do \
		for entry in "1.5 $(REFERENCE_TOP)/final.odb $(REFERENCE_TOP)/final_rcx.spef $(BUILD)/rxdsp_tile/views" \
			"tree $(TOP_DIR)/cts.odb placement $(TILE_VIEWS)" \
			"routed $(TOP_DIR)/eco_hold.odb $(TOP_DIR)/eco_hold_rcx.spef $(TILE_VIEWS)" \
			"final $(TOP_DIR)/final.odb $(TOP_DIR)/final_rcx.spef $(TILE_VIEWS)"; do \
			set -- $$entry; \
			CORNER=$$corner IN_DB=$$2 SPEF=$$3 TILE_LIB=$$4/rxdsp_tile_$$corner.lib OUT=$(CLOCK_PATHS)/$$1_$$corner.tsv \
			$(TOP_ENV) $(call layout,scripts/clock_paths.tcl,$(CLOCK_PATHS)/$$1_$$corner.log) || exit 1; \
		done; \
	done
	$(PYTHON) scripts/clock_paths.py $(foreach stage,1.5 tree routed final,--layout $(stage) $(CLOCK_PATHS)/$(stage)_SS.tsv \
		$(CLOCK_PATHS)/$(stage)_FF.tsv) --out $(CLOCK_PATHS)/clock_paths.txt

# Tile SRAM paths
sram-paths:
	@mkdir -p $(ANALYSIS)
	@rm -f $(ANALYSIS)/sram_paths.txt
	@for mode in func shift; do for corner in SS FF; do \
		SIGNOFF_MODE=$$mode CORNER=$$corner \
		$(call layout,scripts/sram_paths.tcl,$(ANALYSIS)/sram_paths_$${mode}_$$corner.log) || exit 1; \
	done; done
	@cat $(ANALYSIS)/sram_paths.txt

# Tile congestion map
OPENROAD_GUI ?= openroad
congestion-tile: $(TILE_DIR)/global_route.odb
	@mkdir -p $(BUILD)/images$(SUFFIX)
	IN_DB=$< OUT_DEF=$(TILE_DIR)/global_route.def $(call layout,scripts/write_def.tcl,$(TILE_DIR)/global_route_def.log)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg LEFS='$(KIT_LEF) $(SRAM_LEF)' \
		IN_DEF=$(TILE_DIR)/global_route.def FLOW_SETTINGS=flow/tile/settings.tcl OUT_CSV=$(TILE_DIR)/reports/congestion_map.csv \
		$(OPENROAD_GUI) -gui -no_splash scripts/congestion_map.tcl > $(TILE_DIR)/congestion_map.log 2>&1 \
		|| { tail -n 20 $(TILE_DIR)/congestion_map.log; exit 1; }
	$(PYTHON) scripts/congestion_image.py $(TILE_DIR)/reports/congestion_map.csv $(TILE_DIR)/global_route.def \
		$(BUILD)/images$(SUFFIX)/$(TILE_LEVEL)_congestion.png --lef $(SRAM_LEF)

images:
	$(PYTHON_KLAYOUT) scripts/floorplan_image.py --top-def $(TOP_DIR)/final.def --tile-def $(TILE_DIR)/final.def \
		--tile-lef $(TILE_VIEWS)/rxdsp_tile.lef --out $(BUILD)/images$(SUFFIX)

# Power by cell class
TILE_POWER_DIR ?= $(SIGNOFF_DIR)/$(TILE_LEVEL)/power
TOP_POWER_DIR ?= $(SIGNOFF_DIR)/$(TOP_LEVEL)/power
TILE_DEF ?= $(TILE_DIR)/final.def
TOP_DEF ?= $(TOP_DIR)/final.def
POWER_CASE_DIR ?= $(BUILD)/flow-scratch
.PHONY: power-classes power-classes-case
power-classes:
	@mkdir -p $(ANALYSIS)
	$(PYTHON) scripts/power_classes.py --instances $(TILE_POWER_DIR)/instances.tsv --def $(TILE_DEF) --level tile \
		--out $(ANALYSIS)/power_classes_$(TILE_LEVEL).txt --json $(ANALYSIS)/power_classes_$(TILE_LEVEL).json
	$(PYTHON) scripts/power_classes.py --instances $(TOP_POWER_DIR)/instances.tsv --def $(TOP_DEF) --level top \
		--out $(ANALYSIS)/power_classes_$(TOP_LEVEL).txt --json $(ANALYSIS)/power_classes_$(TOP_LEVEL).json

# Unknown cell case
power-classes-case:
	@mkdir -p $(POWER_CASE_DIR)
	@awk -v OFS='\t' '{ print } NR == 2 { print "u_mystery", "MYSTERY_CELL", 1e-6, 1e-6, 1e-9, 2.001e-6 }' \
		$(TILE_POWER_DIR)/instances.tsv > $(POWER_CASE_DIR)/unknown_cell.tsv
	@$(PYTHON) scripts/power_classes.py --instances $(POWER_CASE_DIR)/unknown_cell.tsv --def $(TILE_DEF) --level tile \
		--out $(POWER_CASE_DIR)/unknown_cell.txt > $(POWER_CASE_DIR)/unknown_cell.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "power-classes-case: the script ended with status $$status"; exit 1; fi
	@grep -q "u_mystery is a MYSTERY_CELL" $(POWER_CASE_DIR)/unknown_cell.log \
		|| { echo "power-classes-case: the script did not name u_mystery"; exit 1; }
	@echo "power-classes-case: the script stops on a cell of no class and names it, as it must"

# Checks
TILE_CHECK_DB ?= $(TILE_DIR)/place.odb
TOP_CHECK_DB ?= $(TOP_DIR)/place.odb
CHECK = scripts/check_layout.tcl
checks: check-tile check-top check-slvt check-cases check-register-names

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

# SLVT share
SLVT_NETLISTS ?= $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v $(wildcard $(TILE_DIR)/place.def $(TOP_DIR)/place.def)
check-slvt: $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLISTS)

# Layout check failing cases
check-cases: $(TILE_DIR)/floorplan.odb
	@mkdir -p $(BUILD)/flow-scratch
	@if $(call layout_check,$(CHECK),$(BUILD)/flow-scratch/check_bad_settings.log,CHECK_LEVEL=tile \
		CHECK_STAGE=floorplan CHECK_SETTINGS=tests/cases/tile_bad_settings.tcl CHECK_DB=$(TILE_DIR)/floorplan.odb); \
		then echo "check-cases: the check passed wrong settings"; exit 1; fi
	@grep -q "FAIL  $(if $(filter compact,$(GRADE)),standard-cell rows sized for 65%,starting utilization is 60%)" \
		$(BUILD)/flow-scratch/check_bad_settings.log
	@grep -q "FAIL  tile signals route up to M6" $(BUILD)/flow-scratch/check_bad_settings.log
	@if $(call layout_check,$(CHECK),$(BUILD)/flow-scratch/check_missing.log,CHECK_LEVEL=tile \
		CHECK_STAGE=placed CHECK_SETTINGS=flow/tile/settings.tcl CHECK_DB=$(BUILD)/flow-scratch/missing.odb); \
		then echo "check-cases: the check passed without a database"; exit 1; fi
ifeq ($(GRADE),compact)
	@$(TILE_ENV) FLOW_SETTINGS=tests/cases/tile_compact_bad_outline.tcl NETLIST=$(TILE_DIR)/synth.v \
		OUT_DB=$(BUILD)/flow-scratch/compact_bad_outline.odb \
		$(call layout,flow/tile/floorplan.tcl,$(BUILD)/flow-scratch/compact_bad_outline_floorplan.log)
	@if $(call layout_check,$(CHECK),$(BUILD)/flow-scratch/check_compact_bad_outline.log,CHECK_LEVEL=tile \
		CHECK_STAGE=floorplan CHECK_SETTINGS=flow/tile/settings.tcl CHECK_DB=$(BUILD)/flow-scratch/compact_bad_outline.odb); \
		then echo "check-cases: the check passed the compact tile on the released outline"; exit 1; fi
	@grep -q "FAIL  starting utilization 0.4[0-9]* of the standard-cell rows" $(BUILD)/flow-scratch/check_compact_bad_outline.log
	@echo "check-cases: the check fails the compact tile on an outline that breaks its rule, as it must"
endif
	@echo "check-cases: the check fails on wrong settings and on a missing database, as it must"

# Grid study of the compact top
GRID_VARIANTS ?= v1 v2 v3 v4
GRID_TILE_MW ?= 21.61
GRID_STUDY := $(BUILD)/grid-study
grid-study: $(TOP_DIR)/route.odb
	@mkdir -p $(GRID_STUDY)
	IN_DB=$< OUT_DB=$(GRID_STUDY)/stripped.odb $(call layout,scripts/strip_grid.tcl,$(GRID_STUDY)/strip.log)
	@for v in $(GRID_VARIANTS); do \
		FLOW_SETTINGS=runs/grid-study/$$v.tcl IN_DB=$(GRID_STUDY)/stripped.odb OUT_DB=$(GRID_STUDY)/$$v.odb \
			$(call layout,flow/top/pdn.tcl,$(GRID_STUDY)/$${v}_pdn.log) || exit 1; \
		IN_DB=$(GRID_STUDY)/$$v.odb OUT_DEF=$(GRID_STUDY)/$$v.def \
			$(call layout,scripts/write_def.tcl,$(GRID_STUDY)/$${v}_def.log) || exit 1; \
		$(PYTHON) scripts/bump_sources.py $(GRID_STUDY)/$$v.def --pattern columns > $(GRID_STUDY)/$$v.sources || exit 1; \
		$(PYTHON) scripts/grid_study.py $(GRID_STUDY)/$$v.def $(GRID_STUDY)/$$v.sources $(GRID_STUDY)/$$v.toml \
			--tile-mw $(GRID_TILE_MW) || exit 1; \
		signoff run $(GRID_STUDY)/$$v.toml --only power,ir -j 4 --out $(GRID_STUDY)/$$v > $(GRID_STUDY)/$$v.log || exit 1; \
		$(PYTHON) -c "import json, sys; f = json.load(open(sys.argv[1]))['figures']; print(sys.argv[2], f['ir_drop_pct'])" $(GRID_STUDY)/$$v/report.json $$v; \
	done

# DRC coverage draws
# Each draw gets its own folder, because a sign-off run empties its folder.
DRAWS_DIR := $(BUILD)/drc-draws
DRAW_LEVEL ?= $(TILE_LEVEL)
DRAW_SEEDS ?= 1 2 3 4
DRAW_THREADS ?= 3
DRAW_JOBS ?= 4
DRAW_LEFS = $(SRAM_LEF) $(wildcard $(BUILD)/$(patsubst rxdsp%,rxdsp_tile%,$(DRAW_LEVEL))/final.def)
.PHONY: drc-draw drc-draws drc-coverage drc-whole-run
drc-draws:
	@mkdir -p $(DRAWS_DIR)/$(DRAW_LEVEL)
	@printf '%s\n' $(DRAW_SEEDS) | xargs -P $(DRAW_JOBS) -I{} $(MAKE) --no-print-directory drc-draw DRAW_SEED={}

drc-draw:
	@mkdir -p $(DRAWS_DIR)/$(DRAW_LEVEL)
	@start=$$(date +%s); \
	signoff run signoff/$(DRAW_LEVEL).toml --only drc --seed $(DRAW_SEED) -j $(DRAW_THREADS) \
		--out $(DRAWS_DIR)/$(DRAW_LEVEL)/seed$(DRAW_SEED) > $(DRAWS_DIR)/$(DRAW_LEVEL)/seed$(DRAW_SEED).log 2>&1; \
	status=$$?; wall=$$(( $$(date +%s) - start )); \
	$(PYTHON_KLAYOUT) scripts/drc_coverage.py draw $(DRAWS_DIR)/$(DRAW_LEVEL)/seed$(DRAW_SEED) --level $(DRAW_LEVEL) \
		--seed $(DRAW_SEED) --threads $(DRAW_THREADS) --wall $$wall --def $(BUILD)/$(DRAW_LEVEL)/final.def || exit 1; \
	exit $$status

# Whole-run windows, taken before the folder is emptied again
drc-whole-run:
	@mkdir -p $(DRAWS_DIR)/$(DRAW_LEVEL)
	$(PYTHON_KLAYOUT) scripts/drc_coverage.py draw $(SIGNOFF_DIR)/$(DRAW_LEVEL) --level $(DRAW_LEVEL) --seed 0 \
		--threads 0 --def $(BUILD)/$(DRAW_LEVEL)/final.def --keep
	cp $(SIGNOFF_DIR)/$(DRAW_LEVEL).json $(DRAWS_DIR)/$(DRAW_LEVEL)/seed0.json

drc-coverage:
	$(PYTHON_KLAYOUT) scripts/drc_coverage.py table $(wildcard $(DRAWS_DIR)/$(DRAW_LEVEL)/seed*.json) --level $(DRAW_LEVEL) \
		--def $(BUILD)/$(DRAW_LEVEL)/final.def --lef $(DRAW_LEFS) --out $(DRAWS_DIR)/$(DRAW_LEVEL)/coverage.txt

# ECO guard failing case
check-guard-case: $(TOP_DIR)/eco_hold.odb
	@mkdir -p $(BUILD)/flow-scratch
	@if $(call layout_check,flow/eco.tcl,$(BUILD)/flow-scratch/guard_case.log,$(TOP_ENV) \
		FLOW_SETTINGS=tests/cases/top_guard_out_of_reach.tcl LEVEL_CORNERS=flow/top/corners_ss.tcl \
		LEVEL_SDC=constraints/rxdsp.sdc ECO_EDITS=flow/top/eco_count.tcl ECO_NAME=guard_case IN_DB=$< ECO_CHECK=1 \
		IN_SPEF=$(TOP_DIR)/eco_hold_rcx.spef) > /dev/null; then echo "check-guard-case: the count passed"; exit 1; fi
	@grep -q "endpoints behind delay cells below 1000 ps of setup" $(BUILD)/flow-scratch/guard_case.log
	@echo "check-guard-case: the ECO's count fails when the guard's setup is out of reach, as it must"

# Continuous integration
ci-flow:
	$(MAKE) synth-tile synth-top global-place-tile
	$(MAKE) check-tile TILE_CHECK_DB=$(TILE_DIR)/global_place.odb
	$(MAKE) check-slvt SLVT_NETLISTS="$(TILE_DIR)/synth.v $(TOP_DIR)/synth.v"
	$(MAKE) check-cases

clean-flow:
	rm -rf $(TILE_DIR) $(TOP_DIR)

FORCE:
include handoff.mk
include formal/proof.mk
