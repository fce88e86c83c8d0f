Hash-engine access complex plan
===============================

The hash-engine access complex (``hash_complex``) computes CRC-32 hashes for
four neighboring match-action stages of a switch pipeline. Each stage port
issues at most one request beat a cycle. A lookup carries a 384-bit masked key
(a 768-bit key takes two beats), a profile and a packet tag. Every request is
answered exactly 17 cycles after its issue, with its result or with a miss
flag, and a stage is never stalled. A stage that gets a miss recirculates the
packet and collects the result on the second pass from a recirculation
context.

Eight identical engine tiles (``hash_tile``) do the hashing. A tile runs
``LANES`` CRC-32 lanes over 192-bit half beats, and an engine takes a new
one-beat key every two cycles. With five lanes, three lanes hash the ways of
a cuckoo table, and the ECMP and LAG lanes feed a modulo select that gives
16-bit member indexes. Eight engines at one key per two cycles match four ports at
one key per cycle. The complex therefore sustains four lookups a cycle, 4.2 G
lookups/s at 1.05 GHz. The rate does not depend on ``LANES``, because the
lanes of an engine work side by side.

What is seen at the ports of both levels and in the configuration registers
is specified in the interface specification, and this note does not repeat
it. Figures marked as estimates rest on counts made before the first
synthesis, on wire estimates or on the SRAMs' typical-only timing views.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock (``core_clk``, mode ``func``)
     - 952 ps (1.05 GHz) at SS, 0.63 V, 100 C
   * - scan shift clock (``scan_clk``, mode ``shift``)
     - 10 ns, exclusive with ``core_clk``
   * - clock uncertainty
     - 30 ps setup, 10 ps hold, hold also checked at FF
   * - stage port delays
     - 430 ps input, 480 ps output
   * - clock insertion and skew
     - insertion at most 650 ps to any flop, skew at most 120 ps across the
       hierarchy and 60 ps inside a tile
   * - threshold voltage mix
     - SLVT at most 25% of cells, LVT unrestricted
   * - tile
     - 62% starting utilization, channels between tiles at most 12 um
   * - routing layers
     - tiles M1 to M6, top M1 to M7, M8 and M9 for power only
   * - static IR drop
     - at most 3% per rail at 1.25 times the peak workload's power
   * - throughput
     - 4.2 G lookups/s in the sustained one-beat workload

Hierarchy
---------

The tile is logic-only, hardened once and placed eight times. The top holds
everything else, including all 24 SRAM macros. The eight tiles are
instantiated one by one as ``u_tile_0`` to ``u_tile_7``, without a generate
loop, so that instance names stay plain in the flow and in reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Cells (estimate)
   * - top
     - ``hash_complex``
     - stage ports, reservation unit, calendars, contexts, request and return
       crossbars, configuration decoder, 24 macros
     - 40,000 of its own
   * - tile
     - ``hash_tile``
     - input register, profile table, three-entry queue, ``LANES`` CRC lanes,
       ECMP and LAG modulo select, output register
     - 32,000 each

That gives about 296,000 cells in all. SRAMs and clock gates sit behind the
wrappers ``sram_64x64_1r1w``, ``sram_128x64_1r1w`` and ``clock_gate``.

``LANES`` is 5, set after the first synthesis (see First synthesis). The
design supports 2 to 6. A bank word of 192 bits holds the result of 32 x
(``LANES`` - 1) bits and an error bit, which is 129 bits at five lanes, 161 at
six and 193 at seven. A fourth macro per bank is not in the macro count. The
sizes below were derived for six lanes and are upper bounds at five.

Pipeline
--------

The cycle map below is for a request issued in cycle 0, granted an idle engine
with no delay. The general rule for the start cycle and the arrival cycle is
in the interface specification, section Reservation.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - 0
     - stage port
     - key into the port register of its section, and valid, kind, last and
       profile straight into the reservation unit at the middle of the band
   * - 1
     - reservation unit
     - engine, delay, arrival cycle and context chosen, grant registered
   * - 2
     - request crossbar
     - 4:1 select for each tile, into the band register above the tile's
       column
   * - 3
     - band to tile
     - wire across the band and channel into the tile's input register
   * - 4
     - tile
     - profile read, queue write
   * - 5 on
     - tile lanes
     - from the start cycle, two lane cycles for each 384-bit beat
   * - next 4
     - tile modulo select
     - ECMP and LAG member indexes, with the way hashes waiting alongside.
       The fourth cycle loads the tile's output register.
   * - arrival
     - return path
     - wire from the tile's output register into the band register above its
       column
   * - arrival + 1
     - return crossbar and banks
     - collect by OR along the band into the stage's section, parked or
       context bank write
   * - 15
     - calendar
     - slot read, bank read address
   * - 16
     - calendar
     - bank data into the response register
   * - 17
     - stage port
     - response on ``sN_rsp_*``

