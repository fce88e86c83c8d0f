Checks 14: shift-mode timing behind the clock gates
===================================================

The flow gate listed 14,081 tile endpoints and 38,472 top endpoints as
unconstrained in the shift mode, and both rows stood in ``signoff/pending``.
These are the flops behind clock gates. The shift constraints held the
``scan_en`` port at 1 by case analysis, which also holds the test enable
(SE) of every ICG at 1, and the timer then propagates no clock edge through
the gate. The flops' shift paths were therefore timed in no mode, since the
functional mode holds their scan inputs off.

Fix
---

The shift constraints of both levels now set the case value on the SE pins
of the scan flops (cells ``SDFH*``) and leave ``scan_en`` free. The clock
gates' test pins are then free, every register is clocked by ``scan_clk``,
and the gates' enable checks stay timed with the tester's 3 ns budget on
``scan_en``. The old tile constraints are kept as the flow gate's bad input
(``tests/cases/flow_gate/hash_tile.scan_en_cased.shift.sdc``). The layout
did not change, since the flow reads only the functional constraints.

Flat timing (``check-timing``) now runs both modes at SS and FF, one session
each, and in the shift mode prints the worst setup and hold slack of the
paths that end on a scan flop's SI pin (the chain hops).

Results
-------

All runs are on the final databases of the flow of commit 761dba9 (rebuilt
at commit 1942783, the same final DEF as in run checks-08), at commit
7ae12e6.

Flow gate with the old shift constraints on the tile (bad input), with the
shift rows gone from ``signoff/pending``::

  FAIL     flow-gate-hash_tile-unconstrained-shift    14081 unconstrained endpoints
  PASS     flow-gate-hash_tile-hold-shift-FF          WNS 16.8 ps at FF
  flow gate hash_tile: 14 passed, 0 pending, 1 failed

Flow gate with the new shift constraints::

  PASS     flow-gate-hash_tile-unconstrained-shift    none
  PASS     flow-gate-hash_tile-setup-shift            WNS 5841.2 ps at SS
  PASS     flow-gate-hash_tile-hold-shift-SS          WNS 35.0 ps at SS
  PASS     flow-gate-hash_tile-hold-shift-FF          WNS 10.7 ps at FF
  flow gate hash_tile: 15 passed, 0 pending, 0 failed
  PASS     flow-gate-hash_complex-unconstrained-shift none
  PASS     flow-gate-hash_complex-setup-shift         WNS 4225.3 ps at SS
  PASS     flow-gate-hash_complex-hold-shift-SS       WNS 32.8 ps at SS
  PASS     flow-gate-hash_complex-hold-shift-FF       WNS 11.2 ps at FF
  flow gate hash_complex: 15 passed, 0 pending, 0 failed

Flat timing across the hierarchy (top and eight tiles with their SPEF)::

  flat timing shift SS: chain hops 84014, setup WNS 6595.4 ps, hold WNS 32.8 ps
  flat timing shift SS: setup WNS 4231.8 ps TNS 0.0 ps, hold WNS 32.8 ps TNS 0.0 ps
  flat timing shift FF: chain hops 84014, setup WNS 6765.6 ps, hold WNS 10.7 ps
  flat timing shift FF: setup WNS 5607.6 ps TNS 0.0 ps, hold WNS 10.7 ps TNS 0.0 ps
  flat timing func SS: setup WNS 9.1 ps TNS 0.0 ps, hold WNS 32.8 ps TNS 0.0 ps
  flat timing func FF: setup WNS 213.3 ps TNS 0.0 ps, hold WNS 10.7 ps TNS 0.0 ps

The sign-off command's timing groups on the tile with the new constraints
(``--only timing``): slack 30 of 30, sdc 20 of 20, constrained 19 of 19,
clocks 10 of 10, exceptions 3 of 3, electrical 13 of 13. On the top, in 1
hour 40 minutes: slack 36 of 36, sdc 20 of 20, constrained 19 of 19, clocks
10 of 10, exceptions 3 of 3, electrical 13 of 13, corners 11 of 11 and
parasitics 3 of 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old shift constraints
     - New shift constraints
   * - unclocked endpoints, tile / top
     - 14,081 / 38,472
     - 0 / 0
   * - shift hold at FF, tile / top
     - +16.8 / not read
     - +10.7 / +11.2 ps
   * - worst chain hop, flat, hold at FF
     - not timed
     - +10.7 ps
   * - worst chain hop, flat, setup at SS
     - not timed
     - +6,595.4 ps

Chain hops
----------

No chain hop fails hold, so no ECO or change of chain order followed. The
worst hop at FF is a neighbor pair in the tile's queue, the same in each
copy::

  u_tile_1/u_queue.entry[1].data[256]$_DFF_P_/QN -> u_tile_1/u_queue.entry[0].data[407]$_DFF_P_/SI
  launch clock 261.2 ps, capture clock 299.6 ps, reconvergence credit 24.5 ps,
  hold time 6.5 ps, clock-to-QN 41.0 ps: slack +10.7 ps

The capture flop sits behind a clock gate and the launch flop on a free
branch, so the hop sees 38 ps of skew. The hop already had this margin
because the functional mode times the hold check at SI as well, and the flow
repaired it there. Chains do not cross a tile's edge (each tile copy has its
own four chains on its own scan ports), so there is no tile-boundary hop.

Not checked
-----------

- Shift timing uses the SS parasitics at FF too, as every flat run does
  (one set of extraction rules).
