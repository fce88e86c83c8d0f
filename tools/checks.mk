# OWN SIGN-OFF CHECKS RUN BY THE ROUTER'S TIMER
# Needs checks/checks.mk included ahead of this file, for the inputs.

LAYPNR ?= laypnr

.PHONY: check-views check-timing check-power

# check_verdict LOG: the log's result lines, and a failure unless the run passed
define check_verdict
	grep -E '^(PASS|FAIL|  )' $(1) || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1); then \
	  grep -q '^FAIL' $(1) || echo "FAIL: no verdict (see $(1))"; exit 1; fi
endef

# PLACEMENT ESTIMATES
# Netlist and estimated SPEF of each level from its database, while no extracted SPEF exists.
check-views: $(CHECKS)/views/hash_tile.v $(CHECKS)/views/hash_complex.v

$(CHECKS)/views/hash_tile.v $(CHECKS)/views/hash_tile.spef &: $(CHECK_TILE_DATABASE) checks/placed_views.tcl
	@mkdir -p $(@D)
	LEVEL=hash_tile DATABASE=$(CHECK_TILE_DATABASE) NETLIST=$(CHECKS)/views/hash_tile.v \
	SPEF=$(CHECKS)/views/hash_tile.spef TILE_VIEWS=$(CHECK_TILE_VIEWS) \
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/placed_views.tcl > $(CHECKS)/views/hash_tile.log 2>&1

$(CHECKS)/views/hash_complex.v $(CHECKS)/views/hash_complex.spef &: $(CHECK_TOP_DATABASE) checks/placed_views.tcl
	@mkdir -p $(@D)
	LEVEL=hash_complex DATABASE=$(CHECK_TOP_DATABASE) NETLIST=$(CHECKS)/views/hash_complex.v \
	SPEF=$(CHECKS)/views/hash_complex.spef TILE_VIEWS=$(CHECK_TILE_VIEWS) \
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/placed_views.tcl > $(CHECKS)/views/hash_complex.log 2>&1

CHECK_HIERARCHY = TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  TOP_SPEF=$(CHECK_TOP_SPEF) TILE_SPEFS="$(CHECK_TILE_SPEFS)" SDC=constraints/hash_complex.func.sdc

# FLAT TIMING
# One session for each mode and corner, since a session with several corners mixes their clock
# latencies.
check-timing: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF)
	@mkdir -p $(CHECKS)/timing
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CHECKS)/timing/$${mode}_$$corner.log; \
	    ( CORNER=$$corner MODE=$$mode REPORTS=$(CHECKS)/timing $(CHECK_HIERARCHY) SDC=constraints/hash_complex.$$mode.sdc \
	      $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/flat_timing.tcl > $$log 2>&1; status=$$?; \
	      grep '^flat timing' $$log; $(call check_verdict,$$log) ) || failed=1; \
	  done; \
	done; \
	exit $$failed

# CLOCK AT THE STAGE PORTS
# The clock arrival at the registers behind each stage port, for the integration notes.
.PHONY: check-port-clock

check-port-clock: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF)
	@mkdir -p $(CHECKS)/port_clock
	@failed=0; \
	for corner in SS FF; do \
	  log=$(CHECKS)/port_clock/$$corner.log; \
	  ( CORNER=$$corner REPORTS=$(CHECKS)/port_clock $(CHECK_HIERARCHY) \
	    $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/port_clock.tcl > $$log 2>&1; status=$$?; \
	    sed -n '/^stage /,/^mean arrival /p' $$log; $(call check_verdict,$$log) ) || failed=1; \
	done; \
	exit $$failed

# POWER OF THE WORKLOAD
# TT gives the table that the IR runs read. SS is reported beside it, in a folder of its own.
check-power: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF) $(CHECKS)/workload/window.txt
	@mkdir -p $(CHECKS)/power/SS
	@failed=0; \
	for corner in TT SS; do \
	  out=$(CHECKS)/power; [ $$corner = TT ] || out=$(CHECKS)/power/$$corner; \
	  ( CORNER=$$corner CLOCK_TREE=$(CHECK_CLOCK_TREE) SRAM_MW=$(CHECK_SRAM_MW) $(CHECK_HIERARCHY) \
	    ACTIVITY_SCRIPT=tools/workload_activity.tcl WINDOW_DIR=$(CHECKS)/workload SCOPE=hash_tb/dut REPORTS=$$out \
	    POWER_TABLE=$$out/instances.tsv \
	    $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/power.tcl > $$out/power.log 2>&1; status=$$?; \
	    sed -n '/^group /,/^SRAMs at /p' $$out/power.log; $(call check_verdict,$$out/power.log) ) || failed=1; \
	done; \
	exit $$failed

