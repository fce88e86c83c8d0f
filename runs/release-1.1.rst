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
  started at the end of this session. Its result is not recorded here, so
  the top's release bars stay open.
