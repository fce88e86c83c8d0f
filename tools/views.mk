# HAND-OFF VIEWS
# Each level's views stand in build/LEVEL/views. The tile's LEF and Liberty are those of its
# abstract step, the top's are written here by the same procs, and the rest are copies of the
# final files and the mode constraints. Stamps follow content as in the stage files.

VIEW_CORNERS := SS TT FF
VIEW_THREADS ?= 4
TOP_VIEWS := $(TOP_BUILD)/views

.PHONY: views views-tile views-top check-top-liberty check-top-liberty-bad

views: views-tile views-top

# copy_views SOURCES,TARGETS: each source copied to the target in the same place of the list
define copy_views
	@for pair in $(join $(1),$(addprefix :,$(2))); do cp $${pair%%:*} $${pair#*:} || exit 1; done
endef

# SHARED ABSTRACT PROCS
# They stand in a folder of their own, because every stage stamps each flow/lib/*.tcl and a new
# file there would rebuild both levels. The tile's abstract is stamped with them here.
$(TILE_BUILD)/abstract.sha: flow/lib/views/abstract.tcl

# TILE
TILE_VIEW_SOURCES := $(foreach ext,gds v odb def,$(TILE_BUILD)/6_final.$(ext)) \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/6_final_$(corner).spef) \
  $(foreach mode,func shift,constraints/$(TILE).$(mode).sdc)
TILE_VIEW_COPIES := $(foreach ext,gds v odb def,$(TILE_VIEWS)/$(TILE).$(ext)) \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).spef) \
  $(foreach mode,func shift,$(TILE_VIEWS)/$(TILE).$(mode).sdc)

views-tile: tile-abstract $(TILE_VIEW_COPIES)

$(TILE_VIEWS)/copies.sha: $(TILE_VIEW_SOURCES) tile-stamps
	$(tile_stamp)

$(TILE_VIEW_COPIES) &: $(TILE_VIEWS)/copies.sha
	$(call copy_views,$(TILE_VIEW_SOURCES),$(TILE_VIEW_COPIES))

# TOP
# One corner a session, like the tile's, and one session at a time, since each takes several GB.
TOP_VIEW_SOURCES := $(foreach ext,gds v odb def,$(TOP_BUILD)/6_final.$(ext)) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/6_final_$(corner).spef) \
  $(foreach mode,func shift,constraints/$(TOP).$(mode).sdc)
TOP_VIEW_COPIES := $(foreach ext,gds v odb def,$(TOP_VIEWS)/$(TOP).$(ext)) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,func shift,$(TOP_VIEWS)/$(TOP).$(mode).sdc)
TOP_VIEW_LOGS := $(TOP_VIEWS)/logs
TOP_MODE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_modes_$(corner).lib)

views-top: $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib) $(TOP_MODE_VIEWS) \
  $(TOP_VIEW_COPIES)

$(TOP_VIEWS)/abstract.sha: $(TOP_BUILD)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/6_final_$(corner).spef) \
  flow/$(TOP)/views.tcl flow/lib/views/abstract.tcl $(TOP_SETUP) $(TOP_SRAM_LIBS) \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).lib) top-stamps
	$(top_stamp)

$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_SS.lib &: $(TOP_VIEWS)/abstract.sha
	@mkdir -p $(TOP_VIEW_LOGS)
	VIEW_CORNER=SS $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(TOP_VIEW_LOGS)/abstract_SS.log flow/$(TOP)/views.tcl

$(TOP_VIEWS)/$(TOP)_TT.lib: $(TOP_VIEWS)/abstract.sha | $(TOP_VIEWS)/$(TOP)_SS.lib
	VIEW_CORNER=TT $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(TOP_VIEW_LOGS)/abstract_TT.log flow/$(TOP)/views.tcl

$(TOP_VIEWS)/$(TOP)_FF.lib: $(TOP_VIEWS)/abstract.sha | $(TOP_VIEWS)/$(TOP)_TT.lib
	VIEW_CORNER=FF $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(TOP_VIEW_LOGS)/abstract_FF.log flow/$(TOP)/views.tcl

# The views of both modes read the tile's and leave scan_en free. They follow the functional
# views, one session at a time.
$(TOP_VIEWS)/modes.sha: $(TOP_BUILD)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/6_final_$(corner).spef) \
  flow/$(TOP)/views.tcl flow/lib/views/abstract.tcl $(TOP_SETUP) $(TOP_SRAM_LIBS) \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/$(TILE)_modes_$(corner).lib) top-stamps
	$(top_stamp)

$(TOP_VIEWS)/$(TOP)_modes_SS.lib: $(TOP_VIEWS)/modes.sha | $(TOP_VIEWS)/$(TOP)_FF.lib
	@mkdir -p $(TOP_VIEW_LOGS)
	VIEW_CORNER=SS VIEW_SET=modes $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(TOP_VIEW_LOGS)/abstract_modes_SS.log flow/$(TOP)/views.tcl

$(TOP_VIEWS)/$(TOP)_modes_TT.lib: $(TOP_VIEWS)/modes.sha | $(TOP_VIEWS)/$(TOP)_modes_SS.lib
	VIEW_CORNER=TT VIEW_SET=modes $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(TOP_VIEW_LOGS)/abstract_modes_TT.log flow/$(TOP)/views.tcl