A one-beat key on an idle engine runs its lanes in cycles 5 and 6 and arrives
in cycle 11. A two-beat key runs its lanes in cycles 5 to 8 and arrives in
cycle 13, writes the parked bank in cycle 14 and is read in cycle 15. Cycle 13
is therefore the last arrival that meets the slot.

This corrects the first cycle table (Hash-engine access complex:
architecture, section Pipeline and reservation). That table started the lanes
in cycle 4 and put the tile's input register, profile read and queue write
into cycle 3, which leaves no cycle for the wire from the band to the south
row. With the input register in its own cycle and a separate result register
after the modulo select, a two-beat key on an idle engine would arrive in
cycle 14 and write its bank word in its read cycle, so every two-beat lookup
would miss its slot. We start the lanes in cycle 5 and let the fourth modulo
cycle load the output register, which restores arrival in cycle 13.

Because every tile sees the same crossbar depth in both directions, the
arrival cycle depends only on the start cycle and the key length. Note that the
long wires along the band fall into cycle 2 (port register to the column's
select) and arrival + 1 (column to the stage's section), not into the cycles
that cross into the tiles.

Reservation
-----------

The reservation unit sits at the middle of the band and decides every lookup
in cycle 1, in a single cycle. Its rules are given in the interface
specification, sections Reservation and Contexts. In outline:

- The unit keeps an exact schedule of each engine, built from its own grants.
  No credit comes back from the tiles, and the predicted arrival cycle is
  the real one.
- Each stage has a 32-entry arrival mask, because a stage's return path and
  bank take one result a cycle. A start may be delayed by up to three cycles
  to find a free arrival cycle, and the delay travels with the request.
- A queue-room rule keeps every tile's three-entry queue from overflowing.
- Ports are served in a rotating order. A port takes the eligible engine with
  the earliest arrival, is granted late with a context when that arrival
  misses the slot, and gets a miss with no context when no context is free.

The unit's path is the tightest at the top. To fit it in one cycle, the
control bits of every port go from the pins to the middle of the band in
cycle 0, and only the keys wait in their sections. The 430 ps input delay
leaves 522 ps for that wire. The farthest control pin is about 220 um from the
middle, about 180 ps at the 0.8 ps/um derived under Tile port budgets, which
leaves about 270 ps after setup and uncertainty (estimate).

Memories
--------

Each stage owns one parked-result bank and one recirculation-context bank.

.. list-table::
   :header-rows: 1

   * - Bank
     - Per stage
     - Macros
     - Word address
   * - parked-result
     - 64 x 192
     - three ``fakeregfile_64x64`` (64x64, 1R1W)
     - slot modulo 64
   * - recirculation-context
     - 128 x 192
     - three ``fakeregfile_128x64`` (128x64, 1R1W)
     - context index

A word holds the 128-bit result and the key-length error bit. A parked word
is written in cycle arrival + 1, at the latest in cycle 14, and read in cycle
15. It is always written at least one cycle before it is read, and the macro
never sees a read and a write of one word in one cycle.

A context's state (free, waiting, filled), its age and its 16-bit tag are
kept in flops, not in the bank. The tag must be there because a second pass
compares it while the context is still waiting, before any result exists. A
context word can be written in the cycle in which a second pass reads it. The
macro then returns the old word, and the state in flops still says waiting,
so the old word is never returned. In release 1.2's ECO, a context bank whose
write enable missed setup takes its write clock through one buffer, while its
read clock stays on the bank's own clock buffer (run eco-03): the write comes
after the read in such a cycle, which keeps the old word.

The kit's macros have typical timing views only (0.7 V, 25 C), and every
figure that rests on them is an estimate. The views give 218 ps from read
clock to data and 50 ps of setup and of hold on every input. The hold
requirement needs delay cells on the short write paths from the nearest
column. The macros measure 8.36 x 28.0 um (64x64) and 8.36 x 33.6 um
(128x64), carry all signal pins on the left edge in M4, and block M1 to M4.

Tile
----

The tile holds its input register, a 16-entry profile table, the three-entry
queue of 384-bit beats, the lanes, two modulo-select units, the waiting way
hashes and its output register. The profile entry is read once, in cycle 4,
and its fields travel with the queue entry.

.. list-table::
   :header-rows: 1

   * - Group
     - Derivation
     - Flops
   * - profile table
     - 16 x (6 seeds x 32 + 32 group-size bits + 7 control bits)
     - 3,696
   * - queue
     - 3 x (384 key bits + 231 profile bits) and control
     - about 1,850
   * - edge registers, lanes, modulo select, waiting hashes
     - 444 in, 172 out, 192 lane state, about 900 in the modulo pipeline and
       the waiting way hashes
     - about 1,750
   * - total
     -
     - about 7,300

Each lane's next state is a linear function of 192 key bits and 32 state
bits. For the six polynomials, that 32 x 224 matrix holds 2,850 to 3,750 ones,
and without common terms each lane needs 2,800 to 3,700 XOR2. Synthesis
rarely saves more than about half by reusing terms. We plan on at least 1,800
XOR2 a lane, 10,800 a tile.

.. list-table::
   :header-rows: 1

   * - Cells
     - Basis
     - Area (estimate)
   * - 7,300 scan flops
     - ``SDFHx1``, 0.365 um2
     - 2,660 um2
   * - 10,800 XOR2
     - ``XOR2xp5``, 0.131 um2
     - 1,420 um2
   * - profile read mux, queue select, modulo units, clock gates, buffers
     -
     - about 1,000 um2
   * - total
     -
     - about 5,100 um2

At 62% the tile needs about 8,200 um2. We take 104 x 80 um (8,320 um2, 61%).
The long side lies along the band, because all 616 request, configuration and
response pins sit on the north edge. On M5 they take 616 of the edge's 2,166
tracks, fewer than one in three, and keep clear of the tile's M5 straps.
Clock, reset and scan pins sit on the south edge.

Floorplan
---------

The band runs along the north edge under the stage pins and holds all of the
top's own logic and the macros. It is cut into four sections, stage 0 to stage
3 from west to east, each about 130 um wide. Eight tiles lie below it in two
rows of four, unmirrored, tiles 0 to 3 in the north row and 4 to 7 in the
south row, west to east.

- A section holds its port registers, its calendar, its contexts and its six
  macros. The macros stay unturned, as three pairs of R0 and MY, each pair
  facing a channel of about 10 um between its two macros (2 x 8.36 + 10 =
  26.7 um a pair, about 80 um for three). Unturned macros keep their M4
  supply stripes across the band's M5 straps.
- The macro row's centre line lies midway between the two northmost bump
  rows (303.2 um, between the rows at 278.2 and 328.2 um; see Power), so
  that every macro has bumps of both nets about 25 um above and below it.
  The 128x64 recirculation macros stand from 287.3 um and the 64x64 parked
  macros from 289.4 um, on the 2.16 um row grid, 81 to 83 um above the
  band's south edge and 35.5 to 39.0 um below the north edge. The floorplan
  script takes the row from the bump map that the power grid is derived
  from. The macros still close M2 to M4 above the crossbars' buses, not
  across them.
- Pair k holds bit slice k of both banks and takes the same 64 bits of the
  return bus and of the response.
- The reservation unit and the configuration decoder sit in the upper middle
  of the band, 50 um wide, between the macro groups of stages 1 and 2, from
  70 um above the band's south edge to the north edge. The crossbars' buses
  pass under them.
- The request crossbar's select and the return crossbar's column registers
  for a column sit in the lower part of the band above that column.
- The south row's request and response wires pass over the north-row tile
  above on M7 and drop to their pins in the row channel. The channels between
  the north tiles have no cell rows, so that no repair buffer pulls those
  wires into them.

Band height
~~~~~~~~~~~

The band's height is set by the wires crossing a section boundary, worst at
the cut between stages 1 and 2, not by its cells.

- Every port's request bus crosses the cut once on its way to the far columns.
  A bus is 396 wires (the 384-bit beat, its profile and about eight bits of
  beat control), 1,584 for four ports.
- The return path collects by OR along the band, since at most one result a
  cycle reaches each stage. A stage's bus is about 170 wires (the 160-bit
  result, valid, error, the late flag and a 7-bit index), 680 for four stages.
