ECO 03: setup closed on the routed top
======================================

Run eco-02's ECO missed setup by 63.5 ps at SS in the flow (55.7 ps in
sign-off), at the context banks' write enables and the contexts' state
gates and state registers. This run reads those paths, tries five changes,
keeps three, and closes setup with every start cell in its place. The patch
is run eco-02's; ``eco/calendar.patch`` is unchanged.

Figures are from the flow's own extraction at SS and FF, on the build of
release 1.1 from commit fbd78a2's scripts; the run of each line is named by
its commit, or "not kept" where its change was taken back.

The path
--------

In run eco-02 the worst path starts at the return crossbar's
``column_valid[1]`` register (clock at 543 ps) and reaches calendar 1's
result index at 1,090 ps through start cells. The lookup of the waiting
bits by the index follows: twelve new cells and three buffers, 360 ps, to
the bank's ``wen_in``, whose required time is 1,408 ps. Synthesis builds
the lookup as a chain of small OR and AND-OR gates, because it sees the
clock met there. The state gates' paths fail by up to 17 ps behind a chain
of four new buffers on a start net (``_125049_``): the new per-context
gates took their signals from the top of that net's routed buffer tree,
since the tree's leaves had fed only removed gates and were removed too.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Setup WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
   * - run eco-02
     - 692aaf6
     - -63.5
     - -942.5
     - +10.8
   * - repair settings of the router's own (tools/eco_repair.tcl: area worth
       of the period 30, reachable endpoints closed, high effort); at the
       defaults the repair on extracted wires stopped after one step
     - 09efc51, 80c6cbf
     - -43.8
     - -321.2
     - +10.8
   * - synthesis of the patched RTL with maximum delays of 650 ps to the
       bank enables, state gates and state registers
     - not kept
     - -92.3
     - -14,622.8
     - not read
   * - the bank enable as eight lookups by each column's registered index,
       the hit column picking one (an RTL change to the calendar, the return
       crossbar and the top)
     - not kept
     - -510.7 at global route after repair, run stopped
     - -83,223.0
     - not read
   * - new loads take the leaves of the routed buffer trees that fed removed
       gates; the placement of bank-only cells at the bank pins goes
     - 60a6d54
     - -30.4
     - -224.0
     - +10.8
   * - start cells may take a larger size where it fits at their start place,
       on extracted wires only
     - 60a6d54
     - -18.7
     - -50.4
     - +10.8
   * - a context bank whose enable misses on the routed wires gets its write
       clock through two buffers
     - not kept
     - +7.9
     - 0
     - +0.7
   * - the same with one buffer, and threshold swaps keep their wires
     - the commit that adds this record
     - +8.0
     - 0
     - +10.8

The changes not kept:

- The maximum delays made synthesis build the lookup in 240 ps instead of
  370 ps by its own estimate, but they also rebuilt the return crossbar,
  whose new nets equal none of the routed ones: the cones grew from 5,597 to
  7,205 cells, and only 4,544 of 5,099 candidate nets were proved equal and
  reused.
- The column lookups take 32 lookups of 128 waiting bits in the four
  calendars, each by a column's index from its register, so only the hit
  follows the arbitration. Both proofs passed on it (``calendar_late`` in
  431 s, ``calendar_eco`` in 375 s, the harnesses taking each column's hit
  and fields, at most one column hitting) and the calendar rule held on 12
  of 12 bench runs. The layout did not: 8,083 new cells, each column's
  index bits with some 256 loads, -1,941.9 ps at global route before
  repair and -510.7 ps after 13,079 buffers. With the bank-only cells at
  the bank pins it was -3,438.0 ps before repair. The patch went back to
  run eco-02's.
- Resizing start cells on the global routes' estimates took 11,208 of them,
  since the whole top reads slower there; 4,723 sizes came back where the
  larger cell did not fit, the repair then ended at -135.5 ps, and a resized
  cell left its guided region, which failed the placement check.
