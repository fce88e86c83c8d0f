Checks 12: the top's static drop, sign-off against the own check
================================================================

The top's locked limits no longer set ``[power] macro_mw``, so the sign-off
command now counts each SRAM at its Liberty's power alone (5.78 mW at the
workload, 138.8 mW for the 24). We reran its power and ir checks on the
final databases of run checks-08 (layout of commit 761dba9) with the limits
of commit 8f7330b (``signoff run signoff/hash_complex.toml -j 4 --only
power,ir`` into a folder of its own, 28.5 minutes):

::

  PASS  power        3 of 3 items passed, 802 s
        note: each hash_tile counts with the 18.13 mW of its own run
  OPEN  ir           0 of 2 items passed, 1708 s
        fail drop/VDD: 2.0709 % (at most 1.8), 14.5 mV at u_calendar_1.u_parked_1.u_macro (186.484, 324.96)
        fail drop/VSS: 1.9277 % (at most 1.8), 13.5 mV at u_calendar_2.u_parked_1.u_macro (316.084, 324.96)
        note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 210 points of power.sources
  figures: power_mw=355.54

The drop fell from 2.46% and 2.28% (run top-07, about 7 mW an SRAM) but is
still over the top's 1.8%. The worst nodes are parked-result SRAMs in the
north row that sit under a bump of the other net. The nearest bumps of
their own net are 47 to 50 um away (see the bump map, ``doc/bump_map.rst``).

Where the drop lies
-------------------

The analysis reports voltages at instance pins only, so we split the drop
at the worst SRAM by shorting the layers of the path one stage at a time,
from the bumps down, in sign-off's own inputs (its powers, resistances and
feed points). Each stage's share is the fall in the SRAM's drop when its
layers are shorted. The VDD split was made in sign-off's analysis tool, the
VSS split in the router's (see the calibration below).

.. list-table::
   :header-rows: 1

   * - Stage (layers shorted)
     - VDD at u_calendar_1.u_parked_1 (mV)
     - VSS at u_calendar_2.u_parked_1 (mV)
   * - M8 and M9 mesh (M9, V8, M8, V7)
     - 10.09 (70%)
     - 9.76 (78%)
   * - M7 straps (M7, V6)
     - 0.48
     - 0.43
   * - band and SRAM straps (M6, V5, M5)
     - 2.34
     - 1.54
   * - vias to the SRAM pins (V4)
     - 1.59
     - 0.66
   * - the SRAM's own M4 pins
     - 0.00
     - 0.17
   * - whole drop
     - 14.50
     - 12.56

Most of the drop is lateral current in the mesh, from the bumps of the
SRAM's net to the row. The hookup of the macros is complete. Over
u_calendar_1.u_parked_1 the VDD net has three M5 straps with a V4 array of
two cuts at each of their 54 crossings with the 18 M4 supply stripes, 18 V5
arrays to six M6 straps and 12 V6 arrays to two M7 straps (four M5 straps on
VSS). From M7 to the pins the SRAM sees about 0.48 ohm (3.9 mV at 8.3 mA),
which is 0.12% of the supply at the specification's 1.2 mW. The drop comes
from the SRAMs' power density in sign-off (5.78 mW in 8.36 x 28 um, about 14
times a tile's), not from a missing connection, so no change to the grid is
proposed.

Calibration of the own check
----------------------------

The own IR check now takes each SRAM's power from ``CHECK_SRAM_MW`` (default
1.2, or ``liberty``) and its resistances from ``CHECK_IR_RESISTANCE``
(default ``platform``, or ``database``). The kit's technology LEF states no
RESISTANCE on any layer, and the PDK holds no other LEF. Sign-off's ir log
shows what it used: the platform's RC values per micron times each layer's
minimum width (M1 1.268 to M7 0.401 ohm per square, V1 17.2 to V8 6.3 ohm a
cut), and M7's 0.401 ohm per square for M8 and M9. The ``platform`` setting
gives the same values (M8 and M9 moved from 0.400 to 0.401 ohm per square).
On sign-off's inputs the two resistance sets differ by at most 2 uV at any
node (23 uV with the former 0.400). ``database`` fails on this layout because the database has no value
for M8 (``FAIL IR drop, top: the database holds no resistance for M8``).

