Integration notes
=================

The hash-engine access complex (``hash_complex``) is a hard block of
521.0 x 356.4 um in ASAP7 that serves four neighboring match-action stages at
1.05 GHz. It contains eight copies of the hardened engine tile
(``hash_tile``), 24 SRAM macros and the top's own logic in a band along the
north edge. The stage ports lie on the north edge, and clock, reset and scan
on the south edge. What the ports do, cycle by cycle, is given in the
interface specification, and the floorplan and clocking in the plan.

This note describes release 1.1 (commit fbd78a2). Both levels are signed
off: SIGNOFF PASS for the tile (run tile-08) and for the top (run top-11),
and both pass the release bars (run release-1.1). Release 1.0 (commit
3d3058f) left the top open on its static drop at the SRAMs' Liberty power.
Release 1.1 moves the SRAM row between two bump rows and widens the SRAMs'
M5 straps (see SRAM row), and changes no port, constraint or RTL.

Ports
-----

All signal pins are 0.024 x 0.2 um rectangles on M5 at the die edge. Pin
positions are those of the routed DEF of release 1.1 (run checks-17).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Dir
     - Bits
     - Edge and layer
   * - stage N request (N = 0 to 3)
     - ``sN_req_valid``, ``sN_req_kind[1:0]``, ``sN_req_last``,
       ``sN_req_key[383:0]``, ``sN_req_profile[3:0]``, ``sN_req_tag[15:0]``
     - in
     - 408
     - north, M5
   * - stage N ready
     - ``sN_req_ready``
     - out
     - 1
     - north, M5
   * - stage N response
     - ``sN_rsp_valid``, ``sN_rsp_miss``, ``sN_rsp_context[7:0]``,
       ``sN_rsp_tag[15:0]``, ``sN_rsp_data[127:0]``
     - out
     - 154
     - north, M5
   * - configuration
     - CONFIG beats on the stage 0 request port
     - in
     - (shared)
     - north, M5
   * - clock
     - ``clk``
     - in
     - 1
     - south, M5, x = 2.94 um
   * - reset
     - ``rst_n``
     - in
     - 1
     - south, M5, x = 5.00 um
   * - scan
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, in, out
     - 1, 40, 40
     - south, M5
   * - supply
     - ``VDD``, ``VSS``
     - inout
     -
     - M9 mesh over the whole die

Each stage issues at most one request beat a cycle and gets its response
exactly 17 cycles after issue. Configuration has no port of its own. It
arrives as CONFIG beats (``s0_req_kind`` = 2) on stage port 0, and a CONFIG
beat on stages 1 to 3 is answered with a miss. The encoding is given in the
interface specification, sections Request kinds and Configuration.

Each stage's 563 pins lie over its own quarter of the north edge, stage 0 at
the west. Inside a section the responses are on the outer side, then the
key, and the control bits and tag nearest the middle of the die, where the
reservation unit sits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pins from (um)
     - Pins to (um)
     - Order, west to east
   * - 0
     - 1.0
     - 129.2
     - response, ready, key, tag, control
   * - 1
     - 131.3
     - 259.5
     - response, ready, key, tag, control
   * - 2
     - 261.5
     - 389.6
     - control, tag, key, ready, response
   * - 3
     - 392.1
     - 519.9
     - control, tag, key, ready, response

``clk``, ``rst_n`` and ``scan_en`` enter at the southwest corner. The scan
pins of tiles k and k + 4 sit under tile column k, and each of the top's own
chains enters and leaves under the middle of its eighth of the south edge.

Port timing
~~~~~~~~~~~

The constraints have two modes on the one clock pin: ``func`` with
``core_clk`` at 952 ps and ``shift`` with ``scan_clk`` at 10 ns. Every input
is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF in both
modes. The budgets below are the time outside the block, and every minimum
delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (1.05 GHz)
     - ``shift`` (100 MHz)
   * - ``sN_req_*`` inputs
     - input delay 430 ps
     - input delay 3 ns
   * - ``sN_req_ready``, ``sN_rsp_*``
     - output delay 480 ps
     - output delay 3 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - input delay 430 ps (``scan_en`` held at 0)
     - input delay 3 ns
   * - ``scan_out``
     - output delay 480 ps
     - output delay 3 ns

The port delays are not counted from the clock at the ``clk`` pin. They are
counted from the register nearest the mean clock arrival at the block's
flops (``at_mean_arrival`` in the SDC, a procedure that the sign-off command
provides), because the block's tree spends more than 400 ps before its first
flop. A chip flow without that procedure must give the port delays against the
mean arrival given under Clock. A 0 ps minimum means that hold at
the ports assumes no input changes before that mean arrival.