- That is about 2,264 wires on the horizontal layers M4 and M6.

M4 has 20.8 tracks per um and M6 15.6. We assume about 27 usable tracks per um
for both together, about three quarters, the rest going to the band's M6
straps and to pin access. The wires then need about 84 um. The macros block M4
over about 38 um of the band's height (33.6 um and halo) where they stand,
which costs about 590 tracks. A band of 110 um gives 110 x 27 - 590, about
2,380 usable tracks, a margin of about 5% over the 2,264 wires. The margin is
small, and the global route's congestion map of the top is its check.

That check took more. With the band at 125 um and the macro row 40 um above
its south edge, the band overflowed by 35,477 (runs top-01 and top-02),
because the crossbars' buses crowded into the 40 um under the macros. We
took the band to 150 um and moved the macro row up to the north edge, 106 um
above the band's south edge, which left an overflow of 131 at the trial
global route (run top-03).

Release 1.1 lowers the row by 21.6 to 23.8 um, to lie between two bump rows
(see Power). That leaves 81 um under the row, less than the 84 um derived
above for M4 and M6 alone, so part of the buses now runs on M6 over the
macros and in the 36 um above them. At the cut between stages 1 and 2 the
routed top has 1,040 M4 and 794 M6 wires under the row (12.8 and 9.8 per
um, against 11.8 and 8.7 with the row at the north edge), 676 on M2, M4 and
M6 within the row's height and 775 above it. The route stage's global route
overflowed by 419 in the band after repair, mostly under the reservation unit
at that cut (y 200 to 240 um, x 240 to 280 um), against 114 for the row at
the north edge, and detailed routing ended with no violation (run top-10).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Stack
     - Size
   * - west to east
     - 5.2 um edge, four tiles of 118.8 um, three channels of 11.7 um, 5.0 um
       edge
     - 521.0 um
   * - south to north
     - 10.3 um south channel, tile row of 92.1 um, 11.6 um row channel, tile
       row of 92.1 um, 150.4 um band
     - 356.4 um

