Release 1.1: the release bars
=============================

Release 1.1 is commit fbd78a2. ``signoff run --release`` (signoff 1.6d) was
run on each level into a folder of its own.

Tile
----

On a worktree of the same commit whose build held the same tile (final DEF
SHA-256 ``16e0af1b32a08b5f...``), ``signoff run signoff/hash_tile.toml
--release -j 4`` passed in 56 minutes, beside two top runs::

  SIGNOFF PASS hash_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

- A first ``--release --record`` run refused to start (``SIGNOFF ERROR: CI
  and releases compare figures with the record; write it in a run of its
  own``). The record was then written by a separate ``--only power
  --record`` run on the fresh-clone build (354.3 mW).
- The second attempt, ``--release -j 8`` on the worktree build (same top DEF,
  ``bdfa07f614b1dfdc...``), ran beside the whole run of run top-11. After
  448 s, with lock to equiv passed, the machine ran out of memory (46.7 GB
  in use) and the kernel killed it (exit 137).
- The third attempt, ``--release -j 8`` on the fresh-clone build alone,
  had passed through ir when the session that started it ended, and left no
  verdict.
- The fourth attempt, ``signoff run signoff/hash_complex.toml --release -j 8
  --out build/signoff/hash_complex.release`` on the same fresh-clone build
  of commit fbd78a2 (top DEF ``bdfa07f614b1dfdc...``, with the tile's whole
  run of run tile-08 in ``build/signoff/hash_tile``), ran alone for its
  first 80 minutes and then beside one CI run, and passed in 2 hours 33
  minutes. Its timing audits at SS took most of the time (exceptions at
  9,193 s). The machine's memory in use peaked at 31.7 GB, CI included.

::

  PASS  ir           2 of 2 items passed, 2012 s
  PASS  drc          3 of 3 items passed, 4946 s
        note: the deck ran on 382 of the die's 1908 windows; --seed draws others
  PASS  exceptions   3 of 3 items passed, 9193 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=354.27 period_ns=0.952 setup_slack_ns=0.011098 hold_slack_ns=0.010687 ...
  SIGNOFF PASS hash_complex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of release 1.1 pass the release bars.