Both modes pass setup and hold at SS, TT and FF in sign-off with these
budgets (run top-11). The margin on the stage inputs is small, because the
key and control bits of every port reach their registers through hold
buffers. The worst setup path in ``func`` at SS is ``s1_req_key[378]`` to
``u_port_1.key_q[378]`` at +11.1 ps (run top-11). The worst hold at FF is
+10.7 ps, inside the reservation unit.

Clock
-----

``clk`` enters on the south edge at the southwest corner, where the chip's
spine arrives. It carries ``core_clk`` in ``func`` and the tester's
``scan_clk`` in ``shift``. The chip selects between them at its spine, and
the block contains no clock mux. The top's tree runs from the pin along the
south channel, the column and row channels and the band to the eight tiles'
clock pins and the top's own flops. Each tile has its own tree from its
south-edge pin.

The neighboring stages must balance their clock to the registers behind the
stage ports. The table gives the clock arrival at those registers, taken
from ``clk`` as the midpoint of early and late arrival: the first registers
that each stage's inputs reach and the registers that drive its outputs.
These figures come from ``make check-port-clock`` on the final netlists
and SPEF of release 1.1 (run checks-17), which links the flat hierarchy as
the flat timing check does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Flops
     - SS (ps)
     - FF (ps)
   * - 0
     - input
     - 416
     - 498.7 to 512.4
     - 310.6 to 326.0
   * - 0
     - output
     - 155
     - 502.4 to 518.4
     - 319.3 to 327.5
   * - 1
     - input
     - 416
     - 493.5 to 512.8
     - 309.1 to 326.0
   * - 1
     - output
     - 155
     - 503.8 to 511.4
     - 320.1 to 323.7
   * - 2
     - input
     - 416
     - 499.8 to 524.4
     - 313.8 to 333.4
   * - 2
     - output
     - 155
     - 503.5 to 507.7
     - 317.2 to 321.6
   * - 3
     - input
     - 416
     - 497.3 to 520.1
     - 311.9 to 328.7
   * - 3
     - output
     - 155
     - 505.1 to 508.4
     - 318.5 to 325.4
   * - all
     - both
     - 2,260
     - 493.5 to 524.4
     - 309.1 to 333.4

The port delays count from the mean arrival at every flop of the block,
498.4 ps at SS and 313.2 ps at FF in the same session. A neighbor whose
registers at a stage port are clocked at that mean arrival meets the block
under exactly the budgets above. Behind each stage's inputs lie its port
registers (406 flops) and flops of the reservation unit, eight of which all
four stages share. The spread at the port registers is 30.9 ps at SS and
24.3 ps at FF. With the 5% derates the early arrival falls to 458.9 ps at
SS and 288.3 ps at FF, and the late arrival rises to 562.8 ps and 356.7 ps.
Release 1.1's tree reaches these registers about 45 ps later than release
1.0's did (439.1 to 495.8 ps at SS), since the tree builder gave its root
net two more levels.

For the whole block the flat timing check gives the following (run
checks-17).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - insertion at every flop
     - at most 650 ps
     - 470.1 to 532.0 ps
     - 295.9 to 339.8 ps
   * - skew across the hierarchy
     - at most 120 ps
     - 61.9 ps
     - 43.8 ps
   * - skew inside a tile
     - at most 60 ps
     - 22.0 ps
     - 12.5 ps

Reset
-----

``rst_n`` is synchronous and active low, and the block contains no reset
synchronizer. The chip must drive it from logic clocked by ``clk``, within
the 430 ps input budget. Inside, it is registered twice at the southwest
corner. The first register drives every tile's ``rst_n``, which each tile
registers again, and the ports' ready registers. The second resets the top's
own logic, so the top and the tiles are in reset in the same cycles. The
complex has one clock and one reset, so no part of it can be reset alone.

``rst_n`` must be held low for at least the minimum length given in the
interface specification, section Ready and reset. The same section gives
the cycle-exact behaviour at the ports. In outline, ``sN_req_ready`` follows
``rst_n`` with a delay of two cycles, so no beat is accepted while the logic
behind a port is in reset. Every request whose response is due after the
reset has taken effect is dropped without one, and the stage must treat its
packet as lost. Every context is freed and every engine is idle after a
reset. The configuration registers return to their reset values, and every
profile's lane enables and key-length bit are cleared, so stage 0 must
enable the profiles again before lookups return hashes. Seeds and group
sizes are kept. SRAM contents are kept too, but no word is returned before
it is written again.

