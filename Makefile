# Hash-engine access complex: bench, models, and the flow at both levels.

.DEFAULT_GOAL := all
BUILD ?= build
SIGNOFF ?= signoff
OPENROAD ?= openroad

.PHONY: all ci function early check-floorplan model signoff clean

all: tile-final tile-abstract top-final views

include tools/sim.mk
include tools/tile.mk
include tools/top.mk
include tools/views.mk
include tools/equiv.mk
include tools/eco.mk
include tools/scan.mk
include checks/checks.mk
include tools/checks.mk

# PROTOCOL MODELS
# Outside CI: each model takes minutes.
model:
	$(MAKE) -C model model

# ECO SOURCES
# A change after the freeze is a patch in eco/, applied to a copy of rtl/ and tb/. The frozen
# sources stay as they are, so the released databases still rebuild from them.
ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO)/,$(wildcard rtl/*.sv))
ECO_TB := $(addprefix $(ECO)/,$(wildcard tb/*.sv) tb/bench.f)

.PHONY: eco-sources

eco-sources: $(ECO)/applied

$(ECO)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/bench.f $(ECO_PATCHES)
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO) < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

$(ECO_RTL) $(ECO_TB): $(ECO)/applied

# SIGN-OFF CHECKS RUN IN CI
# On the RTL that is delivered: the copy with every patch applied, which the ECO's
# configuration names.
function: eco-sources
	$(SIGNOFF) run signoff/hash_complex_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

early: tile-place top-place
	$(SIGNOFF) run signoff/hash_tile.toml --early $(BUILD)/hash_tile/3_place.def --out $(BUILD)/signoff/hash_tile.early
	$(SIGNOFF) run signoff/hash_complex.toml --early $(BUILD)/hash_complex/3_place.def --out $(BUILD)/signoff/hash_complex.early

# FLOORPLAN AND SCAN TARGETS
check-floorplan: tile-place top-place
	LEVEL=hash_tile STAGE=floorplan DEF=$(BUILD)/hash_tile/2_floorplan.def $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl
	LEVEL=hash_tile STAGE=place DEF=$(BUILD)/hash_tile/3_place.def $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl
	LEVEL=hash_complex STAGE=place DEF=$(BUILD)/hash_complex/3_place.def TILE_LEF=$(BUILD)/hash_tile/views/hash_tile.lef \
	$(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl

# run_steps LABEL STEPS ARGUMENTS: make each step with the arguments, count passes and failures
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	  if $(MAKE) --no-print-directory $$step $(3); then \
	    echo "$(1): $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "$(1): $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# LAYOUT PICTURE AND IR MAPS
# The README's picture: the final top from its picture step, scaled to 800 pixels wide. The IR
# maps are those of the own IR check (check-ir) on the final databases.
.PHONY: doc-picture

doc-picture: top-final
	convert $(BUILD)/hash_complex/reports/final.png -resize 800x doc/layout.png
	cp $(BUILD)/checks/ir/ir_top.png $(BUILD)/checks/ir/ir_tile.png doc/

# The ECO's final top, from the same picture step.
.PHONY: doc-picture-eco

doc-picture-eco: eco-final
	convert $(ECO_BUILD)/reports/final.png -resize 800x doc/layout_eco.png

# SIGN-OFF'S DROP MAPS
# Drawn from the voltage files of the last make signoff, in the own check's colours.
.PHONY: doc-ir-signoff

doc-ir-signoff:
	$(PYTHON) checks/ir_map.py $(BUILD)/signoff/hash_complex/ir doc/ir_top_signoff.png --pixel 2.16 --share 1.8
	$(PYTHON) checks/ir_map.py $(BUILD)/signoff/hash_tile/ir doc/ir_tile_signoff.png --pixel 1.08 --share 0.6

# BUMP MAP
# Picture and table of the top's bumps, from the bump file that its power-grid step writes.
.PHONY: doc-bumps

doc-bumps: top-floorplan
	$(PYTHON) checks/bump_map.py $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/2_floorplan.def doc/bump_map.png doc/bump_map.rst \
	  --lef $(TILE_BUILD)/views/hash_tile.lef $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef

# REPORT EXCERPTS
# Short excerpts of the last make signoff's reports for runs/reports/, each headed by the run and
# the commit that made it.
.PHONY: report-excerpts report-excerpts-bad
EXCERPTS_BUILD ?= $(BUILD)

report-excerpts:
	@test -n "$(EXCERPTS_RUN)" && test -n "$(EXCERPTS_COMMIT)" \
	  || { echo "FAIL report excerpts: set EXCERPTS_RUN and EXCERPTS_COMMIT"; exit 1; }
	$(PYTHON) checks/report_excerpts.py $(EXCERPTS_BUILD) runs/reports --run $(EXCERPTS_RUN) --commit $(EXCERPTS_COMMIT)

# Bad input: the tile's worst setup path without its slack line.
report-excerpts-bad:
	@out=$$($(PYTHON) checks/report_excerpts.py tests/cases/excerpts/no_slack $(BUILD)/excerpts_bad --run bad --commit none); \
	status=$$?; echo "$$out"; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q 'without one slack line'; then \
	  echo "PASS report excerpts fail on a path without its slack"; \
	else echo "FAIL report excerpts passed a path without its slack"; exit 1; fi

# BUMP SOURCES
# Sign-off reads the bumps from a committed copy of what the power-grid step writes, so that
# its configuration reads without a build. check-bumps fails on a stale copy.
BUMP_HEADER := \# Generated by flow/hash_complex/pdn.tcl from the bump map; copy of build/hash_complex/bump_sources.toml.

.PHONY: bumps check-bumps

bumps: top-floorplan
	{ echo '$(BUMP_HEADER)'; cat $(BUILD)/hash_complex/bump_sources.toml; } > signoff/hash_complex.bumps.toml

check-bumps: top-floorplan
	@{ echo '$(BUMP_HEADER)'; cat $(BUILD)/hash_complex/bump_sources.toml; } | cmp -s - signoff/hash_complex.bumps.toml \
	  || { echo "FAIL signoff/hash_complex.bumps.toml is not the power grid's bump sources (make bumps)"; exit 1; }
	@echo "PASS signoff/hash_complex.bumps.toml is the power grid's bump sources"

# ECO'S FROZEN EXCEPTIONS
# Sign-off's [frozen] table excepts, by name, the gates that the ECO stage removed, the write
# clock buffers that it added with the context banks that they clock, and the registers that it
# added, from a committed copy of the lists that the stage writes. The check names a changed
# clock sink by its cell, so a bank whose write clock is delayed is excepted whole. The own
# comparison then holds each excepted bank's place and every pin but its write clock.
# check-eco-frozen fails on a stale copy or on a moved or rewired bank.
ECO_FROZEN := signoff/hash_complex_eco.frozen.toml
ECO_FROZEN_HEADER := \# Generated by flow/hash_complex_eco/eco.tcl (make eco-frozen): the gates that the ECO removed, the write clock buffers that it added with the banks that they clock, and the registers that it added.

.PHONY: eco-frozen check-eco-frozen

define eco_frozen_list
	{ echo '$(ECO_FROZEN_HEADER)'; echo '[frozen]'; echo 'except = ['; \
	  cat $(addprefix $(ECO_BUILD)/reports/,eco_removed.txt eco_clock_cells.txt eco_added_registers.txt) | sed '/^$$/d; s/.*/  "&",/'; \
	  echo ']'; }