The die is 521.0 x 356.4 um, 1.46 to 1, with the long side north. The tile
sizes are the routed tile's (run tile-03); the first estimate above was 104 x
80 um.

Channels
~~~~~~~~

The column channels are 11.66 um and the row channel 11.61 um, under the
12 um limit, and the south channel 10 um. A channel carries clock tree wires
and buffers, the reset and scan wires of the tiles beside it
and, in the row channel, the via stacks from M7 down to the south row's pins.
The longest unbuffered stretch of a crossbar wire is from the band's lower
edge over a north-row tile to a south-row pin, 5 + 80 + 12 = 97 um, which is
inside one repeater span (see Tile port budgets). No repeaters are therefore
needed in the row channel.

Stage pins
~~~~~~~~~~

Each stage has 408 inputs and 155 outputs on the north edge, within its
section of about 130 um. All 563 are placed on M5, spread evenly over the
free M5 tracks of the section, responses on the outer side, then the key,
and the control bits and tag nearer the middle of the band. The edge carries
2,252 signal pins (the 128-bit result at five lanes). An earlier version of this plan put the outputs on M7,
but the pin script places every stage pin on M5. ``clk`` and ``rst_n`` enter
at the southwest corner, and ``scan_en``, ``scan_in`` and ``scan_out`` sit on
the south edge, the pins of tiles k and k + 4 under column k.

Tracks over the north row
~~~~~~~~~~~~~~~~~~~~~~~~~

A south-row tile needs about 600 wires (616 pins) from the band, and they pass
over the north-row tile on M7, the only vertical layer the top has over a
tile. A 104 um tile width gives 1,625 M7 tracks at 0.064 um. The top's M7
power straps over a tile are planned to take at most a quarter of them, which
leaves about 1,200, twice what is needed.

Clocks and reset
----------------

``core_clk`` (952 ps, mode ``func``) and ``scan_clk`` (10 ns, mode ``shift``)
are both defined on the one port ``clk``. The chip selects the tester clock at
its spine, so the two never run together, the complex has no clock mux, and
the two clocks are exclusive in the constraints.

