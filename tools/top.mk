# TOP STAGES
# Each stage reruns when the content of its inputs changes: a stamp file holds their SHA-256
# sums and is rewritten only when these differ, so make's dates follow content.

TOP := hash_complex
TOP_BUILD := build/$(TOP)
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SYNTH_THREADS ?= 4
TOP_PNR_THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

TOP_RTL := rtl/hash_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/sram_*.sv)) \
  $(filter-out rtl/hash_pkg.sv rtl/$(TOP).sv,$(sort $(wildcard rtl/hash_*.sv))) rtl/$(TOP).sv
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
TOP_SETUP := flow/$(TOP)/setup.tcl flow/$(TOP)/procs.tcl $(TOP_FLOW_LIB) $(TOP_FUNC_SDC)
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_SRAMS := fakeregfile_64x64 fakeregfile_128x64
TOP_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lib/NLDM/$(sram).lib)
TOP_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lef/$(sram).lef)
# The layout reads the tile's functional views. It is timed in the functional mode alone, and
# release 1.1's top must rebuild from these exact files. Sign-off reads the views of both modes.
TOP_TILE_VIEWS := build/hash_tile/views/hash_tile.lef build/hash_tile/views/hash_tile_SS.lib \
  build/hash_tile/views/hash_tile_FF.lib

.PHONY: top-synth top-floorplan top-place top-groute top-cts top-route top-eco top-final top-stamps

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_REPORTS)/placed.png
top-groute: $(TOP_REPORTS)/4_groute_overflow.rpt
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_eco.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_REPORTS)/final.png