$(TOP_VIEWS)/$(TOP)_modes_FF.lib: $(TOP_VIEWS)/modes.sha | $(TOP_VIEWS)/$(TOP)_modes_TT.lib
	VIEW_CORNER=FF VIEW_SET=modes $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(TOP_VIEW_LOGS)/abstract_modes_FF.log flow/$(TOP)/views.tcl

$(TOP_VIEWS)/copies.sha: $(TOP_VIEW_SOURCES) top-stamps
	$(top_stamp)

$(TOP_VIEW_COPIES) &: $(TOP_VIEWS)/copies.sha
	$(call copy_views,$(TOP_VIEW_SOURCES),$(TOP_VIEW_COPIES))

# TOP LIBERTY AGAINST FLAT TIMING
# The flat side (top and tile netlists with their SPEF) is timed once into a table; each Liberty
# is then timed in a wrapper of its own and compared with it port by port. The bad input adds
# 20 ps to the setup arc of s0_req_valid, and its run must fail on that port alone.
LIBERTY_CHECK := $(TOP_VIEWS)/liberty_check
LIBERTY_CHECK_SDC := $(TOP_VIEWS)/$(TOP).SS.sdc
LIBERTY_CHECK_FLAT := TOP_NETLIST=$(TOP_BUILD)/6_final.v TILE_NETLIST=$(TILE_BUILD)/6_final.v \
  TOP_SPEF=$(TOP_BUILD)/6_final_SS.spef TILE_SPEFS="$(foreach copy,0 1 2 3 4 5 6 7,u_tile_$(copy)=$(TILE_BUILD)/6_final_SS.spef)"

$(LIBERTY_CHECK)/flat_SS.tsv: $(TOP_BUILD)/6_final.v $(TILE_BUILD)/6_final.v $(TOP_BUILD)/6_final_SS.spef \
  $(TILE_BUILD)/6_final_SS.spef $(TOP_VIEWS)/$(TOP)_SS.lib checks/liberty_ports.tcl checks/hierarchy.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@SIDE=flat SDC=$(LIBERTY_CHECK_SDC) TABLE=$@ REPORTS=$(@D) $(LIBERTY_CHECK_FLAT) \
	$(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit checks/liberty_ports.tcl > $(@D)/flat_SS.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ] || ! [ -s $@ ]; then grep '^FAIL' $(@D)/flat_SS.log \
	  || echo "FAIL top Liberty SS: no flat table (see $(@D)/flat_SS.log)"; rm -f $@; exit 1; fi

# liberty_check LIBERTY,DIR: the model side of the check in DIR, with its log's result lines
define liberty_check
	@mkdir -p $(2)
	@SIDE=model LIBERTY=$(1) SDC=$(LIBERTY_CHECK_SDC) TABLE=$(LIBERTY_CHECK)/flat_SS.tsv REPORTS=$(2) \
	TOP_NETLIST=$(TOP_BUILD)/6_final.v \
	$(LAYPNR) -threads $(VIEW_THREADS) -no_splash -exit checks/liberty_ports.tcl > $(2)/model.log 2>&1; \
	echo $$? > $(2)/status; sed -n '/^port /,$$p' $(2)/model.log
endef

check-top-liberty: $(LIBERTY_CHECK)/flat_SS.tsv $(TOP_VIEWS)/$(TOP)_SS.lib
	$(call liberty_check,$(TOP_VIEWS)/$(TOP)_SS.lib,$(LIBERTY_CHECK)/model)
	@test "$$(cat $(LIBERTY_CHECK)/model/status)" = 0 && grep -q '^PASS' $(LIBERTY_CHECK)/model/model.log || { \
	  grep -q '^FAIL' $(LIBERTY_CHECK)/model/model.log || echo "FAIL top Liberty SS: no verdict (see $(LIBERTY_CHECK)/model/model.log)"; \
	  exit 1; }

$(LIBERTY_CHECK)/bad/$(TOP)_SS.lib: $(TOP_VIEWS)/$(TOP)_SS.lib tests/cases/liberty/edit_arc.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/liberty/edit_arc.tcl $< s0_req_valid setup_rising 20 $@

check-top-liberty-bad: $(LIBERTY_CHECK)/flat_SS.tsv $(LIBERTY_CHECK)/bad/$(TOP)_SS.lib
	$(call liberty_check,$(LIBERTY_CHECK)/bad/$(TOP)_SS.lib,$(LIBERTY_CHECK)/bad)
	@log=$(LIBERTY_CHECK)/bad/model.log; \
	if [ "$$(cat $(LIBERTY_CHECK)/bad/status)" = 1 ] && grep -qx 'FAIL top Liberty SS: failing arcs: 1' $$log \
	  && [ "$$(grep -c '^  s0_req_valid setup: ' $$log)" = 1 ]; then \
	  echo "PASS bad Liberty: the check fails on the edited arc of s0_req_valid"; \
	else \
	  echo "FAIL bad Liberty: the check did not fail on the edited arc alone (see $$log)"; exit 1; \
	fi
