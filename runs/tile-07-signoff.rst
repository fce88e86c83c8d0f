Tile 07: whole sign-off from a fresh clone, SIGNOFF PASS
=======================================================

Commit 3d3058f was cloned into an empty folder, with ``build/`` linked to
an empty folder, and ``make all signoff SIGNOFF_JOBS=8`` ran there. ``make all``
rebuilt both levels from synthesis to GDS and the hand-off views in 8.5
minutes. The final DEF of the top is the one of runs checks-08 and checks-14
(SHA-256 ``761a619b527db918...``), so the layout is that of the flow of
commit 761dba9. The sign-off step then ran ``signoff run
signoff/hash_tile.toml -j 8 --out build/signoff/hash_tile`` (signoff 1.6d),
which passed whole in 24 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   macros       the layout holds no macro
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 19 s
  PASS  size         2 of 2 items passed, 31 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  lvs          7 of 7 items passed, 125 s
  PASS  equiv        5 of 5 items passed, 343 s
  PASS  crossings    2 of 2 items passed, 378 s
  PASS  rtl          6 of 6 items passed, 407 s
  PASS  electrical   13 of 13 items passed, 725 s
  PASS  parasitics   3 of 3 items passed, 727 s
  PASS  corners      11 of 11 items passed, 727 s
  PASS  slack        30 of 30 items passed, 727 s
  PASS  bench        4 of 4 items passed, 916 s
  PASS  coverage     3 of 3 items passed, 1202 s
  PASS  routing      6 of 6 items passed, 1249 s
  PASS  gatesim      2 of 2 items passed, 1252 s
  PASS  power        3 of 3 items passed, 1324 s
  PASS  drc          3 of 3 items passed, 1326 s
  PASS  ir           2 of 2 items passed, 1371 s
  PASS  mutants      2 of 2 items passed, 1378 s
  PASS  exceptions   3 of 3 items passed, 1415 s
  PASS  clocks       10 of 10 items passed, 1415 s
  PASS  constrained  19 of 19 items passed, 1415 s
  PASS  sdc          20 of 20 items passed, 1416 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hash_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The goals check holds the outline to the locked 10,940 um2 (10,937.9 um2),
and the record check compared 18 figures with ``runs/signoff.csv`` and
passed. The ``--release`` run of the same database is recorded in run
release-1.0 and passed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run tile-06
     - This run
   * - setup, SS
     - +39.2 ps
     - +39.2 ps
   * - hold, FF
     - +9.8 ps
     - +9.8 ps
   * - timed endpoints
     - 30,558
     - 30,695
   * - power at the workload, TT
     - 18.13 mW
     - 18.13 mW
   * - drop, VDD / VSS
     - 0.32% / 0.29%
     - 0.32% / 0.29%
   * - utilization
     - 72.0%
     - 72.0%
   * - clock skew / port skew
     - not recorded
     - 21.4 ps / 12.1 ps

The 137 more timed endpoints come from the shift constraints of run
checks-14, which clock every flop behind a clock gate in the shift mode.
The worst paths of each mode at SS and FF are in ``runs/reports/``
(run checks-15).

What sign-off left out, as its notes say
----------------------------------------

- lvs traces the GDS's metal and vias to the cells' pins, since ASAP7 has no
  LVS deck; no device is extracted.
- equiv compares with ``scan_en`` at 0 and leaves the four scan outputs out,
  and 160 of its 22,679 compare points (CRC lane registers) rest on 20,000
  random cycles rather than a proof.
- drc ran the deck on 36 of the die's 120 windows, and 18,663 markers in 13
  rules that stock blocks break too are not judged.
- corners: one set of RC rules serves the slow and the fast corner.
- power takes its activity from a run without cell delays, so glitch power
  is left out.
- mutants: 15 mutants were set aside by rule without proof. Survivor 17 is
  the one shown invisible at the ports in run checks-10.
