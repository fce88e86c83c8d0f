# OWN SIGN-OFF CHECKS
# Each level's inputs default to its latest stage in the build folder. Point them at the final
# files (6_final.def, the final netlists and extracted SPEF) with make variables.

BUILD ?= build
OPENROAD ?= openroad
PYTHON ?= python3
CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4

latest_stage = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[1-9]_*.$(2))))

CHECK_TOP_DEF ?= $(call latest_stage,hash_complex,def)
CHECK_TILE_DEF ?= $(call latest_stage,hash_tile,def)
CHECK_TOP_DATABASE ?= $(call latest_stage,hash_complex,odb)
CHECK_TILE_DATABASE ?= $(call latest_stage,hash_tile,odb)
CHECK_TILE_VIEWS ?= $(BUILD)/hash_tile/views
CHECK_BUMPS ?= $(BUILD)/hash_complex/bumps.csv

# Netlists and parasitics: by default written from the databases with placement estimates.
CHECK_TOP_NETLIST ?= $(CHECKS)/views/hash_complex.v
CHECK_TILE_NETLIST ?= $(CHECKS)/views/hash_tile.v
CHECK_TOP_SPEF ?= $(CHECKS)/views/hash_complex.spef
CHECK_TILE_SPEF ?= $(CHECKS)/views/hash_tile.spef
CHECK_TILE_SPEFS ?= $(foreach copy,0 1 2 3 4 5 6 7,u_tile_$(copy)=$(CHECK_TILE_SPEF))

# 0 for levels without a clock tree, whose power is then taken with ideal clocks
CHECK_CLOCK_TREE ?= 1

# Each SRAM macro's power in the power and IR checks, in mW, or liberty for its Liberty's power
# at the workload. The specification counts 1.2 mW.
CHECK_SRAM_MW ?= 1.2

CHECK_WORKLOAD_VCD ?= $(BENCH_DUMP_VCD)
CHECK_WORKLOAD_LOG ?= $(BENCH_DUMP_LOG)

.PHONY: check-vt check-ir

