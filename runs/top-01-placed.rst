Top 01: first placement and global route
========================================

The first top run placed the band, the eight tiles (tile views of commit
7f29523) and the 24 SRAMs on a 539.6 x 337.5 um die, from the RTL of commit
f3de1dc and the flow of commit dc40224.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS
     - TNS
     - Overflow
   * - synthesis
     - 80,063 (23,598 flops)
     - -262 ps (no wires)
     -
     -
   * - placement
     - 118,645
     - +6.0 ps
     - 0
     -
   * - global route
     - 118,645
     - -526.7 ps
     - -74,582 ps
     - 47,004

Placement meets 952 ps: the worst paths stay inside the reservation unit
(about 30 levels from ``free_onehot`` and ``mask`` to ``second_start``), a
matter of logic depth, not wire.

Global route overflows in the band, worst at 139% around (315, 251) um in
stage 2's section, in the lower 40 um of the band where the SRAM row closes
M4. By layer: M2 11,488, M3 1,689, M4 18,367, M5 1,081, M6 13,094, M7 1,285.
With routed estimates the return path then fails:

::

  u_tile_4/rsp_data[34] -> u_rsp_xbar.g_band[1].data_q[34]   slack -526.7 ps
  six BUFx2 repeaters of 25 to 33 fF each, 800 ps of wire, then the OR

The return crossbar registers each stage's result after an OR over all eight
tiles, so the far tiles' wires run across the whole band to a register that
sits near the middle. The plan has each tile's result registered in the band
above its own column in the arrival cycle, with the OR along the band feeding
the bank write in the next cycle. That change, and more band height or fewer
wires at the cut between stages 1 and 2, are the next work. R8 stays open.

Soft blockages in the channels and a 15% density limit between the north
tiles kept repair buffers out of the south row's M7 path: without them the
overflow was 128,000.
