ECO 04: ready at a reset, scan enable timed in shift
====================================================

Two faults were found after run eco-03. A port's ready was still high in
cycle R+1 of a reset from R, the first cycle in which the top's logic was in
reset, so a beat accepted there was reserved in R+2 by a reservation unit in
reset and never answered (design review U1). The shift constraints of both
levels held every scan flop's SE pin at 1, so no check ended on any of the
84,014 SE pins in either mode, and the views carried no check on ``scan_en``
(U2). This run mends both on the ECO of release 1.1's routed top and signs
off the tile and the ECO's top again. Release 1.1's RTL, scripts and
databases are unchanged: its final DEFs rebuild with SHA-256
``16e0af1b32a08b5f...`` (tile) and ``bdfa07f614b1dfdc...`` (top).

Ready and reset
---------------

``hash_port`` registered ready from the top's reset register, so ready fell
one cycle after the top entered reset. Taking ready from the pin and the
register together would need the pin's value at the north edge one cycle
after it enters at the southwest corner, within the 430 ps input budget.
The patch (``eco/reset.patch``) instead registers ``rst_n`` twice at the
corner: the top's own logic takes the second register, and the tiles and
the ready registers the first. Both levels are then cleared at the ends of
cycles R+2 to R+n+1, ready is low in exactly those cycles, and the response
in slot R+2 is now answered. The reset register that the top's logic reads
keeps its name, so the ECO's changed cones are only those of the reset
registers, the ready and issue enable registers and the tiles' reset pins.

The bench patch moves the reference model's drop to slot R+3 and adds a
reset_ready run, also run inside the reset runs, that resets for 2 and 3
cycles while every stage offers a beat in every cycle and requires a
response to every beat that the specification does not drop. A checker bound
into the complex by ``make bench-reset-ready`` compares ready with the top's
and the tiles' reset registers.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL
     - Patched RTL
   * - ``make bench-reset-ready`` (13 runs with the checker)
     - ``ready 1111 while a reset register is low (top 0, tiles 11111111)``
       in cycle R+1 (``make bench-reset-ready-bad``)
     - 13 of 13 pass
   * - ``make reset-length-eco`` (one-cycle reset)
     - not run
     - the beat accepted in the cycle after the reset gets no response
       (``NO RESPONSE cycle 198 stage 0 ... accepted in cycle 181``); a
       two-cycle reset loses none (``make reset-length-eco-bad``)
   * - ``make xcheck-eco`` (four-state, three random starts)
     - not run
     - 4 of 4 pass

A one-cycle reset still loses the beat accepted in its next cycle, so the
minimum stays 2 cycles, now derived from that beat. A seed or group-size
write issued in R-2 or earlier still takes effect in every tile after a
reset drops its response, and one issued later does not, as before.

Sign-off's function checks on the patched copy (``make function``, which CI
now runs): lock, design 14 of 14, bench 15 of 15, coverage 3 of 3 and mutants
2 of 2 pass in 12 minutes. The survivors are 3, 19, 21, 100 and 102, each of
which ``make formal`` proves invisible at its unit's ports (100 by
calendar_eco on the patched calendar).

The ECO
-------

The cone step now builds a register that the patched RTL adds as a new cell
with its own name, and the ECO stage makes it a scan flop, clocks it from the
leaf of the routed register that it feeds, places it beside that register
and puts it ahead of it in its chain. From the stage's log::

  ECO: 5433 new cells, 5433 new nets, 1562 changed endpoints
  ECO: 1 registers added to the scan chains
  ECO: 4291 dead gates removed in all
  ECO: 11610 nets to route again
  ECO repaired at global route SS: wns_ps -75.3 tns_ps -3836.3 hold_ps 33.4
  ECO routed SS: wns_ps -52.4 tns_ps -135.7 hold_ps 33.9
  ECO: 3 context bank write clocks delayed
  ECO: 5525 start cells keep a larger size in place, 1531 get their start size back
  ECO: wires of 3799 nets of repaired cells removed
  after ECO SS: wns_ps 9.1 tns_ps 0.0 hold_ps 33.9
  after ECO FF: wns_ps 202.2 tns_ps 0.0 hold_ps 10.1

Calendar 1's three context banks still take the delayed write clock; the
other two banks of run eco-03 meet without it. The ECO's final DEF has
SHA-256 ``bf9a46cba617f240...``. ``make flow-gate-eco`` passes 15 of 15
(setup +9.1 ps at SS, hold +10.8 ps at FF in both modes, shift setup
+3,988.8 ps), ``make equiv-eco`` proves the netlist equal to the patched RTL
in 93 s, and ``make check-eco-cones`` finds all 59,041 endpoints equal.

Frozen exceptions
-----------------

Sign-off's frozen check names a changed clock sink by its cell. Without the
banks in its except list it fails on clock_tree::

  fail clock_tree: 4 changes: u_calendar_1.u_recirc_0.u_macro (was on
  sram_clock_buffer_15.Y sram_clock_buffer_15.Y, is on sram_clock_buffer_15.Y
  wclk_delay_1_0292535.Y), ... u_reset.rst_first_n$_DFF_P_ (added)

