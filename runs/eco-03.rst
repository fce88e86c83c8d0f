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

Flow gate and equivalence
-------------------------

``make flow-gate-eco`` on the final database: 15 passed, 0 pending, 0
failed (setup +8.0 ps in func at SS, hold +10.8 ps at FF in both modes, 0
router violations). ``make equiv-eco``: EQUIVALENT (exit 0), the ECO's
netlist against the patched RTL with ``scan_en`` held at 0. ``make
check-eco-cones``: all 59,039 endpoints agree on 8 passes of 40,960 random
words.

Own checks on the ECO's hierarchy
---------------------------------

The own checks of ``make signoff``'s list, run one by one on the ECO's final
top and release 1.1's final tile (the ``FINAL_CHECKS`` settings of the
Makefile), beside the whole sign-off run below:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-timing`` (flat, one session each)
     - func SS setup +5.9 ps, hold +33.9 ps; func FF hold +10.7 ps; shift
       SS setup +3,996.1 ps; shift FF hold +10.7 ps; insertion 470.1 to
       532.6 ps (SS), skew 62.6 ps (SS) and 44.2 ps (FF); all PASS
   * - ``check-vt``
     - SLVT 0.00% of 547,931 cells
   * - ``scan-shift``
     - 40 of 40 top chains, 84,014 flops, 6,006 cycles
   * - ``check-power``
     - TT 274.8 mW, SS 228.6 mW (top 79.2 mW at TT, tiles 20.8 to 20.9 mW,
       SRAMs 28.8 mW at 1.2 mW each)
   * - ``check-ir``
     - top 0.78% VDD and 0.72% VSS; sum at each tile copy 0.68 to 0.99%
   * - ``xcheck``, ``reset-length``, ``calendar-rule-eco``
     - pass; the reset-length check still shows release 1.1's case of a
       one-cycle reset (design review T5); the calendar rule held on 12 of
       12 bench runs of the patched copy

``check-ir-signoff-power`` was not run on the ECO.

The tile's release bars
-----------------------

``signoff run signoff/hash_tile.toml --release -j 4`` on this build's tile
(final DEF SHA-256 ``16e0af1b32a08b5f...``, the tile of release 1.1) passed
in 45 minutes, beside the ECO's whole run::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hash_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

It ran on the session's build, not on a fresh clone.

The ECO's whole sign-off run
----------------------------

``signoff run signoff/hash_complex_eco.toml --record -j 8`` on this database
(built by the scripts of commit d72a27f; the fresh-clone CI build below gave
a byte-identical final DEF), in 2 hours 50 minutes, beside the own checks, the tile's release
run and one CI run::

  PASS  frozen       7 of 7 items passed, 836 s
  PASS  equiv        6 of 6 items passed, 845 s
  PASS  rtl          6 of 6 items passed, 1185 s
  PASS  bench        15 of 15 items passed, 1272 s
  PASS  gatesim      24 of 24 items passed, 1680 s
  PASS  lvs          7 of 7 items passed, 1911 s
  PASS  slack        36 of 36 items passed, 2048 s
  PASS  ir           2 of 2 items passed, 2785 s
  PASS  mutants      2 of 2 items passed, 3179 s
  PASS  drc          3 of 3 items passed, 4281 s
  PASS  exceptions   3 of 3 items passed, 9005 s
  PASS  routing      6 of 6 items passed, 10215 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail hash_tile: no run of its own has judged this GDS; see 'signoff help levels'
  OPEN  goals        4 of 5 items passed, 0 s
          fail nets_rerouted: 31546 (at most 14500) [open: ...]
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL hash_complex-eco (not signed off): 28 passed; failed: levels; open: goals;
    not applicable: antenna, rebuilt, faults, record

Lock, size, structure, design, placement, crossings, grid, coverage, macros,
power, electrical, parasitics, corners, clocks, constrained and sdc passed
too. Setup is +12.9 ps at SS in mode func (+155.7 ps at TT, +216.3 ps at
FF) and hold +10.7 ps at FF, in both modes; the worst setup path of run
eco-02 (-55.7 ps) is gone.

levels failed because the tile's own run of this session had gone to
``build/signoff/hash_tile.release``, where the check does not look. Without
it the run counted no power for the eight tiles: its power figure,
209.6 mW, is the top's own cells and the 24 SRAMs alone (macro power
138.8 mW against 283.9 mW in release 1.1's release run). The same holds for
run eco-02's partial run, whose power and drop figures therefore left the
tiles' power out. The power, ir and levels checks are run again below,
after a whole run of the tile into ``build/signoff/hash_tile``.

CI from a fresh clone
---------------------

``.ci/run`` with an empty HOME on a fresh clone of commit c613a70, beside
the whole sign-off run: 14 of 14 steps passed in 2,559 s (all, early,
check-floorplan, check-bumps, scan-shift, flow-gate, equiv, eco-final,
check-eco-frozen, flow-gate-eco, check-eco-cones, equiv-eco, function,
formal). Its ECO build gave a final DEF byte-identical to this run's, with
the same slacks (+8.0 ps setup at SS, +10.8 ps hold at FF).

The tile's own run, then power, ir and levels again
---------------------------------------------------

``signoff run signoff/hash_tile.toml -j 8`` into ``build/signoff/hash_tile``
(same tile, same GDS): SIGNOFF PASS, 28 passed, record 18 of 18. Then
``signoff run signoff/hash_complex_eco.toml --only power,ir,levels --record
-j 8`` on the ECO's database::

  PASS  power        3 of 3 items passed, 937 s
          note: each hash_tile counts with the 18.13 mW of its own run
  PASS  ir           2 of 2 items passed, 1987 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       1 figures were written to runs/signoff.csv, not compared
  figures: power_mw=354.61

Sign-off's power is 354.6 mW (release 1.1: 354.3 mW), macro power 283.8 mW,
and the worst drop 1.58% (11.1 mV) against the 1.8% share. With this run,
every check of the ECO's top has passed but the nets_rerouted goal, which
stays open in ``signoff/pending``. No single run has yet given the ECO's top
a verdict with all of them.
