# SETTINGS
BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
BENCH_THREADS ?= 8
BENCH_SECONDS ?= 40
BENCH_PERIOD_NS := 0.952
VERILATOR ?= verilator
POPPY ?= poppy

BENCH_RTL := rtl/hash_pkg.sv $(filter-out rtl/hash_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := models/icg_asap7.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v
BENCH_TB := $(shell cat tb/bench.f)
BENCH_BIN := $(BENCH_BUILD)/obj/Vhash_tb

# One entry a run, with commas for the spaces between plusargs. The design's
# bench entry lists the same runs. The second reset run starts from random
# register contents.
BENCH_RUNS := test=workload test=two_beat test=two_beat,seed=2 test=mixed test=mixed,seed=3 test=recirc \
  test=recirc,seed=4 test=config test=config,seed=5 test=reset \
  test=reset,seed=6,verilator+rand+reset+2,verilator+seed+6 test=review

XCHECK_ARGS ?=
XCHECK_RANDOM_SEEDS ?= 1 2 3
RESET_SHORT_CYCLES ?= 1

.PHONY: bench bench-build xcheck reset-length

# BENCH IN VERILATOR
bench-build: $(BENCH_BIN)

# bench_build OBJ,SOURCES: the bench built into OBJ from SOURCES
define bench_build
	@mkdir -p $(1)
	@$(VERILATOR) --binary --timing --top-module hash_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --threads 1 --build-jobs $(BENCH_THREADS) -Mdir $(1)/obj -o Vhash_tb \
	  $(BENCH_MODELS) $(2) > $(1)/build.log 2>&1 \
	  || { grep -E '%Error' $(1)/build.log | head -n 20; exit 1; }
endef

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bench.f tools/sim.mk
	@echo "verilator: building the bench"
	$(call bench_build,$(BENCH_BUILD),$(BENCH_RTL) -f tb/bench.f)

# Verilator closes every run with notices that start with "- ", so the last
# line before them must be BENCH PASS.
bench: $(BENCH_BIN)
	@status=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(BENCH_BIN) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (see $$log)"; status=1; \
	  fi; \
	done; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	echo "bench: all runs in $$seconds s"; \
	if awk -v seconds=$$seconds 'BEGIN { exit !(seconds > $(BENCH_SECONDS)) }'; then \
	  echo "bench: over $(BENCH_SECONDS) s"; status=1; \
	fi; \
	exit $$status

# FOUR-STATE RESET CHECK IN POPPY
# XCHECK_ARGS=+reset_cycles=N shortens the reset, and 0 leaves it out. The reset run then starts
# from random register contents in the complex, once for each seed.
# poppy_sim CACHE,SOURCES: the simulator's command for the bench from SOURCES
poppy_sim = $(POPPY) sim --top hash_tb --threads 1 --build-threads $(BENCH_THREADS) --cache $(1)/poppy \
  --timescale 1ns/1ps $(BENCH_MODELS) $(2) +period_ns=$(BENCH_PERIOD_NS)
POPPY_SIM := $(call poppy_sim,$(BENCH_BUILD),$(BENCH_RTL) -f tb/bench.f)

# xcheck_runs LOGS,SIM: the four-state run and the reset runs from random starts
define xcheck_runs
	@mkdir -p $(1)/poppy
	@status=0; \
	for run in xcheck $(addprefix random:,$(XCHECK_RANDOM_SEEDS)); do \
	  log=$(1)/$$run.log; \
	  case $$run in \
	    xcheck) $(2) +test=xcheck $(XCHECK_ARGS) > $$log 2>&1 ;; \
	    *) $(2) +test=reset --two-state=$$run --two-state-module hash_complex > $$log 2>&1 ;; \
	  esac; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$run"; \
	  else \
	    grep -m 10 -e UNKNOWN -e MISMATCH -e Error $$log; \
	    echo "FAIL $$run (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

xcheck: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	$(call xcheck_runs,$(BENCH_BUILD),$(POPPY_SIM))

# RESET SHORTER THAN THE MINIMUM
# A one-cycle reset lets a late result that a tile still holds in the second reset cycle fill its
# context again, so the held pass of the reset run must be answered with that old result. The
# target passes only when the first mismatch of the run is that answer.
reset-length: $(BENCH_BIN)
	@log=$(BENCH_BUILD)/reset-length.log; \
	$(BENCH_BIN) +test=reset +reset_cycles=$(RESET_SHORT_CYCLES) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	held=$$(sed -n 's/^held pass: stage \([0-9]*\) context [0-9]* issued in cycle \([0-9]*\)$$/stage \1 (OUT_PASS_FREE, issued \2,/p' $$log); \
	first=$$(grep -m 1 -A 6 '^MISMATCH' $$log); \
	if [ -n "$$held" ] && echo "$$first" | head -n 1 | grep -q -F "$$held" \
	  && echo "$$first" | grep -q 'miss    expected 1 got 0' && ! grep -q '^BENCH PASS' $$log; then \
	  echo "$$first" | head -n 1; \
	  echo "PASS reset-length: a $(RESET_SHORT_CYCLES)-cycle reset returns a result from before it"; \
	else \
	  [ -z "$$first" ] || echo "$$first" | head -n 1; \
	  echo "FAIL reset-length: no old result at the held pass with a $(RESET_SHORT_CYCLES)-cycle reset (see $$log)"; exit 1; \
	fi

# CALENDAR RULE
# Every bench run again with a checker bound into each calendar, which fails when a late result
# fills a free context. The formal proof of mutant survivor 100 assumes this rule, which no
# proof covers at the top. The bad input is a calendar that lets on-time results fill contexts.
RULE_BUILD := $(BENCH_BUILD)/rule
RULE_BAD_BUILD := $(BENCH_BUILD)/rule_bad
RULE_BAD_CALENDAR := $(RULE_BAD_BUILD)/hash_calendar.sv
RULE_TB := -f tb/bench.f tb/calendar_rule.sv

.PHONY: calendar-rule calendar-rule-bad

# checked_runs OBJ,RUNS,MARK,CHECK: each run of the bench in OBJ, failing on a line with MARK
# from the checker of CHECK that it binds in
define checked_runs
	@status=0; \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  $(1)/obj/Vhash_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if grep -q '$(3)' $$log; then \
	    grep -m 1 '$(3)' $$log; echo "FAIL $$run: $(4) (see $$log)"; status=1; \
	  elif [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $$run: $(4) held"; \
	  else \
	    echo "FAIL $$run: the bench failed (see $$log)"; status=2; \
	  fi; \
	done; \
	exit $$status
endef

# rule_bench OBJ,RTL,TB: build the bench with the checker into OBJ from RTL and TB and run every bench run
define rule_bench
	$(call bench_build,$(1),$(2) $(3))
	$(call checked_runs,$(1),$(BENCH_RUNS),CALENDAR RULE,calendar rule)
endef

calendar-rule: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/calendar_rule.sv
	$(call rule_bench,$(RULE_BUILD),$(BENCH_RTL),$(RULE_TB))

$(RULE_BAD_CALENDAR): rtl/hash_calendar.sv
	@mkdir -p $(@D)
	@test "$$(grep -c "fill\[c\] = result_valid & result_late & " $<)" = 1 || { \
	  echo "FAIL calendar-rule-bad: $< lacks a single fill term"; exit 1; }
	@sed -e "s/fill\[c\] = result_valid & result_late & /fill[c] = result_valid \& /" $< > $@

calendar-rule-bad: $(RULE_BAD_CALENDAR) $(BENCH_MODELS) $(BENCH_TB) tb/calendar_rule.sv
	@$(MAKE) --no-print-directory rule-bad-runs > $(RULE_BAD_BUILD)/runs.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|CALENDAR|%Error.*CALENDAR)' $(RULE_BAD_BUILD)/runs.log | head -n 3; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*: calendar rule' $(RULE_BAD_BUILD)/runs.log; then \
	  echo "PASS calendar-rule-bad: the checker fails on a calendar whose on-time results fill contexts"; \
	else echo "FAIL calendar-rule-bad: the checker passed the bad calendar"; exit 1; fi

.PHONY: rule-bad-runs
rule-bad-runs:
	$(call rule_bench,$(RULE_BAD_BUILD),$(filter-out rtl/hash_calendar.sv,$(BENCH_RTL)) $(RULE_BAD_CALENDAR),$(RULE_TB))

# CALENDAR RULE ON THE ECO COPY
# The patched calendar drops a late result for a context that is not waiting, so the checker
# of the ECO copy watches the calendar's result inputs instead of its fill. The bad input is a
# return crossbar that keeps its results through a reset. A result that a tile still holds two
# cycles into the reset then reaches a context that the reset has freed, and the patched
# calendar drops it, so only the checker can see it.
RULE_ECO_BUILD := $(BUILD)/bench-eco/rule
RULE_ECO_BAD_BUILD := $(BUILD)/bench-eco/rule_bad
RULE_ECO_BAD_XBAR := $(RULE_ECO_BAD_BUILD)/hash_rsp_xbar.sv
RULE_ECO_RTL := $(addprefix $(BUILD)/eco/,$(BENCH_RTL))
RULE_ECO_TB := $(addprefix $(BUILD)/eco/,$(BENCH_TB) tb/calendar_rule.sv)

.PHONY: calendar-rule-eco calendar-rule-eco-bad

calendar-rule-eco: $(BUILD)/eco/applied $(BENCH_MODELS)
	$(call rule_bench,$(RULE_ECO_BUILD),$(RULE_ECO_RTL),$(RULE_ECO_TB))

$(RULE_ECO_BAD_XBAR): $(BUILD)/eco/applied
	@mkdir -p $(@D)
	@test "$$(grep -c "column_valid <= '0;" $(BUILD)/eco/rtl/hash_rsp_xbar.sv)" = 1 || { \
	  echo "FAIL calendar-rule-eco-bad: $(BUILD)/eco/rtl/hash_rsp_xbar.sv lacks a single column reset"; exit 1; }
	@sed -e "s/column_valid <= '0;/column_valid <= rsp_valid;/" $(BUILD)/eco/rtl/hash_rsp_xbar.sv > $@

calendar-rule-eco-bad: $(RULE_ECO_BAD_XBAR) $(BENCH_MODELS)
	@$(MAKE) --no-print-directory rule-eco-bad-runs > $(RULE_ECO_BAD_BUILD)/runs.log 2>&1; status=$$?; \
	grep -E '^FAIL|CALENDAR RULE' $(RULE_ECO_BAD_BUILD)/runs.log | head -n 2; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*: calendar rule' $(RULE_ECO_BAD_BUILD)/runs.log; then \
	  echo "PASS calendar-rule-eco-bad: the checker fails on a return crossbar that keeps its results in reset"; \
	else echo "FAIL calendar-rule-eco-bad: the checker passed the bad return crossbar"; exit 1; fi

.PHONY: rule-eco-bad-runs
rule-eco-bad-runs:
	$(call rule_bench,$(RULE_ECO_BAD_BUILD),$(filter-out %/hash_rsp_xbar.sv,$(RULE_ECO_RTL)) $(RULE_ECO_BAD_XBAR),$(RULE_ECO_TB))

# Since the top and the tiles are in reset in the same cycles, the result that the bad return
# crossbar keeps reaches the calendar while it is still in reset, and the checker, rightly, sees
# nothing. The second bad input is a calendar that marks a context filled, not waiting, when a
# late lookup takes it, so its late result meets a context that is not waiting.
RULE_ECO_BAD_TAKE_BUILD := $(BUILD)/bench-eco/rule_bad_take
RULE_ECO_BAD_TAKE := $(RULE_ECO_BAD_TAKE_BUILD)/hash_calendar.sv

.PHONY: calendar-rule-eco-bad-take rule-eco-bad-take-runs

$(RULE_ECO_BAD_TAKE): $(BUILD)/eco/applied
	@mkdir -p $(@D)
	@test "$$(grep -c 'state_q <= CONTEXT_WAITING;' $(BUILD)/eco/rtl/hash_calendar.sv)" = 1 || { \
	  echo "FAIL calendar-rule-eco-bad-take: $(BUILD)/eco/rtl/hash_calendar.sv lacks a single take"; exit 1; }
	@sed -e 's/state_q <= CONTEXT_WAITING;/state_q <= CONTEXT_FILLED;/' $(BUILD)/eco/rtl/hash_calendar.sv > $@

calendar-rule-eco-bad-take: $(RULE_ECO_BAD_TAKE) $(BENCH_MODELS)
	@$(MAKE) --no-print-directory rule-eco-bad-take-runs > $(RULE_ECO_BAD_TAKE_BUILD)/runs.log 2>&1; status=$$?; \
	grep -E '^FAIL|CALENDAR RULE' $(RULE_ECO_BAD_TAKE_BUILD)/runs.log | head -n 2; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*: calendar rule' $(RULE_ECO_BAD_TAKE_BUILD)/runs.log; then \
	  echo "PASS calendar-rule-eco-bad-take: the checker fails on a calendar that takes late contexts as filled"; \
	else echo "FAIL calendar-rule-eco-bad-take: the checker passed the bad calendar"; exit 1; fi

rule-eco-bad-take-runs:
	$(call rule_bench,$(RULE_ECO_BAD_TAKE_BUILD),$(filter-out %/hash_calendar.sv,$(RULE_ECO_RTL)) $(RULE_ECO_BAD_TAKE),$(RULE_ECO_TB))

# READY AND RESET ON THE ECO COPY
# Every run of the ECO bench with a checker bound into the complex, which fails when a port is
# ready while the top's reset register or a tile's own one is low, or not ready while none is.
# The bench can't look inside the complex itself, since its runs also go to the netlists. The
# bad input is release 1.1's rtl/, whose top enters reset one cycle before ready falls.
BENCH_ECO_RUNS := $(BENCH_RUNS) test=reset_ready
READY_ECO_BUILD := $(BUILD)/bench-eco/ready
READY_ECO_BAD_BUILD := $(BUILD)/bench-eco/ready_bad
READY_ECO_TB := $(addprefix $(BUILD)/eco/,$(BENCH_TB) tb/reset_ready.sv)

.PHONY: bench-reset-ready bench-reset-ready-bad

bench-reset-ready: $(BUILD)/eco/applied $(BENCH_MODELS)
	$(call bench_build,$(READY_ECO_BUILD),$(RULE_ECO_RTL) $(READY_ECO_TB))
	$(call checked_runs,$(READY_ECO_BUILD),$(BENCH_ECO_RUNS),RESET READY,ready against the reset registers)

bench-reset-ready-bad: $(BUILD)/eco/applied $(BENCH_RTL) $(BENCH_MODELS)
	$(call bench_build,$(READY_ECO_BAD_BUILD),$(BENCH_RTL) $(READY_ECO_TB))
	@log=$(READY_ECO_BAD_BUILD)/test=reset_ready.log; \
	$(READY_ECO_BAD_BUILD)/obj/Vhash_tb +test=reset_ready +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'RESET READY.*while a reset register is low' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  grep -m 1 'RESET READY.*while a reset register is low' $$log; \
	  echo "PASS bench-reset-ready-bad: the ready run fails on release 1.1's reset"; \
	else \
	  echo "FAIL bench-reset-ready-bad: no ready failure on release 1.1's rtl/ (see $$log)"; exit 1; \
	fi

# FOUR-STATE RESET CHECK AND RESET LENGTH ON THE ECO COPY
# The checks of make signoff, on the RTL that is delivered. In the patched RTL the top and the
# tiles are in reset in the same cycles, and ready follows rst_n by two cycles. After a one-cycle
# reset ready is high in its next cycle, and a beat accepted there is reserved while the top is
# in reset and dropped without a response. The target passes only when the ready run shows such
# a beat; the bad input is a reset of the minimum length, which loses none.
ECO_BENCH_BUILD := $(BUILD)/bench-eco/bench
ECO_BENCH_BIN := $(ECO_BENCH_BUILD)/obj/Vhash_tb
ECO_BENCH_TB := $(addprefix $(BUILD)/eco/,$(BENCH_TB))
ECO_POPPY_SIM = $(call poppy_sim,$(ECO_BENCH_BUILD),$(RULE_ECO_RTL) $(ECO_BENCH_TB))

.PHONY: xcheck-eco reset-length-eco reset-length-eco-bad

$(ECO_BENCH_BIN): $(BUILD)/eco/applied $(BENCH_MODELS)
	$(call bench_build,$(ECO_BENCH_BUILD),$(RULE_ECO_RTL) $(ECO_BENCH_TB))

xcheck-eco: $(BUILD)/eco/applied $(BENCH_MODELS)
	$(call xcheck_runs,$(ECO_BENCH_BUILD),$(ECO_POPPY_SIM))

reset-length-eco: $(ECO_BENCH_BIN)
	@log=$(ECO_BENCH_BUILD)/reset-length-$(RESET_SHORT_CYCLES).log; \
	$(ECO_BENCH_BIN) +test=reset_ready +reset_cycles=$(RESET_SHORT_CYCLES) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	lost=$$(awk '/^reset from cycle / { reset[$$4] = 1 } /^NO RESPONSE / && (($$NF - 1) in reset) { print; exit }' $$log); \
	if [ -n "$$lost" ] && grep -q '^BENCH FAIL' $$log; then \
	  echo "$$lost"; \
	  echo "PASS reset-length-eco: a $(RESET_SHORT_CYCLES)-cycle reset loses a beat accepted in the cycle after it"; \
	else \
	  echo "FAIL reset-length-eco: no beat lost after a $(RESET_SHORT_CYCLES)-cycle reset (see $$log)"; exit 1; \
	fi

reset-length-eco-bad: $(ECO_BENCH_BIN)
	@if $(MAKE) --no-print-directory reset-length-eco RESET_SHORT_CYCLES=2; then \
	  echo "FAIL reset-length-eco-bad: a 2-cycle reset passed as too short"; exit 1; \
	else echo "PASS reset-length-eco-bad: a 2-cycle reset loses no beat"; fi

# WORKLOAD ACTIVITY DUMP
# A second build of the bench with the dump compiled in, so the checking runs above stay without it.
BENCH_DUMP := $(BUILD)/checks/activity
BENCH_DUMP_THREADS ?= 4
BENCH_DUMP_BIN := $(BENCH_DUMP)/obj/Vhash_tb
BENCH_DUMP_VCD := $(BENCH_DUMP)/workload.vcd
BENCH_DUMP_LOG := $(BENCH_DUMP)/workload.log

.PHONY: bench-dump

bench-dump: $(BENCH_DUMP_VCD)

$(BENCH_DUMP_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bench.f tools/sim.mk
	@mkdir -p $(BENCH_DUMP)
	@echo "verilator: building the bench with the activity dump"
	@$(VERILATOR) --binary --timing --trace -DHASH_TB_DUMP --top-module hash_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --threads 1 --build-jobs $(BENCH_DUMP_THREADS) -Mdir $(BENCH_DUMP)/obj -o Vhash_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) -f tb/bench.f > $(BENCH_DUMP)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DUMP)/build.log | head -n 20; exit 1; }

$(BENCH_DUMP_VCD) $(BENCH_DUMP_LOG) &: $(BENCH_DUMP_BIN)
	@$(BENCH_DUMP_BIN) +test=workload +period_ns=$(BENCH_PERIOD_NS) +dump=$(BENCH_DUMP_VCD) > $(BENCH_DUMP_LOG) 2>&1; \
	last=$$(grep -v '^- ' $(BENCH_DUMP_LOG) | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && [ -s $(BENCH_DUMP_VCD) ]; then echo "PASS workload with dump"; \
	else echo "FAIL workload with dump (see $(BENCH_DUMP_LOG))"; rm -f $(BENCH_DUMP_VCD); exit 1; fi