``clk`` enters at the west end of the south channel. The router's tree
builder builds one balanced tree from there through the south channel, the
column channels, the row channel and the band, to the eight tiles' clock pins
and to the top's own registers. Each tile has its own tree from its south-edge
pin. At both levels the tree's wires are estimated with M5's resistance and
capacitance, and the router may route them on any signal layer of the level.
No layer is set for the clock. The only rule on its wires is the tree
builder's default, double spacing at the default width on its upper levels.

.. list-table::
   :header-rows: 1

   * - Clock budget
     - Derivation
     - Value
   * - every flop
     - insertion at most 650 ps and skew at most 120 ps
     - 530 to 650 ps
   * - tile tree, pin to flop
     - farthest flop about 132 um from the pin, about five buffer levels and
       the clock gate
     - under about 200 ps (estimate)
   * - top, port to the farthest tile pin
     - 650 - 200
     - about 450 ps
   * - tree to tile 3's pin
     - about 500 um at about 0.5 ps/um, the rest is balancing delay
     - about 250 ps (estimate)
   * - band's northeast corner
     - about 750 um at about 0.5 ps/um and a local tree, then delayed to at
       least 530 ps
     - about 475 ps (estimate)

The trees as built (runs tile-03, top-04 and checks-05) differ from this
budget. The tile's own tree reaches its flops 175 to 233 ps after its pin at
SS, with 19.5 ps of skew inside a copy. The top's tree, with the tiles'
models giving their own insertion, is up to 16 levels deep.
The flat timing of both levels puts every flop 441 to 508 ps after the clock
pin at SS (282 to 341 ps at FF), with 66.7 ps of skew across the hierarchy.
The SRAMs' clock pins are taken off the net while the tree is built, and
each SRAM then gets a buffer of its own on its nearest flop's leaf net, so
that it is clocked with the flops that write it.

Register groups with an enable (profile table, queue entries, calendar slots,
pipeline data) are gated through ``clock_gate``, whose test enable is
``scan_en``. The reset is synchronous, since no ASAP7 scan flop has an
asynchronous reset. A register with a reset is either ungated or behind a
gate whose enable includes the reset, so the reset reaches it whatever its
enable. Datapath registers have no reset.

``rst_n`` is registered twice at the southwest corner. The first register
drives every tile's ``rst_n`` pin and the ports' ready registers, and each
tile registers it again. The second resets the top's own logic, so the top
and the tiles are cleared at the ends of the same cycles, and ready, which
follows the first register by a cycle, is low in exactly those cycles. The
nets from both registers must reach the band's far corner, about 750 um away,
within the cycle. At 0.8 ps/um and with the register's own delay that takes
about 700 ps (estimate). Their fanout stays small because datapath registers
have no reset.

The minimum reset length is 2 cycles. With ``rst_n`` low in cycles R to
R + n - 1, both levels are cleared at the ends of cycles R + 2 to R + n + 1,
and ready is low in exactly those cycles. In cycle R + 2 a tile's output
register can still hold a result from before the reset, and the top, in
reset then too, drops it. A beat accepted in R + 1, while ready is still
high, is reserved in R + 2 and dropped, so R + 1 must lie inside the reset,
which needs n >= 2. After a one-cycle reset a beat offered in its first cycle
would be accepted and lost. The port behaviour around a reset is given in the
interface specification, section Ready and reset.

Scan
----

The design is full scan. Every chain stays inside one level. No chain
crosses from the top into a tile, and none needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Flops per chain (estimate)
   * - four in tile k
     - 4k to 4k + 3
     - about 1,830 (7,300 / 4)
   * - eight of the top's own
     - 32 to 39
     - about 2,700 (22,000 / 8)

At the final databases each tile chain holds 1,878 or 1,879 flops (7,513 a
tile) and each of the top's eight chains 2,988 or 2,989 (23,910 flops), and
the scan shift simulation flushes all 40 chains through the hierarchy in
6,006 cycles (run checks-05). The top's 22,000 flops are mostly the contexts (4 x 128 x 21 bits, 10,752),
the port, band and response registers (about 7,000) and the calendars (about
3,500). The top's chains set the shift time, about 27 us a load at 10 ns.
The 40 scan inputs, 40 scan outputs and ``scan_en`` sit on the south edge.
In mode ``shift``, ``scan_en`` is held high and every clock gate is open
through its test enable. The shift constraints hold the scan flops' SE pins
at 1 rather than ``scan_en``, because the timer passes no clock edge through
a clock gate whose test enable is held at 1 and would leave the flops behind
it unclocked (run checks-14).

