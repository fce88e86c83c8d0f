Top 09: the SRAM row between two bump rows
==========================================

Release 1.0 signs off the tile but leaves the top open on its static drop,
with each SRAM at the 5.78 mW that its Liberty states at the workload. Its
parked-result SRAMs sat along the north edge, under the northmost bump row
and 47 to 50 um from the nearest bumps of their own net, which all lie south
of them. Run checks-12 put 70 to 78% of their drop in the M8 and M9 mesh.

This first attempt (commit 10e5950) places the row's centre line midway
between bump rows 5 and 6 (303.2 um, between 278.2 and 328.2 um), so that
every SRAM has bumps of both nets about 25 um above and below it. The
floorplan takes the line from the bump map that the grid is derived from
(``flow/hash_complex/bumps.tcl``). The x positions, the pairs, the outline,
the tile rows and the grid are those of release 1.0. The parked macros now
stand from 289.44 um and the recirculation macros from 287.28 um, 21.6 and
23.8 um lower than before.

How it was judged
-----------------

Every figure here is the own IR check (``make check-ir`` with
``CHECK_SRAM_MW=liberty`` and the platform resistances that sign-off uses)
on the placed or clock-tree database, fed over each bump's 16 um pad (pads)
or at sign-off's own feed points (points, ``CHECK_IR_FEED=points``). On
release 1.0's routed layout the two read, against sign-off's 14.50 and
13.49 mV (run checks-12):

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD worst SRAM
     - VSS worst SRAM
   * - pads
     - 14.76 mV, 2.11% (u_calendar_3.u_parked_2)
     - 11.71 mV, 1.67% (u_calendar_0.u_parked_0)
   * - points
     - 15.91 mV, 2.27% (u_calendar_1.u_parked_1)
     - 13.21 mV, 1.89% (u_calendar_2.u_parked_2)

So pads read 0.26 mV above sign-off on VDD and 1.78 mV below it on VSS, and
points 1.41 mV above and 0.28 mV below.

On the placed top, with ideal clocks, the worst cells were the ports' clock
gates (``u_port_N.u_first_gate.u_icg``) at the north edge, 15.21 mV on VDD in
release 1.0's placement and 11.89 mV on VSS in this one. Without a tree each
gate drives its whole gated net, and after the tree they drop out of the worst
list. The figures below are therefore from the clock-tree database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - VDD, pads / points
     - VSS, pads / points
   * - release 1.0, routed (row at the north edge)
     - 2.11% / 2.27%
     - 1.67% / 1.89%
   * - release 1.0, placed
     - 2.08% / not run
     - 1.64% / not run
   * - row midway, placed
     - 1.63% / 1.81%
     - 1.27% / 1.51%
   * - row midway, after the tree
     - 1.64% / 1.84%
     - 1.31% / 1.56%

Worst after the tree: VDD 11.47 mV at u_calendar_3.u_parked_2 (pads) and
12.87 mV at u_calendar_1.u_parked_1 (points), VSS 9.15 and 10.90 mV at
u_calendar_2.u_parked_1. The ten worst on VDD are all parked macros
(64x64, 8.4 x 28 um, the same 5.78 mW as a 128x64 macro on 8.4 x 33.6 um).
The drop at the tiles' pins is unchanged (0.29 to 0.53% at every copy,
0.65 to 0.99% summed with the tile's own).

.. image:: maps/top-09.png

The map (``maps/top-09.png``, copied from the check's ``ir_top.png`` after
the tree, VDD left and VSS right, 0 to 12.6 mV) shows the drop now spread
between bumps along the row, with the SRAMs' pins as the hot points.

Where the drop lies
-------------------

We shorted the layers of the path one stage at a time from the bumps down
(resistance set near zero in a scratch copy of the check, pads feed, placed
database), and read the worst SRAM at each step:

.. list-table::
   :header-rows: 1

   * - Layers shorted
     - VDD (mV)
     - VSS (mV)
   * - none
     - 11.41
     - 8.91
   * - mesh (M9, V8, M8, V7)
     - 5.56
     - 3.00
   * - and M7, V6
     - 5.21
     - 2.39
   * - and M6
     - 4.10
     - 1.77
   * - and V5
     - 3.70
     - 1.55
   * - and M5
     - 1.49
     - 0.82
   * - and V4
     - 0.55
     - 0.17

The mesh now takes about half of the drop. The hookup from M7 to the pins of
a parked SRAM takes 4.6 mV on VDD, of which 2.2 mV lies along the SRAM grid's
0.12 um M5 straps and 0.9 mV in their V4 cuts. On VDD a parked macro has
three M5 straps and 54 V4 arrays over its 18 supply stripes, on VSS four and
76. That is the cause taken up in run top-10.

Routing and timing
------------------

The trial global route from the placed top overflowed by 407 (M4 156, M2
110, M6 76), against 103 for release 1.0's placement, both from
``make top-groute``. The tree's stage read +3.0 ps of setup at SS in the
flow's estimate (release 1.0: +2.6 ps).

Verdict
-------

At 1.64% on VDD after the tree, the arrangement misses the 1.6% that an
arrangement must read before it is routed. It was not routed.