# top_stamp: the recipe of a stamp file, whose prerequisites are the inputs it sums
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out top-stamps,$^) > $@.new
	$(if $(STAMP_TEXT),@echo '$(STAMP_TEXT)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# The tiles stay black boxes here, so the top synthesizes while the tile is laid out.
$(TOP_BUILD)/1_synth.sha: tools/synth.tcl $(TOP_RTL) $(TOP_FUNC_SDC) flow/lib/kit.tcl $(TOP_SRAM_LIBS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sha
	@mkdir -p $(TOP_REPORTS)
	rm -rf $(TOP_BUILD)/synth_stages
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_OUT=$@ \
	SYNTH_BLACKBOXES=hash_tile SYNTH_LIBS="$(TOP_SRAM_LIBS)" SYNTH_LEFS="$(TOP_SRAM_LEFS)" \
	SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_THREADS=$(TOP_SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(TOP_REPORTS)/1_synth.log 2>&1

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(TOP_BUILD)/2_floorplan.sha: $(TOP_BUILD)/1_synth.v flow/$(TOP)/floorplan.tcl flow/$(TOP)/bumps.tcl flow/$(TOP)/pdn.tcl \
  $(TOP_SETUP) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.def &: $(TOP_BUILD)/2_floorplan.sha
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(TOP_REPORTS)/2_floorplan.log flow/$(TOP)/floorplan.tcl

# PLACEMENT, SCAN STITCHING AND TIMING REPAIR
$(TOP_BUILD)/3_place.sha: $(TOP_BUILD)/2_floorplan.odb flow/$(TOP)/place.tcl $(TOP_SETUP) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def &: $(TOP_BUILD)/3_place.sha
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(TOP_REPORTS)/3_place.log flow/$(TOP)/place.tcl

$(TOP_REPORTS)/placed.png: $(TOP_BUILD)/3_place.def flow/$(TOP)/picture.tcl flow/lib/kit.tcl $(TOP_TILE_VIEWS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_PNG=$(abspath $@) \
	$(OPENROAD) -no_init -no_splash -threads $(TOP_PNR_THREADS) -gui flow/$(TOP)/picture.tcl > $(TOP_REPORTS)/placed_picture.log 2>&1
	test -s $@

# GLOBAL ROUTE OF THE PLACED TOP
# The router prints its overflow by layer only in the log, so that table is cut out of it.
$(TOP_BUILD)/4_groute.sha: $(TOP_BUILD)/3_place.odb flow/$(TOP)/groute.tcl $(TOP_SETUP) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(TOP_REPORTS)/4_groute_overflow.rpt: $(TOP_BUILD)/4_groute.sha
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(TOP_REPORTS)/4_groute.log flow/$(TOP)/groute.tcl
	sed -n '/Final congestion report/,/^Total/p' $(TOP_REPORTS)/4_groute.log > $@
	test -s $@

# CLOCK TREE AND TIMING REPAIR
# The tree builder's own bounds: skew under the 120 ps across the hierarchy, less the tiles'
# own, and a leaf slew like the tiles'.
TOP_CTS_ARGS := -max_skew 50 -max_slew 50

$(TOP_BUILD)/4_cts.sha: private STAMP_TEXT = CTS_ARGS $(TOP_CTS_ARGS)
$(TOP_BUILD)/4_cts.sha: $(TOP_BUILD)/3_place.odb flow/$(TOP)/cts.tcl $(TOP_SETUP) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.def &: $(TOP_BUILD)/4_cts.sha
	CTS_ARGS="$(TOP_CTS_ARGS)" \
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(TOP_REPORTS)/4_cts.log flow/$(TOP)/cts.tcl

# GLOBAL AND DETAILED ROUTE
$(TOP_BUILD)/5_route.sha: $(TOP_BUILD)/4_cts.odb flow/$(TOP)/route.tcl flow/stages/route.tcl $(TOP_SETUP) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.def &: $(TOP_BUILD)/5_route.sha
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(TOP_REPORTS)/5_route.log flow/$(TOP)/route.tcl

# ECO ON THE ROUTED TOP
$(TOP_BUILD)/5_eco.sha: $(TOP_BUILD)/5_route.odb flow/$(TOP)/eco.tcl flow/stages/eco.tcl $(TOP_SETUP) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/5_eco.def &: $(TOP_BUILD)/5_eco.sha
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(TOP_REPORTS)/5_eco.log flow/$(TOP)/eco.tcl

# FINAL DATABASE, NETLISTS AND PARASITICS
TOP_FINAL := $(foreach ext,odb def v phys.v,$(TOP_BUILD)/6_final.$(ext)) \
  $(foreach corner,SS TT FF,$(TOP_BUILD)/6_final_$(corner).spef)

$(TOP_BUILD)/6_final.sha: $(TOP_BUILD)/5_eco.odb flow/$(TOP)/final.tcl flow/stages/final.tcl $(TOP_SETUP) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(TOP_FINAL) &: $(TOP_BUILD)/6_final.sha
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(TOP_REPORTS)/6_final.log flow/$(TOP)/final.tcl

# GDS
# Paths are given whole, since the reader takes relative LEF paths from the DEF's folder. The
# tiles come in as the tile's own GDS. The SRAM models have an abstract only, so their
# cells stay empty in the merged GDS.
PYTHON_EXE ?= python3

# top_gds DEF,GDS,LOG: the merged GDS of a top-level DEF (also for the ECO's top)
top_gds = $(PYTHON_EXE) flow/lib/gds_merge.py --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R,--lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach lef,$(TOP_SRAM_LEFS) $(abspath build/hash_tile/views/hash_tile.lef),--lef $(lef)) \
	  $(foreach vt,L R,--cells $(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --cells $(abspath build/hash_tile/6_final.gds) --allow-empty 'fakeregfile_*' \
	  --def $(1) --out $(2) > $(3) 2>&1

# top_picture DEF,PNG,LOG: the picture of a top-level DEF
top_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) \
	$(OPENROAD) -no_init -no_splash -threads $(TOP_PNR_THREADS) -gui flow/$(TOP)/picture.tcl > $(3) 2>&1 && test -s $(2)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def build/hash_tile/6_final.gds flow/lib/gds_merge.py
	$(call top_gds,$<,$@,$(TOP_REPORTS)/6_final_gds.log)

$(TOP_REPORTS)/final.png: $(TOP_BUILD)/6_final.def flow/$(TOP)/picture.tcl flow/lib/kit.tcl $(TOP_TILE_VIEWS)
	$(call top_picture,$(TOP_BUILD)/6_final.def,$@,$(TOP_REPORTS)/final_picture.log)
