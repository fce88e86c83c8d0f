Tile 08: whole sign-off from a fresh clone of release 1.1, SIGNOFF PASS
=======================================================================

Commit fbd78a2 was cloned into an empty folder, with ``build/`` linked to an
empty folder, and ``make all signoff SIGNOFF_JOBS=8`` ran there. ``make all``
rebuilt both levels from synthesis to GDS and the hand-off views in about
11 minutes. The tile's final DEF is release 1.0's (SHA-256
``16e0af1b32a08b5f...``), since nothing of the tile changed, and the top's
is that of run top-10 (``bdfa07f614b1dfdc...``). The sign-off step then ran
``signoff run signoff/hash_tile.toml -j 8 --out build/signoff/hash_tile``
(signoff 1.6d), which passed whole in 32 minutes, beside a CI run and the
release run of the tile:

::

  PASS  placement    4 of 4 items passed, 23 s
  PASS  lvs          7 of 7 items passed, 276 s
  PASS  slack        30 of 30 items passed, 493 s
  PASS  equiv        5 of 5 items passed, 955 s
  PASS  sdc          20 of 20 items passed, 1091 s
  PASS  bench        4 of 4 items passed, 1581 s
  PASS  power        3 of 3 items passed, 1663 s
  PASS  drc          3 of 3 items passed, 1757 s
  PASS  routing      6 of 6 items passed, 1761 s
  PASS  ir           2 of 2 items passed, 1787 s
  PASS  mutants      2 of 2 items passed, 1825 s
  PASS  gatesim      2 of 2 items passed, 1935 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=7677.5 wire_length_um=2.9869e+05 power_mw=18.13 period_ns=0.952 setup_slack_ns=0.039169 hold_slack_ns=0.009763 timed_endpoints=30695 ...
  SIGNOFF PASS hash_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The other checks (lock, size, structure, design, grid, crossings,
electrical, parasitics, corners, coverage, exceptions, clocks, constrained,
rtl) passed as in run tile-07. The figures equal run tile-07's, and the
record check compared 18 of them with ``runs/signoff.csv`` and passed.
