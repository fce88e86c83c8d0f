ECO 02: reused nets proved before they are taken
=================================================

Run eco-01's ECO reused routed nets whose simulated words matched the new
gates'. Sign-off's equiv check showed that some of them carry other
functions: 1,787 registers' next states differed from the patched RTL's
synthesized netlist. This run changes only how the cones are taken. The
patch, the stage's placement, repair and routing are those of run eco-01.

Figures are from the commit that adds this record, on the build of release
1.1 from commit fbd78a2's scripts.

Two ways tried
--------------

.. list-table::
   :header-rows: 1

   * - Cones
     - New cells
     - Dead gates
     - Nets routed again
     - Result
   * - every gate built anew, only register, macro, tile outputs and ports
       taken (``--reuse registers``)
     - 13,740
     - 5,858
     - 28,886
     - global route overflow 37,366; the detailed route left 29,585
       violations after four rounds and extraction stopped on the shorts
   * - routed nets reused where ABC proves them equal to the new gate
       (``--reuse function``, the default)
     - 5,597
     - 4,346
     - 12,036
     - routed with 0 violations

Building everything anew duplicates the return crossbar's index collection
and the tag comparison once more in each calendar, in the band that already
overflowed before repair in release 1.1, so it does not route.

The proof
---------

For every new gate whose words match a routed net, ``eco_cones.py`` writes
the two cones as one BLIF miter over the shared leaves (register, macro and
tile outputs and ports) and has ABC sweep and solve it
(``&fraig -x``, ``&sat -a -z``). A pair is reused only where ABC proves its
output constant 0; any other gate is built anew and its inputs are looked at
in turn.

::

  eco_cones: 6989 of 7446 routed nets proved equal to new gates and reused
  eco_cones: 1548 changed endpoints (DFFHQNx1_ASAP7_75t_R 1024, ICGx1_ASAP7_75t_L 512, fakeregfile_128x64 12)
  eco_cones: 5597 new cells, 5597 new nets, 9099 inputs from routed nets

457 of the matches were not proved: words that matched on all 327,680
random bits while the functions differ, or pairs that ABC did not decide in
its conflict limit. A signal's copies for the nearest load are now only the
nets of its buffer tree, which equal it by structure; in run eco-01 they
were any nets with the same words.

The changed endpoints themselves still rest on the random words. Sign-off's
equiv check is the proof of the whole.

Timing
------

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
   * - run eco-01
     - -86.1
     - -5,205.8
     - +10.8
   * - this run
     - -63.5
     - -942.5
     - +10.8

Sign-off
--------

``signoff run signoff/hash_complex_eco.toml --only frozen,goals,equiv -j 3``
on this database (the failure of equiv was only its stale pending row, since
removed)::

  equiv:  620 of 620 outputs proved equal to the synthesised netlist
          23910 of 23910 registers' next states proved equal to the synthesised netlist
          7088 of 7088 macro inputs proved equal to the synthesised netlist
  PASS  frozen       7 of 7 items passed, 298 s
          note: placement: frozen.except allows 4346 changes
          fail nets_rerouted: 25769 (at most 14500)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco-01
     - This run
     - Goal
   * - cells_added
     - 10,694
     - 10,596
     - at most 14,100
   * - cells_removed
     - 4,293
     - 4,346
     - the except list
   * - cells_resized
     - 2,521
     - 3,362
     - none (threshold swaps of start cells)
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 24,549
     - 25,769
     - at most 14,500 (missed)

So the ECO's final netlist is proved equal to the patched RTL's synthesized
netlist, register by register. The setup miss and the rerouted nets stay in
``signoff/pending``.

Equivalence in CI
-----------------

``make equiv-eco`` on this database::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The checker proves the ECO's final netlist equal to the patched RTL, so its
row in ``signoff/pending`` is removed. Its verdicts on run eco-01's netlist
were right.

The routed top after the ECO is ``doc/layout_eco.png`` (``make
doc-picture-eco``); at this scale it shows the same layout as release 1.1's.

Partial sign-off run
--------------------

``signoff run signoff/hash_complex_eco.toml --only
lock,slack,electrical,corners,parasitics,ir,power,routing,rtl,placement,macros,grid
-j 4`` on the same database, beside CI:

::

  PASS  rtl          6 of 6 items passed, 652 s
  PASS  power        3 of 3 items passed, 1350 s
  PASS  electrical   13 of 13 items passed, 1487 s
  OPEN  slack        35 of 36 items passed, 1491 s
          fail setup/func/SS: -0.055703 ns (at least 0), u_rsp_xbar.column_valid[1]$_DFF_P_/QN to
          u_calendar_1.u_recirc_0.u_macro/wen_in; 27 of 53981 endpoints miss, by 0.2801 ns in all
  PASS  ir           2 of 2 items passed, 1916 s

lock, placement, grid, macros, corners, parasitics and routing (2,425 s)
passed too, and the run ended::

  SIGNOFF PARTIAL hash_complex-eco (not signed off): 11 passed; open: slack

Hold passes in both modes at SS and FF (+10.7 ps at worst). The drop at the SRAMs' Liberty power:

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.1 (run top-11)
     - After the ECO
     - Limit
   * - VDD
     - 1.58% (11.1 mV)
     - 1.57% (11.0 mV)
     - 1.8%
   * - VSS
     - 1.54% (10.8 mV)
     - 1.53% (10.7 mV)
     - 1.8%

The ECO's figures are the worst nodes of sign-off's voltage files.
