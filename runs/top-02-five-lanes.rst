Top 02: five lanes
==================

With LANES at 5 (commit of that name) the tile and the top were run again
from synthesis with the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six lanes (top-01)
     - Five lanes
   * - tile cells at synthesis
     - 42,131
     - 39,646
   * - tile outline
     - 123.4 x 95.3 um
     - 118.8 x 92.1 um
   * - tile WNS at placement
     - +30.3 ps
     - +32.8 ps
   * - die
     - 539.6 x 337.5 um
     - 521.0 x 331.0 um
   * - top cells at synthesis
     - 80,063
     - 78,814
   * - top WNS at placement
     - +6.0 ps
     - +10.8 ps
   * - global route overflow
     - 47,004
     - 35,477
   * - WNS after global route
     - -526.7 ps
     - -292.2 ps

The narrower return buses relieve the band, but the overflow is still in
the band (M4 13,471, M6 10,074, M2 8,377) and the return path from the far
tiles still fails with routed estimates. Both stay open for the return
crossbar change described in top-01.

The whole chain from synthesis of the tile to global route of the top took
2 minutes 57 seconds on 8 threads.
