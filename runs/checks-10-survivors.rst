Checks 10: survivors 100 and 17
===============================

Two mutant survivors were still argued from the RTL alone: the top's survivor
100 (context 31 of calendar 0 with its state gate always open) and the tile's
survivor 17 (bit 3 of the write field held low in the seed gate of profile 0,
lane 4). We proved each with sby on the RTL and a mutant that ``make formal``
writes from the RTL at run time. Survivor 17 is invisible at the tile's ports
for every write that the top's decoder passes. Survivor 100 is invisible at
the calendar's ports only under a timing rule of the interface specification,
which stays unproven at the top.

Survivor 17
-----------

The mutated enable equals the real one except for a valid write to profile 0
with field 12. We proved two claims that chain at the profile table's write
pins:

.. list-table::
   :header-rows: 1

   * - Item
     - Design and inputs
     - Claim
     - Engine
     - Result
   * - ``profile_path``
     - ``hash_config`` driving one ``hash_tile``, as at the top; every input
       free, ``scan_en`` and the reset included; any start state
     - from the third clock edge on, a cycle with ``write_valid`` high at
       ``u_profile_table`` has ``write_field`` 0 to 4, 8 or 9
     - abc pdr
     - PASS, 1 s
   * - ``profile_table``
     - the real ``tile_profile_table`` and the mutant on the same inputs, from
       one common free start state, with the rule above assumed
     - every register and gate latch pair equal, so the read ports are equal,
       in every cycle
     - smtbmc yices, k-induction, depth 1
     - PASS, 12 s

::

  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.

The first claim holds without a reset because the decoder's ``cfg_valid``
and the tile's ``cfg_in_valid`` are loaded in the same cycle as the address
behind them, with ``scan_en`` free too. The tile's queue assertions are
removed in this run, because free request inputs break the queue-room rule
that they check.

The two claims leave the first two edges after power-up. In those edges the
tile's configuration registers hold their power-up values and may write field
12 to profile 0, which only the mutant turns into a seed write. That seed has
no reset (interface specification, Configuration), so its value is undefined
until the configuration writes it in either design.

Survivor 100
------------

The run record checks-09 held that the age of a free context is never read.
That misses one case. A late result for a free context fills it, and the
filled context keeps the age it had, so that the real calendar and the mutant
then age it out on different ticks. The ``calendar_open`` run below finds
this in five steps: a tick while context 31 is free (the mutant's age goes to
1) and then a late result for context 31 (both fill it, with ages 1 and 0).

The interface specification (Contexts) says that a late result for a context
that is not waiting is dropped, while ``hash_calendar`` fills a free context.
The two agree as long as no late result reaches a free context, and the same
section states that none does: a context ages out no earlier than 49 cycles
after it is taken, and its result is written by the reservation cycle plus 32.

We proved the calendar with that rule assumed. The harness runs the real
calendar 0 (``CONFIG_PORT`` 1) and the mutant on the same inputs, every input
free, from one common free start state without a reset:

- assumed: no late result arrives for context 31 while it is free;
- the six register files are replaced by models whose read word is free and
  shared by both copies, because the banks are written from the same inputs;
- asserted in every cycle: every register and gate latch pair equal, except
  the age of context 31 and the latch of its state gate;
- asserted: the age of context 31 equal whenever the context is not free;
- asserted: all calendar outputs equal, and the banks' read pins equal, which
  justifies the shared read word.

::

  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.

The proof took 250 s in ``make formal`` and 314 s alone. It needs the
register invariants. abc pdr without them gave no answer in 14 minutes, and
abc with signal correspondence before pdr, from all-zero registers, gave
none in 15.

Bad inputs
----------

Each proof has a run that must fail. The mutants and the wide decoder are
written from the RTL into the build folder. Their generators stop with
``FAIL formal: no ... mutant`` (or ``no wide decoder``) when the line that
they change is not found exactly once, which we saw on a copy of the
repository with each of the three lines reordered.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Must give
     - Result
   * - ``calendar_open``
     - fill rule dropped, both copies from all-zero registers, bounded
       depth 6
     - counterexample on context 31's state
     - step 5, 159 s
   * - ``profile_wide``
     - decoder passes fields 8 to 15
     - counterexample on the field rule
     - step 3, 2 s
   * - ``profile_open``
     - field rule dropped, all-zero start, bounded depth 4
     - counterexample on profile 0's state
     - step 2, 13 s

The bounded runs start from all-zero registers to keep them short. From a
free common start state the profile table's bounded run took 49 s instead of
11 s.

Results
-------

``make formal`` now runs ten items, from an empty build folder:

::

  PASS formal room: proved, 14 s
  PASS formal tight: counterexample as expected, reserve_top.\u_reserve.u_room_tight.engine[0].position[3].two_beat_gap at step 6, 13 s
  PASS formal scan_low: proved, 54 s
  PASS formal scan_free: counterexample as expected, port_pair.profile_equal at step 11, 1 s
  PASS formal calendar: proved, 250 s
  PASS formal calendar_open: counterexample as expected, calendar_pair.\context_entry[31].context_state at step 5, 159 s
  PASS formal profile_path: proved, 1 s
  PASS formal profile_wide: counterexample as expected, profile_path.\u_rule.field_decoded at step 3, 2 s
  PASS formal profile_table: proved, 12 s
  PASS formal profile_open: counterexample as expected, profile_pair.\entry[0].profile_state at step 2, 13 s

.. list-table::
   :header-rows: 1

   * - Figure
     - checks-09
     - checks-10
   * - ``make formal`` items
     - 4
     - 10
   * - ``make formal`` wall time
     - 80 s
     - 520 s
   * - outer limit per item
     - 420 s
     - 720 s

The calendar's two items take 409 s of that time. The outer limit was raised
for them, and each task keeps its own time-out (600 s for the proof).

The target's messages now print assertion names with ``printf``, because the
shell's ``echo`` took ``\e`` in ``\entry`` as an escape.

What was not run
----------------

- The fill rule for context 31 is not proved at the top. It rests on the
  reservation's arrival bound, the return crossbar's latency, the decoder's
  tick spacing, and a reset of at least the specification's minimum length
  dropping every late result in flight. None of these is in this harness.
- No test reaches a late result for a free context, so the difference between
  the RTL and the specification's dropping rule was not exercised.
- The first two edges after power-up are outside the survivor 17 proof, as
  described above.
- The calendar proof exceeds three minutes. We did not find a faster engine.
- The sign-off command was not rerun. Its mutant figures do not read these
  proofs, so both survivors still count there.
