ECO 01: the calendars' late results on release 1.1's routed top
================================================================

Release 1.1's calendar filled a context on every late result and wrote its
context bank word, whatever the context's state. The interface specification
(section Contexts) drops a late result for a context that is not waiting. The
change is made as a functional ECO on release 1.1's final top (commit
fbd78a2's database): ``eco/calendar.patch`` is applied to a copy of ``rtl/``,
the copy is synthesized as the top was, and ``flow/hash_complex_eco/eco.tcl``
edits the routed database. The tile does not change.

Figures are from the ECO stage of the commit that adds this record, on the
build of release 1.1 from commit fbd78a2's scripts, and from the sign-off
runs named below.

The patch
---------

The fill of context c and the context banks' write enable both require the
context to be waiting during the write cycle, arrival + 1. The enable is
written as a lookup of the 128 waiting bits by the result index:

::

  fill[c] = result_valid & result_late & (result_index == c) & state_waiting[c];
  assign context_write = result_valid & result_late & state_waiting[result_index];

A first version wrote the enable as the OR of the 128 fill terms. It gathers
the terms from every context's registers back to the banks, and ended at
-166 ps at the banks' enables after the ECO, where release 1.1 had +209 to
+350 ps there. With the lookup, the ECO places the cells that only the banks'
enables use at the banks (205 cells), so the late index meets the lookup
there and the early waiting bits travel instead.

Boundary cases, worked through the patch against the specification, are in
the design review (T1 to T6). The Contexts section now says that the state
during cycle arrival + 1 decides, and the Reset section says what a held
result does after a one-cycle reset.

The ECO stage
-------------

``flow/lib/eco_cones.py`` finds the changed registers. It simulates the
routed netlist and the patched RTL's netlist on the same random words (eight
passes of 40,960 bits, in chunks with a one probability from 1/32 to 31/32),
with every register, port, macro and tile output as a leaf, and compares the
words at every endpoint. Gate and net names differ between the two netlists;
register names match.

::

  eco_cones: 1548 changed endpoints (DFFHQNx1_ASAP7_75t_R 1024, ICGx1_ASAP7_75t_L 512, fakeregfile_128x64 12)
  eco_cones: 5101 new cells, 5101 new nets, 9051 inputs from routed nets

These are the two state bits of the 512 contexts, their 512 state clock
gates, and the 12 context-bank enables. Uniform random words alone missed up
to 11 clock gates, whose change shows only where the OR of the columns'
indexes decodes to a context with many zero bits; the biased chunks found all
1,548, with four and with eight passes.

The stage then, in one session:

- adds the new cones, taking each input from the routed net that carries the
  same function where one exists, and reconnects the 1,548 endpoints;
- removes the 4,293 gates that no longer drive anything, and lists them;
- moves 2,903 new loads from the root of a buffered signal to the copy
  nearest to them, passing over copies with more than 16 loads (connected to
  the roots, the new loads overflowed the global route by 770,864 and the
  estimate read -7.4 ns);
- places the new cells with every start cell held FIRM, fill taken out first
  and placed again before the detailed route;
- repairs only the new logic: start cells are dont_touch, and so are the nets
  that the ECO did not touch, then start cells on the failing paths may swap
  threshold in place; slew and load are repaired only on extracted wires;
- routes incrementally, extracts, repairs once more and routes again.

The stage takes about 6 minutes on 8 threads. The router ended with 0
violations in both routes.

Timing
------

From the stage's own extraction (one RC set for SS and FF), functional mode:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at FF, scan_en free (ps)
   * - release 1.1 final top
     - +8.9
     - 0
     - +10.8
   * - after the ECO
     - -86.1
     - -5,205.8
     - +10.8

The worst ends are the calendars' state clock gates and state registers, and
the context banks' enables. Their paths start at the return crossbar's column
registers: the result index is collected along the band and reaches the
calendars at about 1,100 ps, and the decode, the waiting term and the next
state follow. Other attempts, each a run of the stage:

