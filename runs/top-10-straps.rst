Top 10: wide M5 straps over the SRAMs
=====================================

With the row between bump rows (run top-09), the worst SRAM still read
1.64% of VDD after the tree, 4.6 mV of its 11.4 mV in the hookup from M7 to
its pins. Of that, 2.2 mV lay along the SRAM grid's 0.12 um M5 straps and
0.9 mV in their V4 cuts. The second attempt (commit bf6c971) keeps the row of
run top-09 and gives the SRAM grid's M5 straps the kit's 0.312 um width (a
width of its M5 width table), on the same centres. The nearest strap edge
then lies 0.86 um from a macro's pin edge, against the 0.25 um that once
blocked the pins' vias. The band's own M5 straps keep 0.12 um.

A parked macro still has three VDD and four VSS straps over it, with 54 and
76 V4 arrays to its supply stripes, but each array now has five cuts in
place of two, as have the V5 arrays up to the M6 straps (VIA45_1_5 and
via5_6_312 in the final DEF).

Before routing
--------------

Own IR check after the tree, SRAMs at their Liberty's power, as in run
top-09:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - VDD, pads / points
     - VSS, pads / points
   * - release 1.0, routed
     - 2.11% / 2.27%
     - 1.67% / 1.89%
   * - row midway (top-09)
     - 1.64% / 1.84%
     - 1.31% / 1.56%
   * - row midway, 0.312 um M5 over the SRAMs
     - 1.31% / 1.52%
     - 1.13% / 1.38%

Worst: u_calendar_1.u_parked_1 on VDD (9.19 mV pads, 10.67 mV points) and
u_calendar_2.u_parked_1 on VSS (7.92 and 9.68 mV). With the offsets of run
top-09 (pads 0.26 mV over sign-off on VDD, points 0.28 mV under it on VSS)
sign-off should read about 1.35% and 1.42%. The tiles' pins are unchanged
(0.29 to 0.53% of the top's share, 0.65 to 0.99% summed with the tile's
own).

.. image:: maps/top-10.png

The trial global route from the placed top overflowed by 507 (release 1.0:
103; top-09: 407). The arrangement reads under 1.6% on both rails, so it was
routed.

Routed
------

``make all`` took the tile and the top to GDS. The route stage's global
route ended with an overflow of 2,034 after repair (release 1.0: 2,129), and
detailed routing with no violation. The ECO left +8.9 ps of setup at SS in
the flow's view of the top with the tile's timing views (release 1.0:
+9.1 ps). 141,467 cells without taps and fill against 147,454, 21,055.7 um2
against 21,752.5 um2.