# SLVT SHARE
check-vt:
	@mkdir -p $(CHECKS)/vt
	@TOP_DEF=$(CHECK_TOP_DEF) TILE_DEF=$(CHECK_TILE_DEF) TILE_LEF=$(CHECK_TILE_VIEWS)/hash_tile.lef \
	$(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/vt_share.tcl > $(CHECKS)/vt/vt.log 2>&1; \
	status=$$?; sed -n '/^level /,$$p' $(CHECKS)/vt/vt.log; \
	grep -q '^PASS' $(CHECKS)/vt/vt.log && [ $$status -eq 0 ] || { grep -q '^FAIL' $(CHECKS)/vt/vt.log \
	  || echo "FAIL SLVT share: no verdict (see $(CHECKS)/vt/vt.log)"; exit 1; }

# STEADY WINDOW OF THE WORKLOAD
$(CHECKS)/workload/window.txt: $(CHECK_WORKLOAD_VCD) $(CHECK_WORKLOAD_LOG) checks/workload_window.py
	$(PYTHON) checks/workload_window.py $(CHECK_WORKLOAD_LOG) $(CHECK_WORKLOAD_VCD) $(@D)

# STATIC IR DROP AT EACH TILE COPY
# The analyses of both levels are made in tools/checks.mk; this adds them up and draws the maps.
# Wire and via resistance come from the platform's RC values (platform) or from the database
# alone (database), which fails on a layer that has none.
CHECK_IR_RESISTANCE ?= platform

# The top's supplies: each bump's whole pad (pads), or the feed points that the power-grid step
# writes for sign-off (points).
CHECK_IR_FEED ?= pads
CHECK_FEED_POINTS ?= $(BUILD)/hash_complex/bump_sources.toml

check-ir: $(CHECKS)/ir/top/drops.tsv $(CHECKS)/ir/tile/drops.tsv
	$(PYTHON) checks/ir_report.py $(CHECKS)/ir/top $(CHECKS)/ir/tile $(CHECKS)/ir --bumps $(CHECK_BUMPS)

# SIGN-OFF'S CURRENT IN THE OWN IR CHECK
# The top's own IR check run with the per-instance power of both levels' sign-off runs and at
# sign-off's feed points (check-ir-signoff-power, in tools/checks.mk), so that the own analysis
# and sign-off's draw the same current and differ only in their resistance model.
SIGNOFF_TOP_POWER ?= $(BUILD)/signoff/hash_complex/power/instances.tsv
SIGNOFF_TILE_POWER ?= $(BUILD)/signoff/hash_tile/power/instances.tsv

$(CHECKS)/ir/signoff_power/power.tsv: $(SIGNOFF_TOP_POWER) $(SIGNOFF_TILE_POWER) checks/power_table.py
	@mkdir -p $(@D)
	@$(PYTHON) checks/power_table.py $(SIGNOFF_TOP_POWER) $(SIGNOFF_TILE_POWER) $@ || { rm -f $@; exit 1; }

# The table's writer on a small pair of tables, and its failure on a tile table without a header.
.PHONY: check-power-table
check-power-table:
	@mkdir -p $(CHECKS)/power_table
	@$(PYTHON) checks/power_table.py tests/cases/power_table/top.tsv tests/cases/power_table/tile.tsv \
	  $(CHECKS)/power_table/good.tsv
	@[ "$$(grep -c '^u_tile_[01]/_7_	3.001e-06$$' $(CHECKS)/power_table/good.tsv)" = 2 ] \
	  || { echo "FAIL power table: tile copies not expanded"; exit 1; }
	@if $(PYTHON) checks/power_table.py tests/cases/power_table/top.tsv tests/cases/power_table/tile_no_header.tsv \
	  $(CHECKS)/power_table/bad.tsv > $(CHECKS)/power_table/bad.log; then \
	  echo "FAIL power table: a tile table without a header passed"; exit 1; fi
	@grep -q '^FAIL power table: .* has no power header' $(CHECKS)/power_table/bad.log \
	  || { echo "FAIL power table: wrong failure on the bad input"; exit 1; }
	@echo "PASS power table: good pair written, bad input refused"

# GATE ON THE ROUTED LEVELS
# Judges each level's final files as they stand; the flow stages that make them run ahead of it.
FLOW_GATE := $(BUILD)/gate
FLOW_GATE_PENDING ?= signoff/pending

FLOW_GATE_TILE_DEF ?= $(BUILD)/hash_tile/6_final.def
FLOW_GATE_TILE_SPEF_SS ?= $(BUILD)/hash_tile/6_final_SS.spef
FLOW_GATE_TILE_SPEF_FF ?= $(BUILD)/hash_tile/6_final_FF.spef
FLOW_GATE_TILE_FUNC_SDC ?= constraints/hash_tile.func.sdc
FLOW_GATE_TILE_SHIFT_SDC ?= constraints/hash_tile.shift.sdc
FLOW_GATE_TILE_DRC ?=

FLOW_GATE_TOP_DEF ?= $(BUILD)/hash_complex/6_final.def
FLOW_GATE_TOP_SPEF_SS ?= $(BUILD)/hash_complex/6_final_SS.spef
FLOW_GATE_TOP_SPEF_FF ?= $(BUILD)/hash_complex/6_final_FF.spef
FLOW_GATE_TOP_FUNC_SDC ?= constraints/hash_complex.func.sdc
FLOW_GATE_TOP_SHIFT_SDC ?= constraints/hash_complex.shift.sdc
FLOW_GATE_TOP_DRC ?=

.PHONY: flow-gate flow-gate-tile flow-gate-top

# flow_gate LEVEL,PREFIX: the level's item lines and count, and a failure unless nothing failed.
# An empty DRC variable takes the report of the level's last detailed route.
# A third argument names a level's ECO, whose build folder and pending rows are its own.
define flow_gate
	@mkdir -p $(FLOW_GATE)/$(or $(3),$(1))
	@LEVEL=$(1) GATE_NAME=$(or $(3),$(1)) GATE_DIR=$(FLOW_GATE)/$(or $(3),$(1)) THREADS=$(CHECK_THREADS) OPENROAD=$(OPENROAD) \
	PENDING=$(FLOW_GATE_PENDING) \
	DEF=$($(2)_DEF) SPEF_SS=$($(2)_SPEF_SS) SPEF_FF=$($(2)_SPEF_FF) FUNC_SDC=$($(2)_FUNC_SDC) SHIFT_SDC=$($(2)_SHIFT_SDC) \
	REPORTS=$(BUILD)/$(or $(3),$(1))/reports DRC_REPORT=$($(2)_DRC) TILE_VIEWS=$(CHECK_TILE_VIEWS) \
	$(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flow_gate.tcl > $(FLOW_GATE)/$(or $(3),$(1))/gate.log 2>&1; \
	status=$$?; grep -E '^(PASS|PENDING|FAIL|note:|flow gate )' $(FLOW_GATE)/$(or $(3),$(1))/gate.log; \
	tail -n 1 $(FLOW_GATE)/$(or $(3),$(1))/gate.log | grep -q '^flow gate $(or $(3),$(1)): .* 0 failed$$' && [ $$status -eq 0 ] || { \
	  grep -q '^flow gate ' $(FLOW_GATE)/$(or $(3),$(1))/gate.log \
	  || echo "FAIL flow gate $(or $(3),$(1)): no verdict (see $(FLOW_GATE)/$(or $(3),$(1))/gate.log)"; exit 1; }
endef

flow-gate-tile:
	$(call flow_gate,hash_tile,FLOW_GATE_TILE)

flow-gate-top:
	$(call flow_gate,hash_complex,FLOW_GATE_TOP)

FLOW_GATE_ECO_DEF ?= $(BUILD)/hash_complex_eco/6_final.def
FLOW_GATE_ECO_SPEF_SS ?= $(BUILD)/hash_complex_eco/6_final_SS.spef
FLOW_GATE_ECO_SPEF_FF ?= $(BUILD)/hash_complex_eco/6_final_FF.spef
FLOW_GATE_ECO_FUNC_SDC ?= constraints/hash_complex.func.sdc
FLOW_GATE_ECO_SHIFT_SDC ?= constraints/hash_complex.shift.sdc
FLOW_GATE_ECO_DRC ?=

.PHONY: flow-gate-eco

flow-gate-eco:
	$(call flow_gate,hash_complex,FLOW_GATE_ECO,hash_complex_eco)

flow-gate:
	@status=0; \
	$(MAKE) --no-print-directory flow-gate-tile || status=1; \
	$(MAKE) --no-print-directory flow-gate-top || status=1; \
	exit $$status

# FORMAL PROOFS
# The mutants and the wide decoder are written from the RTL into the build folder, so that no
# mutated copy is kept. Each run's result is compared with the one it must give: a proof must pass, and a run that must
# find a counterexample passes only on the expected assertion. A time-out, an unknown result,
# an error or a log without a verdict fails either way.
SBY ?= sby
FORMAL := $(BUILD)/formal
FORMAL_WALL ?= 720  # outer limit in seconds, above each task's own time-out

.PHONY: formal formal-room formal-tight formal-scan-low formal-scan-free formal-calendar formal-calendar-open
.PHONY: formal-profile-path formal-profile-wide formal-profile-table formal-profile-open
.PHONY: formal-calendar-late formal-calendar-late-release formal-calendar-eco

$(FORMAL)/hash_port_mutant.sv: rtl/hash_port.sv
	@mkdir -p $(@D)
	@rm -f $@
	@test "$$(grep -c '^module hash_port$$' $<)" = 1 && test "$$(grep -c '\.enable *(accepted)' $<)" = 1 || { \
	  echo "FAIL formal: no port mutant, because $< lacks a single 'module hash_port' line or '.enable (accepted)'"; \
	  exit 1; }
	@sed -e 's/^module hash_port$$/module hash_port_mutant/' -e "s/\.enable\( *\)(accepted)/.enable\1(1'b1)/" $< > $@

# Context 31 of the calendar with its state gate always open, as the mutant check writes it. The
# second mutant is written from the patched calendar of the ECO copy.
$(FORMAL)/hash_calendar_mutant.sv: rtl/hash_calendar.sv
$(FORMAL)/eco/hash_calendar_mutant.sv: $(BUILD)/eco/rtl/hash_calendar.sv
$(FORMAL)/hash_calendar_mutant.sv $(FORMAL)/eco/hash_calendar_mutant.sv:
	@mkdir -p $(@D)
	@rm -f $@
	@test "$$(grep -c '^module hash_calendar$$' $<)" = 1 && test "$$(grep -c '\.enable *(!rst_n || take\[c\] || fill\[c\]' $<)" = 1 || { \
	  echo "FAIL formal: no calendar mutant, because $< lacks a single 'module hash_calendar' line or state gate enable"; \
	  exit 1; }
	@sed -e 's/^module hash_calendar$$/module hash_calendar_mutant/' \
	  -e "s/\.enable\( *\)(!rst_n || take\[c\] || fill\[c\]/.enable\1(!((c == 31) ? 1'b0 : rst_n) || take[c] || fill[c]/" $< > $@

# Bit 3 of the field held low in the seed gate of profile 0, lane 4.
$(FORMAL)/tile_profile_table_mutant.sv: rtl/tile_profile_table.sv
	@mkdir -p $(@D)
	@rm -f $@
	@test "$$(grep -c '^module tile_profile_table #($$' $<)" = 1 && test "$$(grep -c "\.enable *(hit && write_field == 4'(i))" $<)" = 1 || { \
	  echo "FAIL formal: no profile table mutant, because $< lacks a single 'module tile_profile_table' line or seed gate enable"; \
	  exit 1; }
	@sed -e 's/^module tile_profile_table #($$/module tile_profile_table_mutant #(/' \
	  -e "s/\.enable\( *\)(hit && write_field == 4'(i))/.enable\1(hit \&\& ((p == 0 \&\& i == 4) ? {1'b0, write_field[2:0]} : write_field) == 4'(i))/" $< > $@

# Bad input: a decoder that passes every field from 8 to 15 as a profile write.
$(FORMAL)/hash_config_wide.sv: rtl/hash_config.sv
	@mkdir -p $(@D)
	@rm -f $@
	@test "$$(grep -c "(field == 4'd8) | (field == 4'd9)" $<)" = 1 || { \
	  echo "FAIL formal: no wide decoder, because $< lacks a single field 8 and 9 term"; \
	  exit 1; }
	@sed -e "s/(field == 4'd8) | (field == 4'd9)/(field >= 4'd8)/" $< > $@

# formal_run NAME,SBY FILE,TASK,EXPECTED STATUS,EXPECTED ASSERTION
define formal_run
	@mkdir -p $(FORMAL)
	@rm -rf $(FORMAL)/$(1) $(FORMAL)/$(1).log; start=$$(date +%s); \
	FORMAL_DIR=$(abspath $(FORMAL)) timeout $(FORMAL_WALL) $(SBY) -f -d $(FORMAL)/$(1) $(2) $(3) > $(FORMAL)/$(1).log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	status=$$(sed -n 's/.*\] DONE (\([A-Z]*\), rc=[0-9]*)$$/\1/p' $(FORMAL)/$(1).log); \
	failed=$$(sed -n 's/.*summary: *failed assertion \([^ ]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' $(FORMAL)/$(1).log | head -n 1); \
	case "$(4):$${status:-none}:$$code" in \
	  PASS:PASS:0) echo "PASS formal $(1): proved, $$seconds s" ;; \
	  FAIL:FAIL:2) if printf '%s\n' "$$failed" | grep -Eq '$(5)'; then \
	      printf '%s\n' "PASS formal $(1): counterexample as expected, $$failed, $$seconds s"; \
	    else \
	      printf '%s\n' "FAIL formal $(1): counterexample on another assertion, $${failed:-none named}, $$seconds s"; exit 1; \
	    fi ;; \
	  *) echo "FAIL formal $(1): expected $(4), got $${status:-no verdict} (exit $$code), $$seconds s, see $(FORMAL)/$(1).log"; \
	    exit 1 ;; \
	esac