Tile port budgets
-----------------

Every tile input and output is registered at the tile's edge. The tile is
constrained with an input delay of 650 ps and an output delay of 650 ps, which
leaves 302 ps inside the tile on each side. Both are counted from the clock as
it reaches the flops at either end, since the skew target keeps the band's
registers and the tile's flops within 120 ps of each other. The tile's
constraints therefore count the port delays from the mean clock arrival at
its flops. Counted from the clock pin instead, the tile's own tree of about
200 ps would be charged against its outputs.

The band register for a column sits in the lowest 20 um of the band. A
south-row pin is at most 20 + 5 + 80 + 12 = 117 um below it and at most 104 um
across, about 220 um in all.

For the repeated-wire delay at SS, ``BUFx4f`` in the LVT SS library has about
20 ps of intrinsic delay and drives like about 1.1 kohm. The kit's RC for M6
and M7 is about 12 ohm and 0.16 fF per um. A 150 um span then takes about 20 +
1.1 x 25 + 1.8 x 13, about 71 ps, or 0.5 ps/um. With the flow's average signal
RC (32 ohm and 0.17 fF per um) it is 0.7 to 0.8 ps/um. We budget 0.8 ps/um,
176 ps for the 220 um.

.. list-table::
   :header-rows: 1

   * - Path, top side
     - Items
     - ps (estimate)
   * - band register to far tile's input
     - clock to output 90, wire 176, skew 120, 5% OCV 13
     - about 400, 250 inside the 650 ps budget
   * - far tile's output to band register
     - wire 176, setup 40, uncertainty 30, skew 120, 5% OCV 9
     - about 375, 275 inside the 650 ps budget

.. list-table::
   :header-rows: 1

   * - Path, tile side
     - Items
     - ps (estimate)
   * - input pin to input register
     - pin buffer 20, setup 40, uncertainty 30
     - about 90 of 302
   * - output register to output pin
     - clock to output 90, pin buffer 20, uncertainty 30
     - about 140 of 302

Both ends together use about 500 ps of the 952 ps cycle. The other long paths
of the top stay inside one cycle as well. Cycle 2 runs from a port register up
to about 350 um along the band to a column's select (about 500 ps with the
select and setup). Cycle arrival + 1 runs from a column up to about 440 um to
the far section's macros (about 570 ps with the OR and the macro's 50 ps
setup, an estimate).

Power
-----

Supply enters through a VDD and VSS checkerboard of bumps at 50 um over the
whole block, which are the grid's sources in sign-off. The top's grid is an M8
and M9 mesh under the bumps, M7 straps down to the tiles' M6 pins and the
band's M5 and M6 straps, and a macro grid over the SRAMs' M4 supply stripes. A
tile's grid is M1 and M2 rails with M5 and M6 straps and pins on M6, designed
once and never thinned to recover tracks. The tile pitch (130.5 um across,
103.7 um down) is not a multiple of 50 um, and each instance meets the bumps at a
different phase.

The limit is 3% per rail at 1.25 times the peak workload's power. Static drop
scales with current, so at the workload's own power the limit is 3% / 1.25 =
2.4%. We share it between the levels, and the shares add at each instance.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - Share at the workload's power
   * - tile
     - its M6 pins
     - 0.6%
   * - top
     - the bumps to the tiles' pins and the band's cells
     - 1.8%
   * - sum at each tile instance
     -
     - 2.4%

Each SRAM macro counts as 1.2 mW, 28.8 mW for the 24. The drop at every one of
the eight instances is checked against the sum, since the bumps fall
differently over each.

Grid
~~~~

