# TILE STAGES
# Each stage reruns when the content of its inputs changes: a stamp file holds their SHA-256
# sums and is rewritten only when these differ, so make's dates follow content.

TILE := hash_tile
TILE_BUILD := build/$(TILE)
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_VIEWS := $(TILE_BUILD)/views
TILE_THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

TILE_RTL := rtl/hash_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/$(TILE).sv
TILE_FUNC_SDC := constraints/$(TILE).func.sdc
TILE_FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
TILE_SETUP := flow/$(TILE)/setup.tcl $(TILE_FLOW_LIB) $(TILE_FUNC_SDC)

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-stamps

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb $(TILE_REPORTS)/placed.png
tile-abstract: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_SS.lib $(TILE_VIEWS)/$(TILE)_TT.lib $(TILE_VIEWS)/$(TILE)_FF.lib

# tile_stamp: the recipe of a stamp file, whose prerequisites are the inputs it sums
define tile_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out tile-stamps,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(TILE_BUILD)/1_synth.sha: tools/synth.tcl $(TILE_RTL) $(TILE_FUNC_SDC) flow/lib/kit.tcl tile-stamps
	$(tile_stamp)

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.sha
	@mkdir -p $(TILE_REPORTS)
	rm -rf $(TILE_BUILD)/synth_stages
	SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_FUNC_SDC) SYNTH_OUT=$@ \
	SYNTH_STAGES=$(TILE_BUILD)/synth_stages SYNTH_THREADS=$(TILE_THREADS) \
	$(GATESYN) tools/synth.tcl > $(TILE_REPORTS)/1_synth.log 2>&1

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(TILE_BUILD)/2_floorplan.sha: $(TILE_BUILD)/1_synth.v flow/$(TILE)/floorplan.tcl flow/$(TILE)/pdn.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.def &: $(TILE_BUILD)/2_floorplan.sha
	$(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/2_floorplan.log flow/$(TILE)/floorplan.tcl

# PLACEMENT, SCAN STITCHING AND TIMING REPAIR
$(TILE_BUILD)/3_place.sha: $(TILE_BUILD)/2_floorplan.odb flow/$(TILE)/place.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.def &: $(TILE_BUILD)/3_place.sha
	$(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/3_place.log flow/$(TILE)/place.tcl

$(TILE_REPORTS)/placed.png: $(TILE_BUILD)/3_place.def flow/lib/picture.tcl flow/lib/kit.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/3_place.def PICTURE_PNG=$(abspath $@) \
	$(OPENROAD) -no_init -no_splash -threads $(TILE_THREADS) -exit flow/lib/picture.tcl > $(TILE_REPORTS)/placed_picture.log 2>&1

# ABSTRACT
# One session for each corner.
$(TILE_BUILD)/abstract.sha: $(TILE_BUILD)/3_place.odb flow/$(TILE)/abstract.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_SS.lib &: $(TILE_BUILD)/abstract.sha
	VIEW_CORNER=SS $(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/abstract_SS.log flow/$(TILE)/abstract.tcl

$(TILE_VIEWS)/$(TILE)_FF.lib: $(TILE_BUILD)/abstract.sha
	VIEW_CORNER=FF $(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/abstract_FF.log flow/$(TILE)/abstract.tcl

$(TILE_VIEWS)/$(TILE)_TT.lib: $(TILE_BUILD)/abstract.sha
	VIEW_CORNER=TT $(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/abstract_TT.log flow/$(TILE)/abstract.tcl
