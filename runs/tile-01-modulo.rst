Tile 01: first synthesis and the modulo select
==============================================

The first tile RTL used radix-4 restoring steps for the ECMP and LAG member
indexes, four steps in each of the four modulo cycles. Synthesis gave 30,790
cells (7,285 flops, 5,117 um2) with six lanes, close to the planned 32,000.
After placement at SS the tile missed 952 ps badly:

::

  cells 37134   utilization 66.4%   WNS -159.5 ps   TNS -29491 ps
  worst: u_result.u_ecmp.remainder_1 -> remainder_2, 32 cells deep

The second path group ran from the queue's read select through the 3:1 head
mux into the XOR trees. Both were logic depth, with small wire loads.

Barring the full adder cell in synthesis gave -127 ps for 6% more area, so
that was not the cause. We rewrote the modulo with radix-16 steps that
compare all fifteen multiples of the group size at once (10, 8, 8 and 6
dividend bits in the four cycles), with the odd multiples formed in the
key's first lane cycle and carried along.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells at synthesis
     - Flops
     - WNS at placement
   * - radix-4 modulo
     - 30,790
     - 7,285
     - -159.5 ps
   * - radix-16 modulo (commit 7f29523)
     - 42,131
     - 8,301
     - +30.3 ps

The fix costs about 11,000 cells, mostly wide comparators and the carried
multiples. Sharing the multiples between stages would save about 300 flops
and was not tried.