# IR DROP OF EACH LEVEL
# Both take every instance's power from the workload's table.
$(CHECKS)/ir/top/drops.tsv: check-power $(CHECK_TOP_DATABASE) $(CHECK_BUMPS)
	@mkdir -p $(@D)
	@DATABASE=$(CHECK_TOP_DATABASE) BUMPS=$(CHECK_BUMPS) POWER_TABLE=$(CHECKS)/power/instances.tsv \
	TILE_VIEWS=$(CHECK_TILE_VIEWS) RESISTANCE=$(CHECK_IR_RESISTANCE) FEED=$(CHECK_IR_FEED) \
	FEED_POINTS=$(CHECK_FEED_POINTS) OUT=$(@D) \
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/ir_top.tcl > $(@D)/ir.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! [ -s $@ ]; then grep '^FAIL' $(@D)/ir.log || echo "FAIL IR drop, top: see $(@D)/ir.log"; \
	  rm -f $@; exit 1; fi

# Bad input of the feed points: a feed file without VSS points, which must fail before any analysis.
.PHONY: check-ir-feed-bad
check-ir-feed-bad: $(CHECK_TOP_DATABASE)
	@mkdir -p $(CHECKS)/ir/feed_bad
	@DATABASE=$(CHECK_TOP_DATABASE) BUMPS=$(CHECK_BUMPS) POWER_TABLE=/dev/null TILE_VIEWS=$(CHECK_TILE_VIEWS) \
	RESISTANCE=$(CHECK_IR_RESISTANCE) FEED=points FEED_POINTS=tests/cases/ir_feed/no_vss.toml OUT=$(CHECKS)/ir/feed_bad \
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/ir_top.tcl > $(CHECKS)/ir/feed_bad/ir.log 2>&1; \
	grep '^FAIL' $(CHECKS)/ir/feed_bad/ir.log; grep -q '^FAIL IR drop, top: no VSS source (points)' $(CHECKS)/ir/feed_bad/ir.log

# The top's own IR check with sign-off's per-instance power, at sign-off's feed points.
.PHONY: check-ir-signoff-power
check-ir-signoff-power: $(CHECKS)/ir/signoff_power/power.tsv $(CHECK_TOP_DATABASE)
	@DATABASE=$(CHECK_TOP_DATABASE) BUMPS=$(CHECK_BUMPS) POWER_TABLE=$(CHECKS)/ir/signoff_power/power.tsv \
	TILE_VIEWS=$(CHECK_TILE_VIEWS) RESISTANCE=$(CHECK_IR_RESISTANCE) FEED=points \
	FEED_POINTS=$(CHECK_FEED_POINTS) OUT=$(CHECKS)/ir/signoff_power \
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/ir_top.tcl > $(CHECKS)/ir/signoff_power/ir.log 2>&1; \
	status=$$?; grep -E '^IR drop, top: .*(sources|mW)|Percentage drop' $(CHECKS)/ir/signoff_power/ir.log; \
	if [ $$status -ne 0 ] || ! [ -s $(CHECKS)/ir/signoff_power/drops.tsv ]; then \
	  grep '^FAIL' $(CHECKS)/ir/signoff_power/ir.log || echo "FAIL IR drop, top: see $(CHECKS)/ir/signoff_power/ir.log"; exit 1; fi

$(CHECKS)/ir/tile/drops.tsv: check-power $(CHECK_TILE_DATABASE)
	@mkdir -p $(@D)
	@DATABASE=$(CHECK_TILE_DATABASE) POWER_TABLE=$(CHECKS)/power/instances.tsv RESISTANCE=$(CHECK_IR_RESISTANCE) OUT=$(@D) \
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit checks/ir_tile.tcl > $(@D)/ir.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! [ -s $@ ]; then grep '^FAIL' $(@D)/ir.log || echo "FAIL IR drop, tile: see $(@D)/ir.log"; \
	  rm -f $@; exit 1; fi