endef

# FREE GAP OF THE RESERVATION UNIT
formal-room:
	$(call formal_run,room,tests/formal/reserve.sby,room,PASS)

# The bad input binds a second checker with the two-beat bound lowered to 2, which a two-beat
# grant without delay already breaks, so the bounded run must find it.
formal-tight:
	$(call formal_run,tight,tests/formal/reserve.sby,tight,FAIL,u_room_tight\.engine\[[0-7]\]\.position\[[0-3]\]\.two_beat_gap)

# BEAT REGISTERS OF A STAGE PORT AND ITS MUTANT
formal-scan-low: $(FORMAL)/hash_port_mutant.sv
	$(call formal_run,scan_low,tests/formal/port_pair.sby,low,PASS)

# With scan_en free, a shift cycle loads the issue-cycle registers without an accept, so the
# beat registers must differ.
formal-scan-free: $(FORMAL)/hash_port_mutant.sv
	$(call formal_run,scan_free,tests/formal/port_pair.sby,free,FAIL,^port_pair\.(key|profile|tag)_equal )

# CONTEXT 31 OF THE CALENDAR AND ITS MUTANT
formal-calendar: $(FORMAL)/hash_calendar_mutant.sv
	$(call formal_run,calendar,tests/formal/calendar.sby,proof,PASS)