Scan
----

The block is full scan with 40 chains. No chain crosses between the top and
a tile, and none needs a lockup latch. Each link is taken from the flop's
``QN``, so a chain with an odd number of flops inverts between ``scan_in``
and ``scan_out``. The lengths below were counted by the scan shift check's
trace of the routed netlists (run checks-17).

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops per chain
     - Inverting
   * - ``scan_in[4t]`` to ``scan_in[4t+2]``
     - tile t
     - 1,878
     - no
   * - ``scan_in[4t+3]``
     - tile t
     - 1,879
     - yes
   * - ``scan_in[32]`` and ``scan_in[36]``
     - top
     - 2,988
     - no
   * - ``scan_in[33]`` to ``[35]`` and ``[37]`` to ``[39]``
     - top
     - 2,989
     - yes

That is 84,014 flops. A load takes 2,989 shift cycles, about 30 us on
``clk`` at 100 MHz. ``scan_out[k]`` is numbered as ``scan_in[k]``.

The tester must hold ``scan_en`` high through shift. Every flop then takes
its scan input, and every clock gate is held open through its test enable.
``scan_en`` is the only test control, and it must be held low in
functional operation. The scan shift simulation flushes all 40 chains with
``rst_n`` high and the functional inputs at 0 (run checks-17), so the
tester should hold ``rst_n`` high during shift. Capture is not simulated,
and no test patterns are delivered with the block.

Supply and bumps
----------------

The supply pins are the top's M9 mesh. ``VDD`` and ``VSS`` each have 83
vertical M9 straps, 2 um wide and as tall as the die, in a 6.25 um pattern
with the two nets 1.125 um apart. An M8 mesh of the same pattern lies under
them.

