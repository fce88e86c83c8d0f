Top 11: whole sign-off from a fresh clone of release 1.1, SIGNOFF PASS
======================================================================

This is the top's step of the fresh-clone ``make all signoff`` at commit
fbd78a2 (run tile-08), after the tile's whole run had passed into its
default folder. ``signoff run signoff/hash_complex.toml -j 8 --out
build/signoff/hash_complex`` (signoff 1.6d) passed whole in 2 hours 20
minutes, beside the release runs of both levels and a CI run:

::

  PASS  placement    4 of 4 items passed, 236 s
  PASS  equiv        6 of 6 items passed, 741 s
  PASS  bench        15 of 15 items passed, 1037 s
  PASS  slack        36 of 36 items passed, 1422 s
  PASS  gatesim      24 of 24 items passed, 1490 s
  PASS  power        3 of 3 items passed, 1493 s
  PASS  ir           2 of 2 items passed, 2403 s
  PASS  mutants      2 of 2 items passed, 3472 s
  PASS  routing      6 of 6 items passed, 3974 s
  PASS  drc          3 of 3 items passed, 4422 s
  PASS  sdc          20 of 20 items passed, 8369 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=21056 wire_length_um=2.3636e+06 power_mw=354.27 period_ns=0.952 setup_slack_ns=0.011098 hold_slack_ns=0.010687 timed_endpoints=1.1046e+05 ...
  SIGNOFF PASS hash_complex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other checks (lock, size, design, structure, crossings, grid, rtl,
coverage, lvs, parasitics, electrical, corners, macros, exceptions, clocks,
constrained) passed as in run top-08. The top is signed off.

Static drop
-----------

With the tiles at the 18.13 mW of their own run and each SRAM at its
Liberty's 5.78 mW (354.3 mW in all, 283.8 mW of it in the macros):

::

  drop/VDD: 1.5833 % (at most 1.8), 11.1 mV at u_calendar_2.u_parked_1.u_macro (316.084, 303.36)
  drop/VSS: 1.5369 % (at most 1.8), 10.8 mV at u_calendar_2.u_parked_1.u_macro (316.084, 303.36)

That is 0.012% above run top-10's reading with the tiles unpowered on VDD
(1.5709%) and 0.01% on VSS, as the own check had estimated. An earlier
version of this record gave the VDD difference as 0.22%, which is the margin
to the 1.8% limit, not the difference between the runs. Release 1.0 read
2.07% and 1.93% (run top-08). Sign-off's map is ``doc/ir_top_signoff.png``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-08 (release 1.0)
     - This run
   * - setup, func, SS
     - +11.2 ps
     - +11.1 ps (``s1_req_key[378]`` to ``u_port_1.key_q[378]``)
   * - hold, func, SS / TT / FF
     - +32.8 / +18.8 / +11.2 ps
     - +33.7 / +18.1 / +10.7 ps
   * - setup, shift, SS
     - +4,309.8 ps
     - +4,077.3 ps (``scan_en`` at a clock gate's test enable)
   * - clock latency, SS
     - 463.1 ps
     - 513.3 ps
   * - clock skew / port skew, SS
     - 58.8 / 33.4 ps
     - 40.8 / 18.0 ps
   * - timed endpoints
     - 110,463
     - 110,463

The power is 354.3 mW against 355.5 mW, within the record's 2%. The drc
check ran the deck on 382 of the die's 1,908 windows, as before.
