Checks 16: the calendar's late-result rule in every bench run
=============================================================

Mutant survivor 100 (context 31 of calendar 0 with its state gate always
open) is proved invisible at the calendar's ports only under the rule that
no late result reaches a free context (run checks-10). No proof covers that
rule at the top. The interface specification, section Contexts, drops a late
result for a context that is not waiting, while the calendar fills the
context on any late result for it, so the RTL meets the specification only
where the rule holds.

``tb/calendar_rule.sv`` is a checker bound into each of the four calendars.
It fails when ``fill`` and ``state_free`` of a context are both high in a
cycle out of reset and out of scan shift, once a reset of at least two
cycles has ended. ``make calendar-rule`` builds the bench with it and runs
all twelve bench runs; it is not part of the bench that sign-off runs.

Results
-------

At commit ade4ced, on the RTL of release 1.0 (unchanged since the freeze):

::

  PASS test=workload: calendar rule held
  ...
  PASS test=reset: calendar rule held
  PASS test=reset,seed=6,verilator+rand+reset+2,verilator+seed+6: calendar rule held
  PASS test=review: calendar rule held

All twelve runs hold the rule, the reset runs with their late result held
across a reset and the run from random register contents among them.

The bad input, ``make calendar-rule-bad``, writes a calendar whose on-time
results fill contexts too, and the checker fails on it in the first run::

  FAIL test=workload: calendar rule (see build/bench/rule_bad/test=workload.log)
  CALENDAR RULE hash_tb.dut.u_calendar_0.u_calendar_rule: a late result fills free contexts ...02000000 at 146132
  PASS calendar-rule-bad: the checker fails on a calendar whose on-time results fill contexts

The first version of the checker was armed by the first low cycle of
``rst_n`` and checked in scan shift too. It failed 2 ns into the run from
random register contents, before the bench's first reset: the bench holds
``rst_n`` low only at time 0 and then shifts scan noise through the random
state. The checker now waits for a reset of at least two cycles and skips
scan shift, which is where the rule applies.

What this shows and what it does not
------------------------------------

- Survivor 100 cannot show at the top's ports in any bench run, since the
  formal run of checks-10 covers every cycle in which the rule holds.
- This is a simulation check over the bench's stimulus, not a proof. The
  rule stays unproven at the top for all inputs, and survivor 100 stays
  listed as a weakness.
- The difference between the RTL and the interface specification for a
  late result to a free context stays. The checker shows it is not reached
  in the bench runs.
