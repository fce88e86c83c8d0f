Checks 18: the own IR check at sign-off's current
=================================================

Run top-10 left open why the own IR check reads the top's drop up to 0.24%
below sign-off on VDD on the release 1.1 grid. Three causes were possible:
the current (the own check takes the workload's table at TT with every SRAM
at its Liberty's power, 384.4 mW, while sign-off counts 354.3 mW, each tile
copy at the 18.13 mW of the tile's own run), the supply model (the whole
16 um pad of each bump, or sign-off's six 2 um feed points a bump) and the
resistances.

``make check-ir-signoff-power`` (new) runs the top's own check with the
per-instance power of both levels' sign-off runs, written into the own
check's table by ``checks/power_table.py``, and at sign-off's feed points.
It ran on the fresh-clone build of release 1.1 (commit fbd78a2), with the
power tables of runs top-11 and tile-08, on the same routed database. The
same current over the pads was run once by hand with ``FEED=pads``.
``make check-power-table`` shows the table's writer on a small pair of
tables and its failure on a tile table without a header.

.. list-table:: Worst drop of the top, VDD / VSS
   :header-rows: 1

   * - Analysis
     - Current
     - Supply
     - Drop
   * - sign-off ``ir`` (run top-11)
     - 354.3 mW
     - 210 feed points a net
     - 1.58 / 1.54% (11.08 / 10.76 mV)
   * - own, ``check-ir-signoff-power``
     - 354.3 mW, sign-off's tables
     - the same feed points
     - 1.53 / 1.49% (10.74 / 10.43 mV)
   * - own, ``FEED=pads``
     - 354.3 mW, sign-off's tables
     - 35 pads a net
     - 1.32 / 1.24%
   * - own, ``FEED=points`` (run checks-17)
     - 384.4 mW, workload's table
     - the same feed points
     - 1.55 / 1.53%
   * - own, ``FEED=pads`` (run checks-17)
     - 384.4 mW, workload's table
     - 35 pads a net
     - 1.33 / 1.26%

What this shows:

- The supply model is most of the gap. With the same current, the pads read
  0.21% (VDD) and 0.25% (VSS) less than the feed points. A pad spreads its
  current over 16 um of M9 straps at once, where a feed point enters at one
  2 um square.
- At the same current and the same feed points, the own check reads 0.34
  and 0.33 mV (0.05%) below sign-off at the worst point, which both place
  at u_calendar_2.u_parked_1 (316.084, 303.36 um). A one-off comparison of
  the two voltage files, node by node (a script that is not committed),
  gave the own check's drop as 0.83 to 0.96 of sign-off's on VDD and 0.95
  to 1.16 on VSS, on average in each 1 mV band of sign-off's drop. With the
  current and the supply points equal, this rest comes from the resistances
  (the own check takes the platform's values) or from how each analysis
  spreads a cell's current over its rail; it was not split further.
- The workload's extra 30 mW adds 0.02 to 0.04% in the own check.

Release 1.0's grid read the pads feed 0.04% above sign-off (run checks-12).
Why the two grids differ in this was not traced, since no database of
release 1.0 was rebuilt for it. For a change near the SRAM row,
``check-ir-signoff-power`` is the own check that comes closest to sign-off.