- Two write clock buffers gave 46 ps at FF and left the write data of
  calendar 1's bank 1 with 0.7 ps of hold slack.
- Letting the nets that the ECO leaves alone give way last in the detailed
  routes (the router's ``-first_nets``) left 31,745 nets rerouted against
  31,546 without it, and +6.8 ps setup and +9.9 ps hold.

The kept changes
----------------

- ``flow/hash_complex_eco/eco.tcl`` removes dead gates in two passes. The
  first keeps buffers: 506 of them lost all their loads. The new loads then
  take the nearest copy of their signal, and the second pass removes the
  kept buffers that took none (82). 4,284 gates are removed in all.
- On extracted wires, the repair may give start cells a larger size or the
  other threshold. ``keep_start_cells_in_place`` puts back any start cell
  that the resizing shifted, keeps a larger size only where the cell fits
  beside the other start cells and blocks inside its row and its guided
  region, and gives every other start cell its start size back. 5,642
  start cells kept a new size or threshold, 1,493 got their start size
  back, and the ECO's own cells were repaired once more around them.
  Threshold swaps keep their pins, so their nets keep their wires: 4,285
  nets lost their wires after the repair, against 9,363 before.
- ``delay_bank_write_clocks`` puts one BUFx2 between a context bank's SRAM
  clock buffer and its ``wclk`` pin, where the bank's write enable misses
  setup on the routed wires; the read clock stays. It delayed calendar 0's
  banks 0 and 1 (-2.2 and -2.9 ps) and calendar 1's three banks (-30.1 to
  -26.4 ps). The five buffers are listed in
  ``build/hash_complex_eco/reports/eco_clock_cells.txt`` and excepted by
  name in the frozen table (``make eco-frozen``), with its reason.

::

  ECO: 4202 dead gates removed, 506 buffers kept for the new loads
  ECO: 2649 new loads moved to a nearer copy of their signal
  ECO: 4284 dead gates removed in all
  ECO: 12095 nets to route again
  ECO repaired at global route SS: wns_ps -72.0 tns_ps -5475.2 hold_ps 33.4
  ECO routed SS: wns_ps -30.1 tns_ps -220.6 hold_ps 33.9
  ECO: 5 context bank write clocks delayed
  ECO: 5642 start cells keep a larger size in place, 1493 get their start size back
  ECO: wires of 4285 nets of repaired cells removed
  after ECO SS: wns_ps 8.0 tns_ps 0.0 hold_ps 33.9
  after ECO FF: wns_ps 193.4 tns_ps 0.0 hold_ps 10.8
  after ECO, scan_en free FF: hold_ps 10.8

The worst setup endpoints after the ECO are calendar 1's bank 0 write enable
(+8.0 ps), a state gate of calendar 3 (+8.5 ps) and a reservation register
(+9.1 ps).

Sign-off's frozen check
-----------------------

``signoff run signoff/hash_complex_eco.toml --only frozen -j 2`` on this
database::

  PASS  frozen       7 of 7 items passed, 328 s
          note: placement: frozen.except allows 4284 changes
          note: clock_tree: frozen.except allows 10 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco-02
     - This run
     - Goal
   * - cells_added
     - 10,596
     - 11,060
     - at most 14,100
   * - cells_removed
     - 4,346
     - 4,284
     - the except list
   * - cells_resized
     - 3,362
     - 5,642
     - none
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 25,769
     - 31,546
     - at most 14,500 (missed)

The clock tree's exceptions are the five buffers and the five banks that
they clock: sign-off names a sink whose clock driver changed by the sink's
name, so the first try with the buffers alone failed its clock_tree item.
The ECO's own nets already number 16,380 (12,095 routed after the edits and
4,285 after the repair), more than the goal, and the router reroutes as many
neighbours again. The goal stays missed and listed in ``signoff/pending``.