The block is supplied through a ``VDD`` and ``VSS`` checkerboard of bumps at
a 50 um pitch over the whole block: 10 columns by 7 rows centred on the
die, 35 bumps of each net, with 16 um pads. The bump at 35.5, 28.2 um is
``VDD``. Two M9 straps of a bump's own net lie under its pad. The tile
pitch is no multiple of 50 um, so each tile copy meets the bumps at its own
phase, and every copy has two ``VDD`` and two ``VSS`` bumps over it (the
power-grid step's bump report, run checks-17). The
bump map is given in the picture ``doc/bump_map.png`` and its table.

The block's drop limit is 3% per rail at 1.25 times the peak workload's
power. It is shared out as 0.6% to the tile and 1.8% to the top at the
workload's own power (the plan, section Power). At 1.2 mW an SRAM the own IR
check reads a sum of 0.68 to 0.99% at the tile copies and at most 0.78% at
the top's own cells (run checks-17). The workload draws 274.4 mW at TT and
228.1 mW at SS, with each SRAM counted as 1.2 mW (run checks-17).

SRAM power
~~~~~~~~~~

The specification counts each SRAM macro as 1.2 mW, 28.8 mW for the 24. The
kit's SRAM Liberty states 5.78 mW a macro at the workload, 138.8 mW for the
24 (run checks-12), almost five times as much. The own power and IR checks
count the specification's 1.2 mW by default, and the sign-off command takes
the macros' power from their Liberty. The top holds its 1.8% share at both.

.. list-table::
   :header-rows: 1

   * - SRAM power
     - Analysis
     - ``VDD``
     - ``VSS``
     - Run
   * - Liberty, 5.78 mW
     - sign-off
     - 1.58%
     - 1.54%
     - top-11
   * - Liberty, 5.78 mW
     - own check, fed over the pads
     - 1.33%
     - 1.26%
     - checks-17
   * - Liberty, 5.78 mW
     - own check, fed at sign-off's points
     - 1.55%
     - 1.53%
     - checks-17
   * - 1.2 mW
     - own check, fed over the pads
     - 0.78%
     - 0.72%
     - checks-17

The worst points at the Liberty's power are parked-result SRAMs
(u_calendar_2.u_parked_1 and u_calendar_1.u_parked_1). At 1.2 mW an SRAM the
own check reads at most 0.99% summed at a tile copy, and 1.23% at 1.25 times
the workload's power against 3%. Sign-off's map is
``doc/ir_top_signoff.png`` and the own check's at 1.2 mW
``doc/ir_top.png``, ``VDD`` on the left and ``VSS`` on the right, each
scaled to the top's 1.8%. Where the chip has the SRAMs' real power, the drop
should be run again with it.

SRAM row
~~~~~~~~

The 24 SRAMs stand in one row across the band, six for each stage, with the
row's centre line at 303.2 um, midway between the bump rows at 278.2 and
328.2 um. Each pair holds a parked-result macro (``fakeregfile_64x64``,
8.36 x 28.0 um, mirrored so that its pins face east) and a recirculation
macro (``fakeregfile_128x64``, 8.36 x 33.6 um, unturned, pins facing west).
The table gives each macro's lower-left corner in the routed DEF (run checks-17).

.. list-table::
   :header-rows: 1

   * - Stage
     - Parked, pairs 0 to 2 (x, um; y 289.44 um, MY)
     - Recirculation, pairs 0 to 2 (x, um; y 287.28 um, R0)
   * - 0
     - 22.464, 50.544, 80.784
     - 41.504, 69.584, 97.664
   * - 1
     - 152.064, 182.304, 210.384
     - 171.104, 199.184, 229.424
   * - 2
     - 283.824, 311.904, 339.984
     - 300.704, 330.944, 359.024
   * - 3
     - 413.424, 441.504, 471.744
     - 430.304, 460.544, 488.624

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
     - Blocked
   * - tile
     - M1 to M6, pins on M5
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - the tile's LEF blocks M1 to M6 over the tile, apart from pin access
   * - top
     - M1 to M7, pins on M5
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
     - each SRAM blocks M1 to M4, and only M7 passes over a tile

M8 and M9 carry power only. The routed top has no signal wire on either
(DEF of run checks-17), and the chip must route no signal over the block,
whose M1 to M7 are its own and whose M8 and M9 hold the mesh under the
bumps.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from their final
databases (``make all`` includes it). The tile's stand in
``build/hash_tile/views/`` and the top's in ``build/hash_complex/views/``.
Each Liberty file is written in a session with its corner alone, from the
functional constraints without the driving cells. The views of both modes
leave ``scan_en`` free, so they carry its setup and hold checks, and are the
ones to time against. The functional views hold ``scan_en`` at 0, and the top's
layout reads the tile's. ``make views-tile`` and ``make views-top`` build one
level.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - layout (GDS)
     - ``hash_tile.gds``
     - ``hash_complex.gds``
   * - abstract (LEF)
     - ``hash_tile.lef``, M1 to M6 closed but the pin strips, supply pins on M6
     - ``hash_complex.lef``, M1 to M8 closed but the pin strips, supply pins on M9
   * - timing model of both modes (Liberty)
     - ``hash_tile_modes_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``hash_complex_modes_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - timing model of mode ``func`` (Liberty)
     - ``hash_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``hash_complex_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - final netlist (Verilog)
     - ``hash_tile.v``
     - ``hash_complex.v``
   * - parasitics (SPEF)
     - ``hash_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``hash_complex_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - constraints (SDC)
     - ``hash_tile.func.sdc``, ``hash_tile.shift.sdc``
     - ``hash_complex.func.sdc``, ``hash_complex.shift.sdc``
   * - routed database
     - ``hash_tile.odb``, ``hash_tile.def``
     - ``hash_complex.odb``, ``hash_complex.def``

The top's SS Liberty agrees with flat timing of the routed top within 3.64 ps
at every port (``make check-top-liberty``, run checks-17). The SDC copies
source the port-budget helper that the sign-off command installs, so they
load only where it is installed.

Known limits
------------

- The SRAMs have typical timing views only (0.7 V, 25 C), so every path
  through an SRAM is an estimate. The SDC derates the SRAM cells by 10% in
  place of the 5% of the other cells.
- The SS, TT and FF parasitics come from one set of extraction rules, and
  the three SPEF files of each level are identical (build of run
  checks-17).
- ``signoff/pending`` is empty in release 1.1. A row whose reason begins
  with ``tool:`` would mark an item that the sign-off command cannot judge,
  with an own check standing in.
- The drop at the SRAMs' Liberty power has 0.22% of margin in
  sign-off. The own check over the pads read it up to 0.24% low on this
  grid (run top-10), so a change near the SRAM row should be judged by
  sign-off's ir. With sign-off's current and feed points the own check
  reads 0.05% below sign-off (``make check-ir-signoff-power``, run
  checks-18).
- The clock arrivals at the port registers come from the flat netlists and
  SPEF of release 1.1 (run checks-17), not from a sign-off report.
