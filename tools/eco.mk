# ECO OF THE TOP
# Release 1.1's final top with the changes in eco/. The patched RTL is synthesized as the top
# was, the changed registers' cones are found against the routed netlist, and the ECO stage
# edits, places and routes them on a copy of the final database. The frozen top's stages and
# databases are left as they are. Stamps follow content as in the stage files.

ECO_TOP := hash_complex_eco
ECO_BUILD := build/$(ECO_TOP)
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_TOP_RTL := $(addprefix build/eco/,$(TOP_RTL))
ECO_SETUP := flow/$(ECO_TOP)/setup.tcl $(TOP_SETUP)
ECO_KIT_LIBS = $(shell echo 'source flow/lib/kit.tcl; puts [kit_liberty SS]' | tclsh)
ECO_LEFS := $(foreach vt,L R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SRAM_LEFS) \
  build/hash_tile/views/hash_tile.lef

.PHONY: eco-synth eco-cones eco-top eco-final

eco-synth: $(ECO_BUILD)/1_synth.v
eco-cones: $(ECO_BUILD)/cones.txt
eco-top: $(ECO_BUILD)/5_eco.odb
eco-final: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds $(ECO_REPORTS)/final.png

# SYNTHESIS OF THE PATCHED RTL
$(ECO_BUILD)/1_synth.sha: tools/synth.tcl $(ECO_TOP_RTL) $(TOP_FUNC_SDC) flow/lib/kit.tcl $(TOP_SRAM_LIBS) top-stamps
	$(top_stamp)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sha
	@mkdir -p $(ECO_REPORTS)
	rm -rf $(ECO_BUILD)/synth_stages
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_OUT=$@ \
	SYNTH_BLACKBOXES=hash_tile SYNTH_LIBS="$(TOP_SRAM_LIBS)" SYNTH_LEFS="$(TOP_SRAM_LEFS)" \
	SYNTH_STAGES=$(ECO_BUILD)/synth_stages SYNTH_THREADS=$(TOP_SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(ECO_REPORTS)/1_synth.log 2>&1

# CHANGED CONES
# Scan inputs of the tiles and the scan outputs are stitched after synthesis, so they are not
# compared.
$(ECO_BUILD)/cones.sha: $(TOP_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v flow/lib/eco_cones.py $(ECO_LEFS) top-stamps
	$(top_stamp)

$(ECO_BUILD)/cones.txt: $(ECO_BUILD)/cones.sha
	$(PYTHON_EXE) flow/lib/eco_cones.py $(TOP_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v --lef $(ECO_LEFS) \
	  --liberty $(ECO_KIT_LIBS) --boundary '^DFF' '^SDF' '^ICG' '^DHL' '^DLL' '^fakeregfile' '^hash_tile' \
	  --skip 'scan_in\[\d+\]' 'scan_out\[\d+\]' --out $@ > $(ECO_REPORTS)/cones.log 2>&1 \
	  || { cat $(ECO_REPORTS)/cones.log; rm -f $@; exit 1; }
	cat $(ECO_REPORTS)/cones.log

# EDIT, PLACEMENT, ROUTE AND REPAIR ON THE ROUTED TOP
ECO_ROUTER_SETTINGS := tools/eco_router.tcl

$(ECO_BUILD)/5_eco.sha: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_SS.spef $(ECO_BUILD)/cones.txt \
  flow/$(ECO_TOP)/eco.tcl $(ECO_SETUP) $(ECO_ROUTER_SETTINGS) $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(ECO_BUILD)/5_eco.odb $(ECO_BUILD)/5_eco.def &: $(ECO_BUILD)/5_eco.sha
	ECO_ROUTER_SETTINGS=$(ECO_ROUTER_SETTINGS) $(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(ECO_REPORTS)/5_eco.log flow/$(ECO_TOP)/eco.tcl

# FINAL DATABASE, NETLISTS AND PARASITICS
ECO_FINAL := $(foreach ext,odb def v phys.v,$(ECO_BUILD)/6_final.$(ext)) \
  $(foreach corner,SS TT FF,$(ECO_BUILD)/6_final_$(corner).spef)

$(ECO_BUILD)/6_final.sha: $(ECO_BUILD)/5_eco.odb flow/$(ECO_TOP)/final.tcl flow/stages/final.tcl $(ECO_SETUP) \
  $(TOP_TILE_VIEWS) top-stamps
	$(top_stamp)

$(ECO_FINAL) &: $(ECO_BUILD)/6_final.sha
	$(LAYPNR) -threads $(TOP_PNR_THREADS) -no_splash -exit -log $(ECO_REPORTS)/6_final.log flow/$(ECO_TOP)/final.tcl

# GDS AND PICTURE
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def build/hash_tile/6_final.gds flow/lib/gds_merge.py
	$(call top_gds,$<,$@,$(ECO_REPORTS)/6_final_gds.log)

$(ECO_REPORTS)/final.png: $(ECO_BUILD)/6_final.def flow/$(TOP)/picture.tcl flow/lib/kit.tcl $(TOP_TILE_VIEWS)
	$(call top_picture,$(ECO_BUILD)/6_final.def,$@,$(ECO_REPORTS)/final_picture.log)

# EQUIVALENCE OF THE ECO'S NETLIST WITH THE PATCHED RTL
.PHONY: equiv-eco

# Only exit 0 passes. A miss that signoff/pending lists under the key equiv-eco is printed as
# pending and does not fail the step; a pass under that row asks for the row's removal.
equiv-eco: eco-final $(EQUIV)/$(ECO_TOP)/job.yaml $(EQUIV)/$(ECO_TOP)/in/reference.v $(EQUIV)/$(ECO_TOP)/in/netlist_functional.v
	@row=$$(sed -n 's/^equiv-eco[[:space:]]\{1,\}//p' signoff/pending); \
	if $(MAKE) --no-print-directory equiv-eco-run; then \
	  echo "PASS equiv-eco: the ECO's netlist is proved equal to the patched RTL"; \
	  if [ -n "$$row" ]; then echo "note: equiv-eco passes, so its row in signoff/pending can be removed"; fi; \
	elif [ -n "$$row" ]; then \
	  echo "PENDING equiv-eco: not proved (pending: $$row)"; \
	else echo "FAIL equiv-eco: not proved"; exit 1; fi

.PHONY: equiv-eco-run

equiv-eco-run:
	$(call equiv_run,$(ECO_TOP))

$(EQUIV)/$(ECO_TOP)/in/reference.v: $(ECO_TOP_RTL) $(TOP_SRAM_LIBS) flow/lib/kit.tcl tools/eco.mk
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_KIT_LIBS) $(TOP_SRAM_LIBS)) --blackbox $(TILE) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(@D)/reference.findings -o $@ $(ECO_TOP_RTL) \
	  > $(@D)/reference.log 2>&1

$(EQUIV)/$(ECO_TOP)/in/netlist.v $(EQUIV)/$(ECO_TOP)/in/netlist_functional.v &: $(ECO_BUILD)/6_final.odb tools/equiv_netlist.tcl
	$(equiv_netlist)

$(EQUIV)/$(ECO_TOP)/job.yaml: tools/equiv.yaml.in $(ECO_BUILD)/1_synth.v $(TOP_SRAM_LIBS) flow/lib/kit.tcl tools/eco.mk
	$(call equiv_job,$(TOP),$(EQUIV_KIT_LIBS) $(TOP_SRAM_LIBS),$(ECO_BUILD)/synth_stages)