The grid is defined once in the power-grid scripts of each level
(``flow/hash_tile/pdn.tcl`` and ``flow/hash_complex/pdn.tcl``), which also
write the bump map. VDD and VSS straps alternate within each layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch of each net (um)
     - Role
   * - tile
     - M1, M2
     - 0.018
     - 0.54 (rows)
     - rails on the cell rows
   * - tile
     - M5
     - 0.12
     - 5.4
     - straps, VDD and VSS 2.7 um apart
   * - tile
     - M6
     - 0.288
     - 5.4
     - straps and the tile's supply pins
   * - top
     - M1, M2
     - 0.018
     - 0.54 (rows)
     - rails in the band and channels
   * - top
     - M5
     - 0.12
     - 2.16
     - band straps
   * - top
     - M5 over each SRAM
     - 0.312
     - 2.16
     - centre lines 0.864 um plus multiples of 1.08 um from each macro's west
       edge, over the SRAMs' M4 supply stripes
   * - top
     - M6
     - 0.288
     - 4.32
     - band straps
   * - top
     - M7
     - 0.544
     - 6.25
     - straps down to the tiles' M6 pins and the band's M6, under every mesh pair
   * - top
     - M8, M9
     - 2.0
     - 6.25
     - mesh under the bumps, two straps of a bump's net under its pad

The bumps form a checkerboard at a 50 um pitch, 10 columns by 7 rows
centred on the die (the first at 35.5, 28.2 um is VDD), 35 of each net,
with 16 um pads. Sign-off feeds each net at its M9 straps under every pad of
that net. Each tile copy has two VDD and two VSS bumps over it, at its own
phase (reported by the power-grid step). The bump map is drawn in
``doc/bump_map.png`` and tabled in ``doc/bump_map.rst``, both written by
``make doc-bumps`` from the power-grid step's bump file.

The tile's M5 straps were first 10.8 um apart for each net. The own IR check
then read 1.63% of VDD inside the tile at the workload's power, against its
0.6% share, in bands between the straps where the M1 and M2 rails carry the
current (run checks-02). At 5.4 um each cell is at most 2.7 um of rail from
its net's strap.

The first routed top (run top-05) had the tile's M6 straps 10.8 um apart, M7
straps 12.5 um apart and a 1.6 um mesh. Sign-off then read 3.53% of VDD and
3.13% of VSS, in the SRAM row along the north edge, against the top's 1.8%,
and 1.9 to 3.1% at the tiles, where its analysis feeds a block's current in
at the middle of each supply pin. In sign-off's power each SRAM draws about
7 mW: its Liberty's 5.8 mW at the workload, with the specification's 1.2 mW
added to it (the specification counts each SRAM as 1.2 mW), in 8.4 x 33.6 um,
which had one M7 strap of each net at most. The grid now has M7 straps under
every mesh pair, the layers' widest M8 and M9 wire (2 um, 1.125 um apart
against the kit's 1 um beside wide wires) and tile M6 straps every 5.4 um,
sixteen supply pins of each net a tile.

The own IR check draws a map of each level's drop at the workload's power,
VDD on the left and VSS on the right, copied to ``doc/ir_top.png`` and
``doc/ir_tile.png`` by ``make doc-picture`` (run checks-12). Since the locked
limits no longer add 1.2 mW to each SRAM, sign-off counts each SRAM at its
Liberty's 5.78 mW and reads 2.07% on VDD and 1.93% on VSS at the north row.
Of that, 70 to 78% lies in the M8 and M9 mesh between bumps of the net, and
every crossing down to the SRAMs' pins has its vias (run checks-12). The own
check, run with the same SRAM power, reads 2.11% and 1.67% there, and 0.96%
and 0.80% at the specification's 1.2 mW.

SRAM row against the bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip team closes the drop at the power that the macro views state, so
release 1.1 holds the top's 1.8% with each SRAM at its Liberty's 5.78 mW,
and keeps the specification's 1.2 mW as the planning figure that the own
check also reports. The mesh stays as it is: M8 and M9 already take their
widest wire at nearly the densest pitch that the spacing rule allows. Each
arrangement was judged on the top after its clock tree, before routing, with
the own IR check at the SRAMs' Liberty power and sign-off's resistances, fed
over each bump's pad and at sign-off's own feed points (on release 1.0's
layout these read 0.26 mV above and 1.41 mV above sign-off on VDD, and 1.78
mV and 0.28 mV below it on VSS).

.. list-table::
   :header-rows: 1

   * - Arrangement
     - VDD, pads / points
     - VSS, pads / points
     - Run
   * - release 1.0: row along the north edge (routed)
     - 2.11% / 2.27%
     - 1.67% / 1.89%
     - top-09
   * - row midway between bump rows 5 and 6
     - 1.64% / 1.84%
     - 1.31% / 1.56%
     - top-09
   * - as above, with 0.312 um M5 straps over the SRAMs
     - 1.31% / 1.52%
     - 1.13% / 1.38%
     - top-10