endef

eco-frozen: eco-top
	$(eco_frozen_list) > $(ECO_FROZEN)

# eco_excepted START_DEF,FINAL_DEF,START_NETLIST,FINAL_NETLIST,FROZEN,LEFS: the excepted cells' places and clocks
eco_excepted = $(PYTHON_EXE) checks/eco_excepted.py $(1) $(2) $(3) $(4) $(5) --lef $(6) --clock-pins rclk wclk

.PHONY: check-eco-frozen-bad

check-eco-frozen: eco-final
	@$(eco_frozen_list) | cmp -s - $(ECO_FROZEN) \
	  || { echo "FAIL $(ECO_FROZEN) is not the ECO's lists of removed gates, clock cells and added registers (make eco-frozen)"; exit 1; }
	@echo "PASS $(ECO_FROZEN) is the ECO's lists of removed gates, clock cells and added registers"
	$(call eco_excepted,$(TOP_BUILD)/6_final.def,$(ECO_BUILD)/6_final.def,$(TOP_BUILD)/6_final.v,$(ECO_BUILD)/6_final.v,$(ECO_FROZEN),$(ECO_LEFS))

# Bad input: an excepted bank moved, with its read clock on another buffer.
ECO_EXCEPTED_BAD := tests/cases/eco_excepted

check-eco-frozen-bad:
	@out=$$($(call eco_excepted,$(ECO_EXCEPTED_BAD)/start.def,$(ECO_EXCEPTED_BAD)/final.def,$(ECO_EXCEPTED_BAD)/start.v,$(ECO_EXCEPTED_BAD)/final.v,$(ECO_EXCEPTED_BAD)/frozen.toml,$(filter-out build/%,$(ECO_LEFS))) 2>&1); \
	status=$$?; echo "$$out" | tail -n 3; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL eco_excepted: 2 faults'; then \
	  echo "PASS check-eco-frozen-bad: a moved bank and a rewired read clock fail"; \
	else echo "FAIL check-eco-frozen-bad: the bad layout passed"; exit 1; fi