The own check with the SRAMs at their Liberty's power
(``CHECK_SRAM_MW=liberty``, 386.0 mW in all) against sign-off:

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD worst
     - VSS worst
   * - sign-off
     - 14.50 mV, 2.07%, u_calendar_1.u_parked_1
     - 13.49 mV, 1.93%, u_calendar_2.u_parked_1
   * - router's analysis, sign-off's inputs
     - 15.86 mV, 2.27%, u_calendar_1.u_parked_1
     - 13.06 mV, 1.87%, u_calendar_2.u_parked_2
   * - as above, fed over the bumps' 16 um pads
     - 14.83 mV, 2.12%, u_calendar_3.u_parked_2
     - 11.84 mV, 1.69%, u_calendar_0.u_parked_0
   * - own check, SRAMs at their Liberty's power
     - 14.75 mV, 2.11%, u_calendar_3.u_parked_2
     - 11.69 mV, 1.67%, u_calendar_0.u_parked_0
   * - difference, own less sign-off
     - +0.25 mV (+0.04%)
     - -1.80 mV (-0.26%)

The remaining difference has three parts:

- The router's solver reads 1.4 mV more on VDD and 0.4 mV less on VSS at
  the SRAM row than sign-off's on the same inputs.
- The own check feeds each bump over its whole 16 um pad, sign-off at six
  points on the two straps under it. This lowers the row by 1.0 to 1.2 mV.
- The powers differ (tile copies 20.8 mW in the own flat run against 18.13
  mW from the tile's run, the top's cells 80.5 against 71.7 mW). This
  changes the row by less than 0.2 mV.

Both maps show the same pattern, with hot spots in the north row half-way
between bumps of the net (x near 186 and 476 um on VDD, 26 and 316 um on
VSS). At the tiles' pins they differ. Sign-off reads 6.5 to 8.3 mV on VDD and
4.9 to 7.8 mV on VSS, while the own check reads 2.1 to 3.8 mV and 2.1 to 3.7 mV.
Sign-off's analysis feeds a block's current in at the middle of each supply
pin, so in the split above 3.3 of u_tile_7's 8.3 mV lie on the tile's own M6
pins. With sign-off's inputs the router's analysis reads 2.4 to 3.8 mV there.

Own figures at 1.2 mW an SRAM
-----------------------------

``make check-ir`` with the final netlists and SPEF and the default settings
(1.2 mW an SRAM, platform resistance, 276.1 mW in all) passes:

::

  top       VDD     6.70    0.96                     0.96
  top       VSS     5.57    0.80                     0.80
  PASS IR drop: every copy within 0.6% + 1.8% on both rails

The top's worst cells are a clock buffer (VDD, ``clkbuf_0__026706_`` at 96.0,
343.2 um) and ``sram_clock_buffer_7`` (VSS), both in the SRAM row. The tile's
own drop is 0.45% (VDD) and 0.38% (VSS) at every copy. The table of copies,
as ``checks/ir_report.py`` writes it, adds the top's drop at each copy's
pins to the tile's own drop. The last column takes the top's drop from the
run with the SRAMs at their Liberty's power. The limit is 3% at 1.25 times
the workload's power.

