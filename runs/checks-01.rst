Checks 01: own checks on bad inputs, bench and mutants
======================================================

Each check that the project writes was run once on an input that must fail
it, so that a pass means something.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan and scan check
     - the placed tile (65.4% full) given as the tile's floorplan
     - ``FAIL tile starts at 65.4%, not 62%``, exit 1
   * - four-state reset check
     - no reset (``XCHECK_ARGS=+reset_cycles=0``)
     - ``UNKNOWN cycle 4 stage 1 ready 1 valid x miss x context xxxxxxxx``, exit 1
   * - four-state reset check
     - a 1-cycle reset
     - passes: the RTL clears every control register in one cycle, so this
       check cannot show why the minimum is 2 cycles (see the plan)
   * - equivalence check
     - one XOR2 of the tile's netlist changed to XNOR2
     - NOT-EQUIVALENT, exit 1, first at ``rsp_data[146]`` (six lanes)
   * - equivalence check
     - a 2 s wall budget
     - INCONCLUSIVE, exit 2, and make fails
   * - protocol models
     - the earlier queue rule, no second beat for a broken key, results
       that outlive a reset, early age-out, second passes by index only
     - each ends in its counterexample (model/README.rst)

The sign-off command's function checks on commit 29219ae
(``signoff run signoff/hash_complex.toml --only lock,design,bench,mutants``):

::

  PASS  bench        15 of 15 items passed, 291 s
  FAIL  mutants      1 of 2 items passed, 496 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
  figures: bench_lookups_per_ns=4.2017 bench_cycles=1880

The control-logic draw passed with 15 of 20. The five survivors of the
general draw are listed in ``signoff/pending``: two in the reservation's
arrival search, two in the aging of single contexts, one in the two-beat
arrival. They call for runs that age out every context and that use every
start offset of the arrival search.

The recirc runs were then extended so that every context of every stage is
taken, freed by its own second pass, taken again and aged out. The same
check on commit 9bc2d51:

::

  PASS  bench        15 of 15 items passed, 297 s
  mutants: 27 of 30 caught (90%), 18 of 20 in control logic (90%)

The survivors left are 3, 19 and 21 in the reservation's arrival search (free
gaps of 7 to 15 cycles, which the queue-room rule does not allow for those key
lengths, by tracing the mutated netlist; not proved), 100 (the reset term of
one context's state gate) and 102 (port 3's accept flag, whose registers are
read only two cycles after an accept). The open item was removed.

A full CI run (``bash .ci/run`` on a fresh clone of commit 2d24e18, with an
empty HOME) passed all five steps in 966 s: function (lock, design, bench,
mutants), the flow of both levels to global route, the early sign-off of both
placed levels, the floorplan and scan check, and the equivalence of both
levels.
