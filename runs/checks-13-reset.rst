Checks 13: reset length
=======================

The interface specification asks for ``rst_n`` low for at least 2 cycles, but
the four-state check (``make xcheck``) also passes with a one-cycle reset
(``XCHECK_ARGS=+reset_cycles=1``). That run starts from an idle complex, so
nothing is in flight when the reset comes. We worked the minimum out from the
reset registers, showed in simulation what a one-cycle reset leaves behind,
and moved every reset of the reset run to the stated minimum.

Reset pipeline
--------------

The top registers ``rst_n`` once at the clock corner (``hash_reset``). That
register clears the top's logic and drives each tile's ``rst_n`` pin, and
the tile registers it again. Ready and the issue enable follow the top's
register by one cycle. With ``rst_n`` low in cycles R to R+n-1:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Top in reset
     - Tiles in reset
     - Ready
     - Cleared at the end of the cycle
   * - R
     - no
     - no
     - high
     - nothing; a beat accepted now is reserved in R+1
   * - R+1
     - yes
     - no
     - high
     - the top: schedules, arrival masks, slots, contexts, request band and
       return band registers; the beat accepted in R is dropped
   * - R+2
     - only if n >= 2
     - yes
     - low
     - the tiles: input registers, queue, lane control and result pipeline;
       with n >= 2 also the top again, which drops the result in the tiles'
       output registers and the beat accepted in R+1
   * - R+3
     - no (n = 2)
     - only if n >= 2
     - low for n = 2, high for n = 1
     - the tiles again (n = 2)
   * - R+n+2
     - no
     - no
     - high
     - first access after the reset

Cycle R+2 is the one that needs the second reset cycle, for two reasons:

- A tile's output register still holds a result from before the reset in
  R+2, because the tile is first cleared at the end of R+2. The return
  crossbar's column register takes it at the end of R+2 unless the top is
  still in reset. With n = 1 the result reaches the calendar in R+3. The
  calendar writes it to a bank, and a late one also sets its context to
  filled, although the reset has freed it. The context keeps its old tag.
- Ready is still high in R+1, so a beat accepted then is reserved in R+2.
  With n = 1 the reservation unit is out of reset and grants it under the
  port order from before the reset. That order starts again in R+3, while the
  arrival masks keep shifting as if it had rotated, so the masks no longer
  match their stages.

Both need the top in reset at the end of R+2, so n >= 2. The minimum stays at
2 cycles. The interface specification's section Ready and reset now states
the derivation, and its sentence on dropped results names the cycles (a
result that arrives in R+1 or later). The plan's paragraph on the reset
length gives the second reason too.

Short-reset demonstration
-------------------------

The reset run gained a directed step that reproduces the first fault. It
waits for a late grant, starts a reset two cycles before that result's
arrival, keeps the ports idle until ready returns, and sends the packet's
second pass in the first cycle of high ready. The context was freed by the
reset, so the pass must get a miss with no context.

``+reset_cycles=N`` sets the length of every minimum reset in the runs
(default 2). ``make reset-length`` runs the reset run with a one-cycle reset
and passes only when the first mismatch of the run is the held pass, answered
with a hit. It is not in the design's bench list, because that run is meant
to fail. The output on the RTL:

::

  held pass: stage 3 context 0 issued in cycle 179
  MISMATCH cycle 196 stage 3 (OUT_PASS_FREE, issued 179, engine -1, delay 0, arrival 0)
    miss    expected 1 got 0
    data    expected 00000000000000000000000000000000
            got      0000000020d630aaa23e4a806101cdbd
  PASS reset-length: a 1-cycle reset returns a result from before it

The reset started in cycle 176, and the late result arrived in 178. On a
copy of the testbench outside the repository that also printed the model's
pending fills before the reset, the fill of that context carried exactly
the data above, so the pass returned the result computed before the reset.
The run goes on to later mismatches on stage 3 (``OUT_LATE``, context field
expected 90, got 91), in which the complex skips a context that the model
holds free. Their cause was not traced.

The target fails on a bad input, a reset that is long enough:

::

  $ make reset-length RESET_SHORT_CYCLES=2
  FAIL reset-length: no old result at the held pass with a 2-cycle reset (see .../reset-length.log)