.. list-table::
   :header-rows: 1

   * - Copy
     - Bumps over it (VDD, VSS)
     - Net
     - Top at its pins (mV)
     - Tile (mV)
     - Sum (%)
     - Sum at 1.25 times (%)
     - Sum at 1.25 times, SRAMs at 5.78 mW (%)
   * - u_tile_0
     - 2, 2
     - VDD
     - 2.56
     - 3.12
     - 0.81
     - 1.02
     - 1.02
   * - u_tile_0
     - 2, 2
     - VSS
     - 2.66
     - 2.63
     - 0.76
     - 0.95
     - 0.95
   * - u_tile_1
     - 2, 2
     - VDD
     - 2.21
     - 3.12
     - 0.76
     - 0.95
     - 0.96
   * - u_tile_1
     - 2, 2
     - VSS
     - 2.24
     - 2.62
     - 0.69
     - 0.87
     - 0.87
   * - u_tile_2
     - 2, 2
     - VDD
     - 2.28
     - 3.13
     - 0.77
     - 0.97
     - 0.97
   * - u_tile_2
     - 2, 2
     - VSS
     - 2.15
     - 2.63
     - 0.68
     - 0.85
     - 0.86
   * - u_tile_3
     - 2, 2
     - VDD
     - 2.94
     - 3.13
     - 0.87
     - 1.08
     - 1.09
   * - u_tile_3
     - 2, 2
     - VSS
     - 2.36
     - 2.64
     - 0.71
     - 0.89
     - 0.90
   * - u_tile_4
     - 2, 2
     - VDD
     - 2.50
     - 3.13
     - 0.80
     - 1.00
     - 1.00
   * - u_tile_4
     - 2, 2
     - VSS
     - 3.66
     - 2.65
     - 0.90
     - 1.13
     - 1.13
   * - u_tile_5
     - 2, 2
     - VDD
     - 2.17
     - 3.12
     - 0.76
     - 0.94
     - 0.94
   * - u_tile_5
     - 2, 2
     - VSS
     - 2.10
     - 2.63
     - 0.68
     - 0.84
     - 0.84
   * - u_tile_6
     - 2, 2
     - VDD
     - 2.14
     - 3.12
     - 0.75
     - 0.94
     - 0.94
   * - u_tile_6
     - 2, 2
     - VSS
     - 2.21
     - 2.64
     - 0.69
     - 0.87
     - 0.87
   * - u_tile_7
     - 2, 2
     - VDD
     - 3.79
     - 3.12
     - 0.99
     - 1.23
     - 1.23
   * - u_tile_7
     - 2, 2
     - VSS
     - 2.43
     - 2.63
     - 0.72
     - 0.90
     - 0.90

With sign-off's own figures at the tiles' pins in place of the own check's,
the worst sum is 11.4 mV at u_tile_7 on VDD (2.04% at 1.25 times) and
10.4 mV at u_tile_4 on VSS (1.86%), still under 3%. The SRAM power barely
reaches the tiles, whose top row ends 105 um south of it.

``doc/ir_top.png`` and ``doc/ir_tile.png`` now hold this run's maps at the
default settings (copied from the check's output as ``make doc-picture``
copies them). ``make doc-bumps`` writes the bump map (``doc/bump_map.rst``
and ``doc/bump_map.png``) from the bump file of the top's power-grid step.

Proposed pending row
--------------------

::

  hash_complex:ir  tool: the command takes each SRAM's power from its Liberty (5.78 mW at the workload, 138.8 mW for the 24), and [power] macro_mw only adds to it, so it cannot count the specification's 1.2 mW an SRAM. It reads 2.07% on VDD and 1.93% on VSS against the top's 1.8% (run checks-12), at parked-result SRAMs in the north row, 70 to 78% of it in the M8 and M9 mesh between bumps of the net; every M5 and M4 crossing over the SRAMs has its vias. The own IR check (make check-ir) with the same resistances and the SRAMs at their Liberty's power reads 2.11% and 1.67%. At 1.2 mW an SRAM it reads 0.96% and 0.80% at the top's cells and at most 0.99% summed at a tile copy, 1.23% at 1.25 times the workload's power against 3%.

Not checked
-----------

- The split by stage was made on VDD in sign-off's analysis tool and on VSS
  only in the router's.
- ``make doc-picture`` and ``make doc-bumps`` were not run through their
  ``top-final`` and ``top-floorplan`` prerequisites, which would rebuild the
  layout. The maps were copied, and ``doc-bumps`` ran with ``-o
  top-floorplan`` on the existing floorplan.
- The tile's sign-off was not rerun. Sign-off counts each copy at the 18.13 mW
  of the tile's last run.
- Bad inputs seen to fail: ``CHECK_SRAM_MW=12x`` (``FAIL power: SRAM_MW is
  '12x', neither a power in mW nor liberty``), ``CHECK_IR_RESISTANCE=kit``
  and ``database`` (above), a top folder without ``tiles.tsv`` (``FAIL IR
  drop: cannot read ...tiles.tsv``) and a bump file with one bump missing,
  ``tests/cases/bump_map/missing_bump.csv`` (``FAIL bump map: the bumps fill
  69 of the 10 x 7 places``).
