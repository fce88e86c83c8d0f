Release 1.0: the release bars on both levels
============================================

Release 1.0 is commit 3d3058f. On the same fresh-clone build as runs
tile-07, top-08 and checks-15, ``make release-tile SIGNOFF_JOBS=6`` and
``make release-top SIGNOFF_JOBS=6`` ran ``signoff run --release`` (signoff
1.6d) on each level, into folders of their own, beside the runs of
``make signoff``. Under the release bars nothing may be open, so a row of
``signoff/pending`` fails.

Tile
----

SIGNOFF PASS in 27 minutes, with every check as in run tile-07::

  PASS  slack        30 of 30 items passed, 665 s
  PASS  drc          3 of 3 items passed, 1628 s
  PASS  ir           2 of 2 items passed, 1644 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hash_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile is signed off.

Top
---

SIGNOFF FAIL (exit 1) in 2 hours 17 minutes. Every check passes but ir,
whose ``tool:`` row the release bars refuse::

  PASS  slack        36 of 36 items passed, 2016 s
  PASS  lvs          7 of 7 items passed, 2435 s
  FAIL  ir           0 of 2 items passed, 2734 s
        fail drop/VDD: 2.0709 % (at most 1.8), 14.5 mV at u_calendar_1.u_parked_1.u_macro (186.484, 324.96) [open: tool: ...]
        fail drop/VSS: 1.9277 % (at most 1.8), 13.5 mV at u_calendar_2.u_parked_1.u_macro (316.084, 324.96) [open: tool: ...]
  PASS  routing      6 of 6 items passed, 4941 s
  PASS  mutants      2 of 2 items passed, 5088 s
  PASS  drc          3 of 3 items passed, 6552 s
  PASS  sdc          20 of 20 items passed, 8223 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL hash_complex (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top stays listed as not signed off. Its reason is the ``hash_complex:ir``
row: the command takes each SRAM's power from the kit's Liberty (5.78 mW at
the workload) and cannot count the specification's 1.2 mW an SRAM. The own
IR check at 1.2 mW an SRAM passes on the same database (run checks-15).