We ran the reset run with ``+reset_cycles=1`` for seeds 1 to 8. All eight
failed first at the held pass. Seeds 2 and 5 then stopped at the return
crossbar's arrival check, which is the second fault. In seed 2 the reset
started in cycle 1661, four beats accepted in 1662 were reserved in 1663
with arrivals 1673 and 1675, and the check failed in cycle 1673
(``hash_rsp_xbar.sv:110``). We read this as the stale port order from the
RTL and the trace. It was not followed in a waveform.

Reset runs at the minimum
-------------------------

Every reset of ``+test=reset`` now has the length of ``+reset_cycles``, 2 by
default, except the random lengths of 3 to 6 in its last part, which stay.

.. list-table::
   :header-rows: 1

   * - Case
     - Where
   * - reset alone
     - the first reset, after scan noise with no traffic; the reset with
       every context held and the ports idle
   * - reset in mid-traffic
     - the new late-arrival step; split keys around a reset; the random
       resets, some of them before ready has returned
   * - random start state
     - ``+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6`` in
       the design's bench list and ``make bench``; ``+test=reset`` in the
       simulator with ``--two-state=random:N --two-state-module
       hash_complex`` for N = 1 to 3 in ``make xcheck``
   * - access in the first cycle of ready
     - split keys around a reset (checked against the ready cycle); the
       held pass of the late-arrival step

The split-key step now works at any length: it idles until the last cycle of
low ready, refuses a split key there and issues new work in the first cycle
of high ready. A probe outside the repository showed that both random starts
change the registers' start values with the seed. Without the options the
registers start at zero in Verilator and unknown in the simulator.

Testbench clean-up
------------------

The runs' repeated blocks are now shared: the start with the mixed profiles
(``start_with_profiles``), the busy-traffic mix (``set_traffic``), the
wind-down, sending the held second passes, the return after a reset, split
keys and their CONTINUE beats on every stage, and the lookup of a tag's slot
(``slot_of``). Before the reset changes we compared the old and the new
testbench. Every run's model summary and cycle count were identical, and
the model's grant traces (``+trace``) were identical for the ten runs other
than the reset runs.

One first attempt did not match. A function that draws random numbers, put
in one arm of a conditional expression, was called in Verilator even when
the other arm was taken, and the stimulus of nine runs changed. The idle
beats keep an if statement, with a comment.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - reset run cycles, seed 1 / seed 6
     - 2,520 / 2,693
     - 2,518 / 2,792 (seed 6 from a random start)
   * - resets in the reset run, seed 1 / seed 6
     - 14 / 13
     - 16 / 14
   * - all twelve runs (``make bench``)
     - 10.6 s
     - 8.8 to 11.8 s
   * - ``make xcheck``
     - 1 run
     - 4 runs, all pass

::

  signoff run signoff/hash_complex.toml --only lock,design,bench
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 33 s
  PASS  bench        15 of 15 items passed, 397 s
  SIGNOFF PARTIAL hash_complex (not signed off): 3 passed

The function checks on the working tree with these changes:

::

  signoff run signoff/hash_complex.toml --only lock,design,bench,mutants,coverage
  PASS  bench        15 of 15 items passed, 487 s
  PASS  coverage     3 of 3 items passed, 512 s
        lines: 100 % (at least 90), 522 of 522 covered
        branches: 100 % (at least 90), 107 of 107 covered
  PASS  mutants      2 of 2 items passed, 1064 s
        all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
        control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  figures: bench_lookups_per_ns=4.2017 bench_cycles=1984

Coverage and mutants are unchanged from run checks-09, with the same five
survivors (3, 19, 21, 100, 102). The throughput and the workload's cycles
are unchanged.

``make scan-shift`` on the final databases passed at both levels (4 of 4
tile chains, 40 of 40 top chains). The scan testbench shares no file with
the changed ones.

What was not run
----------------

- The bank write of a stale result that meets its slot was not shown: the
  parked word is written again before any read, so no port shows it.
- The second fault was seen only through the RTL's arrival check and the
  model's trace, not at a port and not in a waveform.
- ``make reset-length`` is not part of CI.
- The gate-level runs of the sign-off command were not run with the new
  testbench.