# ECO CONES BY SIMULATION
# The ECO's final netlist and the patched RTL's synthesized netlist, simulated on the same random
# words, must agree at every register, clock gate, macro and port. It stands beside the
# equivalence proof, not in its place. The bad input is release 1.1's final netlist.
# eco_cones_check ROUTED,NEW: the comparison of two netlists
eco_cones_check = $(PYTHON_EXE) flow/lib/eco_cones.py $(1) $(2) --expect-equal --lef $(ECO_LEFS) --liberty $(ECO_KIT_LIBS) \
  --boundary '^DFF' '^SDF' '^ICG' '^DHL' '^DLL' '^fakeregfile' '^hash_tile' --skip 'scan_in\[\d+\]' 'scan_out\[\d+\]'

.PHONY: check-eco-cones check-eco-cones-bad

check-eco-cones: eco-final
	$(call eco_cones_check,$(ECO_BUILD)/6_final.v,$(ECO_BUILD)/1_synth.v)

check-eco-cones-bad: eco-final
	@out=$$($(call eco_cones_check,$(TOP_BUILD)/6_final.v,$(ECO_BUILD)/1_synth.v) 2>&1); status=$$?; echo "$$out" | tail -n 1; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL eco_cones: [0-9]* of'; then \
	  echo "PASS check-eco-cones-bad: release 1.1's netlist differs from the patched RTL's"; \
	else echo "FAIL check-eco-cones-bad: release 1.1's netlist passed"; exit 1; fi

# Each step runs even when one before it failed, and each group ends with a count. The function
# checks and the formal proofs share nothing with the layout steps, so they run beside them.
CI_CHECKS := function formal
CI_STEPS := all early check-floorplan check-bumps scan-shift flow-gate equiv eco-final check-eco-frozen flow-gate-eco \
  check-eco-cones equiv-eco

.PHONY: ci-checks ci-layout

ci-checks:
	$(call run_steps,ci,$(CI_CHECKS))

ci-layout:
	$(call run_steps,ci,$(CI_STEPS))

ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory eco-sources
	@$(MAKE) --no-print-directory ci-checks > $(BUILD)/ci_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$checks; status=$$?; \
	cat $(BUILD)/ci_checks.log; \
	if [ $$layout -eq 0 ] && [ $$status -eq 0 ]; then echo "ci: every step passed"; else echo "ci: FAILED"; exit 1; fi

# SIGN-OFF OF BOTH LEVELS
# Outside CI. Both levels of release 1.1 are built to GDS, then the ECO of the top. The sign-off
# command runs whole on the tile and on the ECO's top, and the own checks run on the ECO's
# hierarchy. Each step runs even when one before it failed.
FINAL_CHECKS := CHECK_TOP_NETLIST=$(ECO_BUILD)/6_final.v CHECK_TILE_NETLIST=$(TILE_BUILD)/6_final.v \
  CHECK_TOP_SPEF=$(ECO_BUILD)/6_final_SS.spef CHECK_TILE_SPEF=$(TILE_BUILD)/6_final_SS.spef \
  CHECK_TOP_DEF=$(ECO_BUILD)/6_final.def CHECK_TOP_DATABASE=$(ECO_BUILD)/6_final.odb \
  SCAN_TOP_DATABASE=$(ECO_BUILD)/6_final.odb SIGNOFF_TOP_POWER=$(BUILD)/signoff/hash_complex_eco/power/instances.tsv
SIGNOFF_STEPS := signoff-tile signoff-eco scan-shift xcheck-eco reset-length-eco calendar-rule-eco check-vt check-timing check-power check-ir
SIGNOFF_JOBS ?= 8

.PHONY: signoff-tile signoff-top signoff-eco release release-tile release-top release-eco

signoff-tile: tile-final tile-abstract
	$(SIGNOFF) run signoff/hash_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hash_tile

signoff-top: tile-final tile-abstract top-final
	$(SIGNOFF) run signoff/hash_complex.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hash_complex

signoff-eco: tile-final tile-abstract eco-final
	$(SIGNOFF) run signoff/hash_complex_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hash_complex_eco

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS),$(FINAL_CHECKS))

# RELEASE BARS
# The same runs with every open item failing. Each level has its own folder, so the release runs
# can go beside the runs of make signoff.
release-tile: tile-final tile-abstract
	$(SIGNOFF) run signoff/hash_tile.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hash_tile.release

release-top: tile-final tile-abstract top-final
	$(SIGNOFF) run signoff/hash_complex.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hash_complex.release

release-eco: tile-final tile-abstract eco-final
	$(SIGNOFF) run signoff/hash_complex_eco.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hash_complex_eco.release

release:
	$(call run_steps,release,release-tile release-eco)

clean:
	rm -rf $(BUILD)/hash_tile $(BUILD)/hash_complex $(BUILD)/hash_complex_eco $(BUILD)/eco $(BUILD)/bench $(BUILD)/signoff \
	  $(BUILD)/equiv $(BUILD)/scan $(BUILD)/formal