.. list-table::
   :header-rows: 1

   * - Stage variant
     - Setup WNS at SS (ps)
     - Why it was left
   * - enable as the OR of the fill terms, no repair
     - -921.0
     - new x1 cells on long wires, new loads on the roots of buffered signals
   * - the same with nearest copies and repair on global routes
     - -166.4
     - the gather of 128 terms to the banks binds
   * - enable as a lookup, cells at the banks, slew repair on global routes
     - -86.6
     - the slew repair strung buffers along the index's nets
   * - slew repair on extracted wires only
     - -78.5
     - the repair shifted 629 start cells by a site or two
   * - start cells also resized in place to the same footprint
     - -33.9
     - 1,753 start cells moved: the frozen placement fails
   * - start cells put back, threshold swaps only (this record)
     - -86.1
     - held

No variant met setup with every start cell in place. The miss is listed in
``signoff/pending``.

Frozen table and ECO targets
----------------------------

``signoff run signoff/hash_complex_eco.toml --only frozen,goals`` on this
database:

::

  PASS  frozen       7 of 7 items passed, 292 s
          note: placement: frozen.except allows 4293 changes
  FAIL  goals        2 of 5 items passed
          fail nets_rerouted: 24549 (at most 14500)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 10,694
     - at most 14,100
   * - cells_removed
     - 4,293
     - the except list
   * - cells_resized
     - 2,521 (threshold swaps of start cells)
     - none
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 24,549
     - at most 14,500 (missed)

The except list is exactly the removed gates, by name
(``signoff/hash_complex_eco.frozen.toml``, written by ``make eco-frozen``
and held to the stage's list by ``make check-eco-frozen``).

Equivalence
-----------

The equivalence check of the ECO's final netlist against the patched RTL
(``make equiv-eco``) did not prove it. With the synthesis hints, 814 points
at the state clock gates and registers stayed undecided within the budget;
without them the checker reported differences at ports downstream of the
calendars (``u_tile_4.req_valid`` at frame 878 with a 600 s budget,
``u_tile_1.req_valid`` at frame 1,470 with 2,400 s), which the reservation
reaches through the calendars' spare contexts. Against the patched RTL's
synthesized netlist instead of the RTL it reported 12,506 points. These
verdicts were right, as sign-off's check below showed.

``make check-eco-cones`` compared the ECO's final netlist and the patched
RTL's synthesized netlist by simulation: all 59,039 endpoints agreed on eight
passes of random words. On release 1.1's final netlist the same check fails
(``make check-eco-cones-bad``). It passed this wrong netlist too, so it is a
weak check, kept only as a quick look.

Sign-off's own equiv check then showed that this evidence was wrong. A
partial run (``--only`` lock to electrical, stopped after equiv) gave::

  FAIL  equiv        5 of 6 items passed, 1084 s
          fail registers: 1787 of 23910 registers' next states differ from the synthesised netlist:
          u_calendar_0.g_context[0].age_q[0], u_calendar_0.g_context[0].age_q[1], ... and 1782 more

with a SAT counterexample for each. The state registers and the ages behind
the changed state clock gates differ, so some of the routed nets that the
stage reused on equal words carry other functions, which differ only on input
patterns that the random words did not reach (the comparison of the final
netlist shares the same blind spot). The same partial run passed lock, size,
structure, design, placement, crossings, bench (15 of 15 on the patched RTL),
grid and coverage. Run eco-02 proves each reused net before it is taken.

Formal and bench
----------------

- ``formal-calendar-late``: the patched calendar proved (k-induction, 336 s)
  to leave a free or filled context's state, age, tag, clock gate and bank
  enables unchanged on a late result. ``formal-calendar-late-release`` finds
  the counterexample on release 1.1's calendar at step 1, context 127.
- ``formal-calendar-eco``: survivor 100's proof passes on the patched
  calendar without the late-result rule (302 s). The rule is no longer needed.
- ``make calendar-rule-eco``: the bench with the calendar checker on the
  patched copy, 12 of 12 runs pass; the checker now watches the calendar's
  result inputs, since the patched calendar leaves no trace of a dropped
  result. ``calendar-rule-eco-bad`` fails on a return crossbar that keeps its
  results through a reset.

Not run
-------

The whole sign-off run of the ECO's top, the release runs and the own checks
on the ECO's hierarchy (flat timing, power, IR) were not run in this pass.