With the row midway, the worst SRAM (a 64x64 parked macro, whose 5.78 mW
stands on 8.4 x 28 um) still had 4.6 of its 11.4 mV in the hookup from M7 to
its pins, 2.2 mV of it along the 0.12 um M5 straps and 0.9 mV in their V4
cuts (run top-09). The SRAM grid's M5 straps therefore take the kit's
0.312 um width, with five cuts in each V4 and V5 array in place of two.
Their centre lines lie 0.096 um west of the former ones, which leaves 0.71 um
of M5 clear at a recirculation macro's pins and 0.86 um at a parked
macro's. The drop at the tiles' pins does not change (0.29 to 0.53% of the
top's share at every copy, runs top-09 and top-10).

On the routed top, sign-off reads 1.57% on VDD and 1.53% on VSS at
u_calendar_2.u_parked_1, against 1.8% (run top-10). The own check on the
same database reads 1.33% and 1.26% over the pads and 1.55% and 1.53% at
sign-off's feed points. On this grid it reads the drop up to 0.24% low over
the pads, where on release 1.0's grid it read it 0.04% high. With sign-off's
per-instance power and feed points (``make check-ir-signoff-power``) it reads
1.53% and 1.49% against sign-off's 1.58% and 1.54%: the pads feed makes
most of the gap (run checks-18).

First synthesis
---------------

The first tile RTL synthesized to 30,790 cells with six lanes but missed the
clock by 160 ps at placement in its modulo select. The radix-16 modulo that
met it brought the tile to 42,131 cells. A trial at each lane count (run
record tile-02) gave 28,469, 31,386, 36,857, 39,646 and 42,131 cells for 2 to
6 lanes. Three lanes would come nearest 32,000, but a bank word of 128 bits or
less leaves one of the three macros per bank unused, and the macro count is
fixed. Five lanes are the fewest that need all three macros, and the nearest
such count to the planned size, so ``LANES`` is 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured at LANES = 5 (run top-02)
   * - tile cells at synthesis
     - 32,000
     - 39,646
   * - tile flops
     - 7,300
     - 7,513
   * - tile XOR2 and XNOR2 cells
     - at least 9,000 at five lanes
     - 8,391 (the synthesis also folds XORs into complex gates)
   * - tile cell area after scan swap
     - 5,100 um2
     - 6,640 um2
   * - tile outline at 62%
     - 104 x 80 um
     - 118.8 x 92.1 um
   * - top cells of its own
     - 40,000
     - 78,814
   * - top flops
     - 22,000
     - 23,342
   * - die
     - 462 x 297 um
     - 521.0 x 331.0 um, band 125 um
   * - SLVT share
     - at most 25%
     - 0%
   * - worst setup slack at SS after placement, tile and top
     - 0 or more
     - +32.8 ps and +10.8 ps
   * - peak workload power, tile and top
     -
     - not run

The top is twice its planned size, mostly the 128 contexts per stage with
their tags in flops (about 10,300 cells a calendar), the request crossbar
(13,000) and the reservation unit (12,900). The outline grows with the tile;
the band grew from 110 to 125 um because the SRAM row closes M4 over part of
its height. These figures replace the estimates above where they differ.

RTL freeze
----------

The RTL is frozen at commit 38a897c (Return crossbar: register each tile's
result above its column). That change was the last one the layout called
for: the first global route of the top showed the return path from the far
tiles 292 ps short with one register per stage after the OR (runs top-01
and top-02), and the plan's pipeline table already had a register above each
column. From the freeze on, CI runs coverage (100% of lines and branches in
its first run) with the bench and the mutants. A later RTL change needs a
reason from a report, a review or a failing test, and is listed here with
it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 26f3339
     - the return crossbar's arrival checks start with their guard clear
     - the tile's gate-level run from all ones failed the check in its first
       cycle, before any reset (sign-off gatesim of the tile)
   * - 2b7107c
     - the tile queue's overflow checks start with their guard clear
     - the top's gate-level runs from seeds 2 and 3 and from all ones stopped
       at the check before any reset (sign-off gatesim of the top, run top-05)