So the list names the three banks, their buffers and the added register
beside the 4,291 removed gates, and every place that the exception of a bank
gives up is held by ``make check-eco-frozen``, which compares each excepted
bank's place and its clock pins' drivers with the start::

  PASS eco_excepted: 3 excepted cells keep their places and their clocks' drivers

``make check-eco-frozen-bad`` fails it on a moved bank whose read clock
comes from another buffer.

Scan enable in shift
--------------------

The shift constraints leave ``scan_en`` free. The timer still clocks all
84,038 register clock pins and 2,277 clock gates with ``scan_clk``, and
``check_setup`` is clean. Slack on the SE pins in mode shift, worst pin:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - tile
     - +5,909.7
     - +34.7
     - +11.1
   * - release 1.1 top, flat
     - +4,091.9
     - +111.9
     - +40.8
   * - ECO top, flat
     - +4,078.2
     - +110.6
     - +41.0

The views of both modes (``hash_tile_modes_*.lib``,
``hash_complex_modes_*.lib``) are written from the functional constraints
with ``scan_en`` free, one corner a session, and add only its setup and hold
arcs. The functional views, which the top's layout reads, come out
byte-identical. Sign-off of the tile with the new constraints (``--record``)
gave SIGNOFF PASS with 27 checks passing, one exception in place of two and
38,208 timed endpoints in place of 30,558.

Own checks
----------

The own steps of ``make signoff`` on the ECO's hierarchy and its patched RTL
(with the final netlists, SPEF and databases as ``make signoff`` gives them),
beside the top's sign-off run; each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - 4 of 4 tile chains, 40 of 40 top chains, 84,015 of 84,015 top flops
       on a chain (the added reset register among them)
   * - ``check-timing`` (flat, both netlists)
     - func SS setup +3.7 ps, hold +33.9 ps; FF hold +10.1 ps in both
       modes; shift SS setup +3,998.2 ps; chain hops hold +10.7 ps at FF;
       insertion 470.1 to 532.5 ps at SS, skew 62.4 ps
   * - ``check-vt``
     - SLVT 0.00% of 547,506 cells
   * - ``check-power``, ``check-ir``
     - 274.7 mW at TT and 228.5 mW at SS; drop 0.78% (VDD) and 0.72% (VSS)
       at the top, 0.68 to 0.99% summed at each copy
   * - ``xcheck-eco``, ``reset-length-eco``, ``calendar-rule-eco``
     - 4 of 4; a one-cycle reset loses the beat accepted after it; the
       calendar rule holds in all 12 bench runs

The first bad input of ``make calendar-rule-eco``, a return crossbar that
keeps its results through a reset, no longer trips the checker: in all 12
runs the rule holds, because the result held in the tile's output register
now reaches the calendar while the calendar is still in reset. That target
fails and stays in. A second bad input, a calendar that marks a late
lookup's context filled instead of waiting, fails the checker
(``make calendar-rule-eco-bad-take``)::

  CALENDAR RULE hash_tb.dut.u_calendar_2.u_calendar_rule: a late result for
  context 0, which is not waiting (state 2), at 446012

The simulator targets were then changed to share one bench build and one
run loop (commit 896af00, after the CI run below); ``bench-reset-ready``
(13 of 13), ``bench-reset-ready-bad``, ``calendar-rule-eco``,
``reset-length-eco`` and its bad input were run again on it with the same
verdicts.

CI from a fresh clone of commit aad130e with an empty HOME passed 14 of 14
steps in 4,074 s beside the top's sign-off run, and built the ECO's final
DEF byte-identical to this run's (``bf9a46cba617f240...``).

Sign-off of the ECO's top
-------------------------

``signoff run signoff/hash_complex_eco.toml -j 8 --record`` on this
database, after the tile's whole run (3 h 25 min)::

  PASS  frozen       7 of 7 items passed, 813 s
          note: placement: frozen.except allows 4291 changes
          note: clock_tree: frozen.except allows 7 changes
  PASS  slack        36 of 36 items passed, 2594 s
  PASS  ir           2 of 2 items passed, 3786 s
  PASS  drc          3 of 3 items passed, 5032 s
  PASS  routing      6 of 6 items passed, 12284 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        4 of 5 items passed, 0 s
          fail nets_rerouted: 30484 (at most 14500)
  SIGNOFF OPEN hash_complex-eco (not signed off): 29 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco-03
     - This run
     - Goal
   * - cells_added
     - 11,060
     - 10,642
     - at most 14,100
   * - cells_removed
     - 4,284
     - 4,291
     -
   * - cells_resized
     - 5,642
     - 5,525
     -
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 31,546
     - 30,484
     - at most 14,500
   * - setup at SS (ps)
     - +12.9
     - +12.7
     - no violation
   * - hold at FF (ps)
     - +10.7
     - +10.7
     - no violation
   * - power (mW)
     - 354.6
     - 354.6
     -
   * - drop VDD / VSS
     - 1.58%
     - 1.58% / 1.54%
     - 1.8%

The 29 passing checks include frozen, equiv, rtl, bench (15 of 15),
gatesim (24 of 24), mutants, coverage, lvs, electrical, clocks, sdc,
constrained and exceptions. The top is not signed off: nets_rerouted stays
in ``signoff/pending``. The tile's ``--release`` run on the same build
passed with 28 checks. No ``--release`` run of the top was made.