# Without the rule, a tick while context 31 is free and then a late result for it leave the
# two copies filled with different ages.
formal-calendar-open: $(FORMAL)/hash_calendar_mutant.sv
	$(call formal_run,calendar_open,tests/formal/calendar.sby,open,FAIL,context_entry\[31\]\.context_state)

# LATE RESULTS DROPPED BY THE PATCHED CALENDAR
# The sby files take the patched calendar from the ECO copy.
formal-calendar-late formal-calendar-eco: export ECO_DIR = $(abspath $(BUILD)/eco)

formal-calendar-late: $(BUILD)/eco/applied
	$(call formal_run,calendar_late,tests/formal/calendar_late.sby,eco,PASS)

# Release 1.1's calendar fills a context that is not waiting and writes its bank word.
formal-calendar-late-release:
	$(call formal_run,calendar_late_release,tests/formal/calendar_late.sby,release,FAIL,context_entry\[[0-9]+\]\.unchanged)

# CONTEXT 31 OF THE PATCHED CALENDAR AND ITS MUTANT, WITHOUT THE RULE
# The patched calendar fills only a waiting context, so the rule is not assumed.
formal-calendar-eco: $(FORMAL)/eco/hash_calendar_mutant.sv $(BUILD)/eco/applied
	$(call formal_run,calendar_eco,tests/formal/calendar_eco.sby,,PASS)