Flat timing (``make check-timing`` on the final netlists and SS and FF
parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func SS
     - +1.8 (release 1.0: +9.1)
     - +33.9 (+32.8)
     - 470.1 to 532.0 (426.5 to 498.4)
     - 61.9 (71.9)
   * - func FF
     - +191.4 (+213.3)
     - +10.7 (+10.7)
     - 295.9 to 339.8 (270.0 to 321.6)
     - 43.8 (51.5)
   * - shift SS
     - +4,010.1 (+4,231.8)
     - +33.9
     -
     -
   * - shift FF
     - +5,544.6
     - +10.7
     -
     -

The worst flat setup path is no longer the reservation unit's loop (+8.9 ps)
but top chain 35's last flop to ``scan_out[35]``, timed in mode func:

::

  Startpoint: u_req_xbar.g_band[6].key_q[207]$_DFF_P_
  Endpoint: scan_out[35] (output port clocked by core_clk)
                        554.4  554.4   clock network delay (propagated)
                               922.1   data arrival time
                        461.4 1413.4   clock network delay (propagated)
                               923.9   data required time
                                 1.8   slack (MET)

Its flop is clocked 93 ps after the register that the port budget counts
from in the flat hierarchy (u_calendar_0.g_context[116].state_q[0]), behind
the crossbar slice's own clock gate. In the flow's view of the top, whose
budget counts from a top register alone (469.8 ps), the same path has
+10.2 ps. The tree now reaches its flops 35 to 44 ps later than in release
1.0 at SS, with less skew.

Sign-off of power and drop
--------------------------

``signoff run signoff/hash_complex.toml -j 8 --only power,ir`` on the
routed top, in a folder of its own:

::

  PASS  power        3 of 3 items passed, 1006 s
  PASS  ir           2 of 2 items passed, 2048 s
        note: nothing fails under the pending row hash_complex:ir in signoff 1.6d: remove the row if its fault is mended
  figures: power_mw=209.23

  drop/VDD: 1.5709 % (at most 1.8), 11 mV at u_calendar_2.u_parked_1.u_macro (316.084, 303.36)
  drop/VSS: 1.528 % (at most 1.8), 10.7 mV at u_calendar_2.u_parked_1.u_macro (316.084, 303.36)

This build held no whole sign-off run of the tile, so the tiles drew no
power in it (209.2 mW, of which 138.8 mW are the SRAMs). Zeroing the tiles'
power in the own check moves the worst SRAMs by 0.04 to 0.09 mV, so with the
tiles' 18.13 mW each sign-off should read about 1.58% and 1.54%. The
fresh-clone sign-off of release 1.1 gives the figure with the tiles.

The own check on the final database reads:

.. list-table::
   :header-rows: 1

   * - SRAM power, feed
     - VDD
     - VSS
   * - Liberty, pads
     - 9.31 mV, 1.33% (u_calendar_1.u_parked_1)
     - 8.85 mV, 1.26% (top's cells; 8.11 mV at u_calendar_2.u_parked_1)
   * - Liberty, points
     - 10.85 mV, 1.55% (u_calendar_1.u_parked_1)
     - 10.69 mV, 1.53% (top's cells; 9.95 mV at u_calendar_2.u_parked_1)
   * - sign-off, tiles without power
     - 11.0 mV, 1.57% (u_calendar_2.u_parked_1)
     - 10.7 mV, 1.53% (u_calendar_2.u_parked_1)

The offsets measured on release 1.0 do not carry over to this layout.
Sign-off now reads 1.7 mV (0.24%) above the pads feed on VDD, where it read
0.26 mV below it, and 0.2 mV above the points feed, where it read 1.41 mV
below it. On VSS it reads 1.85 mV above the pads feed, as before. The own
check is still within 0.3% of sign-off, but on VDD it now errs on the low
side, and its estimate before routing (about 1.35%) was 0.2% short of
sign-off's reading. Whether the row's new place or the wide straps is read
differently by the two analyses was not traced.

Sign-off's placement, routing and slack checks, run with ``--record`` in
another folder, passed (4 of 4, 6 of 6, 36 of 36 items): setup +11.1 ps and
hold +10.7 ps in the top with the tile's views, 2.364 m of wire. Their
figures for cell area, slack and wire length went into ``runs/signoff.csv``.
Its power figure (209.2 mW, tiles without power) did not, and the row keeps
release 1.0's 355.5 mW.

Review of the changed plan
--------------------------

The changed Floorplan and Power sections were reviewed against the
requirements and this build (findings Q1 to Q4 of the design review). The
review measured, on this build's final DEF and logs:

- the route stage's global route overflow in the band, 419 after repair
  (release 1.0: 114), 335 of it at y 200 to 240 um and 291 at x 240 to
  280 um, under the reservation unit;
- at the cut between stages 1 and 2, 1,040 M4 and 794 M6 wires under the
  row, 676 within its height and 775 above it (release 1.0: 1,236 and 917
  under the row);
- the smallest signal gap beside the wide straps, 0.076 um against the
  kit's 0.072 um;
- the SRAM paths in the top with the tile's SS view: SRAM to calendar
  +154.3 ps, calendar to SRAM +58.3 ps, SRAM hold +26.2 ps at FF.

What was not checked
--------------------

- Sign-off's drc, lvs and the rest of a whole run (made in the fresh-clone
  sign-off of release 1.1).
- The drop at the SS supply. The own check and sign-off both take the
  typical 0.7 V and TT power.
