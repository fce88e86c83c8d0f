# TILE STAGES
# Each stage reruns when the content of its inputs changes: a stamp file holds their SHA-256
# sums and is rewritten only when these differ, so make's dates follow content.

TILE := hash_tile
TILE_BUILD := build/$(TILE)
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_VIEWS := $(TILE_BUILD)/views
TILE_THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

TILE_RTL := rtl/hash_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/$(TILE).sv
TILE_FUNC_SDC := constraints/$(TILE).func.sdc
TILE_FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
TILE_SETUP := flow/$(TILE)/setup.tcl $(TILE_FLOW_LIB) $(TILE_FUNC_SDC)

TILE_MODE_VIEWS := $(foreach corner,SS TT FF,$(TILE_VIEWS)/$(TILE)_modes_$(corner).lib)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-abstract tile-stamps

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb $(TILE_REPORTS)/placed.png
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-eco: $(TILE_BUILD)/5_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(TILE_REPORTS)/final.png
tile-abstract: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_SS.lib $(TILE_VIEWS)/$(TILE)_TT.lib $(TILE_VIEWS)/$(TILE)_FF.lib \
  $(TILE_MODE_VIEWS)

# tile_stamp: the recipe of a stamp file, whose prerequisites are the inputs it sums, and
# STAMP_TEXT, the tool options that a stage takes from here
define tile_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out tile-stamps,$^) > $@.new
	$(if $(STAMP_TEXT),@echo '$(STAMP_TEXT)' >> $@.new)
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

# CLOCK TREE AND TIMING REPAIR
# The tree builder's own bounds: skew under the tile's 60 ps and the 47.6 ps that port
# registers may lie from the mean, and a leaf slew that keeps clock pins under 60 ps at TT.
TILE_CTS_ARGS := -max_skew 40 -max_slew 50

$(TILE_BUILD)/4_cts.sha: private STAMP_TEXT = CTS_ARGS $(TILE_CTS_ARGS)
$(TILE_BUILD)/4_cts.sha: $(TILE_BUILD)/3_place.odb flow/$(TILE)/cts.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/4_cts.def &: $(TILE_BUILD)/4_cts.sha
	CTS_ARGS="$(TILE_CTS_ARGS)" \
	$(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/4_cts.log flow/$(TILE)/cts.tcl

# GLOBAL AND DETAILED ROUTE
$(TILE_BUILD)/5_route.sha: $(TILE_BUILD)/4_cts.odb flow/$(TILE)/route.tcl flow/stages/route.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.def &: $(TILE_BUILD)/5_route.sha
	$(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/5_route.log flow/$(TILE)/route.tcl

# ECO ON THE ROUTED TILE
# It repairs what setup and hold miss on extracted wires and routes the changes again; with
# nothing to repair its database equals the routed one.
$(TILE_BUILD)/5_eco.sha: $(TILE_BUILD)/5_route.odb flow/$(TILE)/eco.tcl flow/stages/eco.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_BUILD)/5_eco.odb $(TILE_BUILD)/5_eco.def &: $(TILE_BUILD)/5_eco.sha
	$(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/5_eco.log flow/$(TILE)/eco.tcl

# FINAL DATABASE, NETLISTS AND PARASITICS
TILE_FINAL := $(foreach ext,odb def v phys.v,$(TILE_BUILD)/6_final.$(ext)) \
  $(foreach corner,SS TT FF,$(TILE_BUILD)/6_final_$(corner).spef)

$(TILE_BUILD)/6_final.sha: $(TILE_BUILD)/5_eco.odb flow/$(TILE)/final.tcl flow/stages/final.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_FINAL) &: $(TILE_BUILD)/6_final.sha
	$(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/6_final.log flow/$(TILE)/final.tcl

# GDS
# KLayout merges the routed DEF with the cells' layouts of both thresholds.
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def flow/lib/gds_merge.py
	$(PYTHON_EXE) flow/lib/gds_merge.py --tech $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R,--lef $(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach vt,L R,--cells $(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --def $< --out $@ > $(TILE_REPORTS)/6_final_gds.log 2>&1

$(TILE_REPORTS)/final.png: $(TILE_BUILD)/6_final.def flow/lib/picture.tcl flow/lib/kit.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/6_final.def PICTURE_PNG=$(abspath $@) \
	$(OPENROAD) -no_init -no_splash -threads $(TILE_THREADS) -exit flow/lib/picture.tcl > $(TILE_REPORTS)/final_picture.log 2>&1
	test -s $@

# ABSTRACT
# One session for each corner, from the final database and its extracted wires.
$(TILE_BUILD)/abstract.sha: $(TILE_BUILD)/6_final.odb $(foreach corner,SS TT FF,$(TILE_BUILD)/6_final_$(corner).spef) \
  flow/$(TILE)/abstract.tcl $(TILE_SETUP) tile-stamps
	$(tile_stamp)

$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_SS.lib &: $(TILE_BUILD)/abstract.sha
	VIEW_CORNER=SS $(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/abstract_SS.log flow/$(TILE)/abstract.tcl

$(TILE_VIEWS)/$(TILE)_FF.lib: $(TILE_BUILD)/abstract.sha
	VIEW_CORNER=FF $(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/abstract_FF.log flow/$(TILE)/abstract.tcl

$(TILE_VIEWS)/$(TILE)_TT.lib: $(TILE_BUILD)/abstract.sha
	VIEW_CORNER=TT $(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/abstract_TT.log flow/$(TILE)/abstract.tcl

# The views of both modes, for sign-off and hand-off, leave scan_en free. The top's layout reads
# the functional views above.
$(TILE_MODE_VIEWS): $(TILE_VIEWS)/$(TILE)_modes_%.lib: $(TILE_BUILD)/abstract.sha
	VIEW_CORNER=$* VIEW_SET=modes $(LAYPNR) -threads $(TILE_THREADS) -no_splash -exit -log $(TILE_REPORTS)/abstract_modes_$*.log flow/$(TILE)/abstract.tcl