# PROFILE WRITES FROM THE DECODER TO THE TABLE
formal-profile-path:
	$(call formal_run,profile_path,tests/formal/profile.sby,path,PASS)

formal-profile-wide: $(FORMAL)/hash_config_wide.sv
	$(call formal_run,profile_wide,tests/formal/profile.sby,wide,FAIL,u_rule\.field_decoded)

# PROFILE TABLE AND ITS MUTANT
formal-profile-table: $(FORMAL)/tile_profile_table_mutant.sv
	$(call formal_run,profile_table,tests/formal/profile.sby,table,PASS)

# Without the rule, a write of field 12 to profile 0 opens the mutant's lane 4 seed gate.
formal-profile-open: $(FORMAL)/tile_profile_table_mutant.sv
	$(call formal_run,profile_open,tests/formal/profile.sby,open,FAIL,entry\[0\]\.profile_state)

# The items run side by side, and every one runs even when another fails.
FORMAL_ITEMS := room tight scan-low scan-free calendar calendar-open profile-path profile-wide profile-table profile-open \
  calendar-late calendar-late-release calendar-eco
FORMAL_JOBS ?= 4

formal:
	@$(MAKE) --no-print-directory -k -j $(FORMAL_JOBS) $(addprefix formal-,$(FORMAL_ITEMS))
