Interface specification
=======================

The hash-engine access complex (``hash_complex``) serves four match-action
stages. Each stage issues at most one request beat a cycle on its port and
receives exactly one response for each request, in the cycle 17 cycles after
the request was issued. Eight engine tiles (``hash_tile``) compute the hashes.
This note gives what is seen at the ports of both levels and in the
configuration registers, fully enough to verify the design from. The plan
gives the pipeline, floorplan and clocking.

Conventions
-----------

- All ports are synchronous to the rising edge of ``clk``. A signal "in cycle
  t" is the value sampled at the rising edge that ends cycle t.
- A beat is *accepted* in cycle t when ``sN_req_valid`` and ``sN_req_ready``
  are both high in cycle t. The cycle in which a request's first beat is
  accepted is its *issue cycle*; its *slot* is the issue cycle plus 17.
- ``LANES`` is the number of hash lanes per tile (5 in this design, 2 to 6
  supported). ``W = 32 * (LANES - 1)`` is the result width (128 bits).
- Cycles are counted from the issue cycle of the request under discussion
  (cycle 0) unless stated otherwise.

Top-level ports
---------------

One set of stage ports for each stage N = 0 to 3. Every stage port is timed
to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock in mode ``func``, scan clock in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in mode ``func``
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs; bits 4k to 4k+3 feed tile k, bits 32 to 39 the top's own chains
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs, numbered as ``scan_in``
   * - ``sN_req_valid``
     - in
     - 1
     - a request beat is present
   * - ``sN_req_kind``
     - in
     - 2
     - beat kind, see below
   * - ``sN_req_last``
     - in
     - 1
     - on a lookup's first beat: 1 for a one-beat (384-bit) key, 0 for a two-beat (768-bit) key
   * - ``sN_req_key``
     - in
     - 384
     - key beat, context index, or configuration address and data
   * - ``sN_req_profile``
     - in
     - 4
     - profile of a lookup
   * - ``sN_req_tag``
     - in
     - 16
     - packet tag, returned in the response
   * - ``sN_req_ready``
     - out
     - 1
     - low while any logic behind the port is in reset, high otherwise
   * - ``sN_rsp_valid``
     - out
     - 1
     - this cycle is the slot of an accepted request
   * - ``sN_rsp_miss``
     - out
     - 1
     - the request has no result in this slot
   * - ``sN_rsp_context``
     - out
     - 8
     - bit 7: a context holds the result; bits 6:0: its index
   * - ``sN_rsp_tag``
     - out
     - 16
     - tag of the request in this slot
   * - ``sN_rsp_data``
     - out
     - W
     - result: way hashes, then member indexes (see Results)

Request kinds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``sN_req_kind``
     - Name
     - Meaning
   * - 0
     - LOOKUP
     - first (or only) beat of a key; ``sN_req_last`` gives the key length
   * - 1
     - SECOND_PASS
     - second-pass read of context ``sN_req_key[6:0]`` for packet ``sN_req_tag``
   * - 2
     - CONFIG
     - configuration write; address ``sN_req_key[15:0]``, data ``sN_req_key[63:32]``
   * - 3
     - CONTINUE
     - second beat of a two-beat key

A two-beat key is a LOOKUP beat with ``sN_req_last`` low, followed in the next
cycle by a CONTINUE beat. Profile and tag are taken from the first beat and
ignored on the CONTINUE beat. ``sN_req_last`` is ignored on every beat but a
LOOKUP.

Every accepted LOOKUP, SECOND_PASS and CONFIG beat starts a request and gets
exactly one response, in its slot. A CONTINUE beat never starts a request and
never gets a response of its own.

Irregular sequences are handled as follows:

- A CONTINUE beat is discarded, with no response and no other effect, unless
  the same port accepted a LOOKUP beat with ``sN_req_last`` low in the cycle
  before. This covers a CONTINUE beat whose first beat was refused because
  ``sN_req_ready`` was low, and one that follows a reset.
- A LOOKUP beat with ``sN_req_last`` low that is not followed by an accepted
  CONTINUE beat in the next cycle is a broken key. Its response is a miss
  with no context. A beat of another kind in that cycle starts its own request
  as usual. When the broken key was granted an engine, that engine still gets
  a second beat in the next cycle (with undefined key bits), so its schedule
  holds, and its result is dropped.
- A CONFIG beat on stages 1 to 3 writes nothing and is answered with a miss
  and no context.

Ready and reset
~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 2 cycles. Let ``rst_n`` be low in
cycles R to R+n-1 (n >= 2) and high from R+n on.

The complex registers ``rst_n`` twice at its clock corner. The top's logic
takes the second register, so it is cleared at the ends of cycles R+2 to
R+n+1. Each tile registers the first register again, so its logic is cleared
at the ends of the same cycles.

- ``sN_req_ready`` in cycle c equals ``rst_n`` in cycle c-2: it is low in
  cycles R+2 to R+n+1, exactly the cycles in which any logic behind the port
  is in reset, and high again from R+n+2. No beat is accepted while it is low.
- Every request accepted in cycle R+1 or earlier whose slot is R+3 or later
  is dropped, with no response. Beats accepted in cycles R and R+1 are among
  them. ``sN_rsp_valid`` is low from cycle R+3 until the slot of the first
  request accepted after the reset.

A reset also frees every context, makes every engine idle and clears every
arrival mask, sets the configuration registers to their reset values, and
clears the profile table's lane enables and key-length bits in every tile.
Seeds and group sizes are kept. A seed or group-size write issued in cycle
R-2 or earlier takes effect in every tile, even when the reset drops its
response, and one issued in R-1, R or R+1 takes effect in none. SRAM contents
are not cleared, and no word is returned before it is written again. The port
priority rotation starts again (see Choice). A reset also drops every result
that arrives in cycle R+2 or later from a request accepted in R+1 or earlier,
in the tiles and on the return path, so no such result reaches a bank or fills
a context.

The minimum of 2 cycles comes from the first cycle after the reset. Ready is
still high in cycle R+1, and a beat accepted there is reserved in R+2, while
the top is in reset, and dropped. With n >= 2, R+1 lies inside the reset, and
a beat offered in the first cycle after it, R+n, meets ready low. After a
one-cycle reset, a beat offered in that cycle would be accepted and lost.

The complex has one clock and one reset, so there is no reset of a part of
the complex alone.

Responses
---------

The response to a request accepted in cycle 0 appears in cycle 17 with
``sN_rsp_valid`` high and ``sN_rsp_tag`` equal to the request's tag. When
``sN_rsp_valid`` is low, the other response outputs are 0. When
``sN_rsp_miss`` is high, ``sN_rsp_data`` is 0.

.. list-table::
   :header-rows: 1

   * - Request and outcome
     - ``miss``
     - ``context``
     - ``data``
   * - lookup, result meets its slot
     - 0
     - 0
     - result
   * - lookup, late, given context c
     - 1
     - {1, c}
     - 0
   * - lookup, not granted
     - 1
     - 0
     - 0
   * - lookup, profile key length differs from the key's
     - 1
     - 0
     - 0
   * - broken two-beat key
     - 1
     - 0
     - 0
   * - second pass, context filled with the same tag
     - 0
     - 0
     - the stored result
   * - second pass, context filled with the same tag but a key-length error
     - 1
     - 0
     - 0
   * - second pass, context waiting with the same tag
     - 1
     - {1, c}
     - 0
   * - second pass, context free or held for another tag
     - 1
     - 0
     - 0
   * - configuration write on stage 0
     - 0
     - 0
     - 0
   * - configuration beat on stages 1 to 3
     - 1
     - 0
     - 0

Results
~~~~~~~

Lane i (i = 0 to LANES-1) computes a CRC-32 with its own polynomial, no
reflection and no final XOR, with the profile's 32-bit seed for lane i as its
initial value. The key bits are fed most significant bit first: bit 383 of the
first beat first, down to bit 0, then bit 383 of the second beat down to bit
0. One step of the register ``c`` for a data bit ``d`` is
``c = (c << 1) ^ ((c[31] ^ d) ? P : 0)``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Polynomial
     - Use with LANES = 5
   * - 0
     - 0x04C11DB7
     - way 0
   * - 1
     - 0x1EDC6F41
     - way 1
   * - 2
     - 0x741B8CD7
     - way 2
   * - 3
     - 0x814141AB
     - ECMP
   * - 4
     - 0x32583499
     - LAG
   * - 5
     - 0x000000AF
     - not built (a way with LANES = 6)

In general lanes 0 to LANES-3 are the ways, lane LANES-2 is the ECMP lane and
lane LANES-1 the LAG lane, and each keeps the polynomial of its number.

The result is ``{lag_index[15:0], ecmp_index[15:0], way[LANES-3], ...,
way[0]}``, with ``way[0]`` in bits 31:0. ``ecmp_index`` is the ECMP lane's
hash modulo the profile's ECMP group size, and ``lag_index`` the LAG lane's
hash modulo the LAG group size. A group size of 0 gives index 0. A lane whose
enable bit is clear gives 0 for its way or index.

Reservation
-----------

The reservation unit decides, in the cycle after the issue cycle, what each
LOOKUP gets: an engine that returns the result in time for the slot, an
engine and a context (late), or nothing. Its schedule of every engine is
exact, so the outcome is fully determined by the requests, and the testbench
predicts it.

Engine timing
~~~~~~~~~~~~~

Let g be the reservation cycle (issue cycle + 1), and b the number of beats of
the key (1 or 2). An engine processes a beat in two consecutive lane cycles.
For engine e, ``free[e]`` is the first cycle in which its lanes are idle after
all the work already granted to it (0 after reset). A lookup granted to engine
e in cycle g with delay d (0 to 3) starts in cycle

``start = max(g + 4, free[e]) + d``

and sets ``free[e] = start + 2b``. Its result reaches the band, the
*arrival*, in cycle ``arrival = start + 2b + 4``. The result meets its slot
when ``arrival <= g + 12``. A late result goes to its context.

Each stage has an arrival mask: a cycle can hold the arrival of at most one
result for that stage. For a lookup from stage N, the delay d on engine e is
the smallest d in 0 to 3 for which ``arrival`` is not already reserved for
stage N and ``arrival <= g + 31``. If there is none, engine e cannot take the
lookup.

An engine e is eligible in cycle g when all of these hold:

- e was not given the first beat of a two-beat key in cycle g - 1;
- e has not been granted to another port in cycle g;
- queue room: with k1 the number of beats already granted to e whose start
  (the first of its two lane cycles) is at or after cycle g + 3, and k2 the
  number whose start is at or after g + 4, a one-beat key needs k1 <= 2 and
  a two-beat key needs k2 <= 1;
- a delay d exists, as above.

Choice
~~~~~~

In each cycle the ports are served in a rotating order. The request issued in
cycle t, counted from 0 at the first cycle with ``sN_req_ready`` high after a
reset, is served with port priority ``t mod 4, t mod 4 + 1, ...`` (modulo 4).
Only LOOKUP beats that start a request take part. Each port in turn takes,
among the engines still eligible, the one with the earliest arrival; on equal
arrivals the lowest engine number wins. Then:

- if that arrival meets the slot, the lookup is granted;
- otherwise, if the stage has a context to give (see Contexts), the lookup is
  granted late with that context;
- otherwise the lookup is not granted, and no engine is taken.

A granted lookup reserves its arrival cycle in its stage's mask and its
engine's schedule. A two-beat key also blocks its engine for cycle g + 1.

With one-beat keys from all four ports every cycle, engines 0 to 3 and 4 to 7
take the ports in alternate cycles and every result meets its slot, so the
complex sustains four lookups a cycle.

Contexts
--------

Each stage has 128 recirculation contexts. A context is free, waiting or
filled, and has a 16-bit tag and an age.

- A late grant in cycle g takes the lowest-numbered context that was free
  during cycle g - 1 and was not taken in cycle g - 1. A context freed in
  cycle t can therefore be taken from cycle t + 2 on. The context becomes
  waiting with the lookup's tag and age 0.
- A late result arriving for a waiting context fills it (the result and its
  key-length error bit are written to the stage's context bank in cycle
  arrival + 1, and the context is filled from cycle arrival + 2). A late
  result for a context that is not waiting is dropped, and neither the
  context nor its bank word changes. The context's state during cycle
  arrival + 1 decides. A context taken by a late grant in that cycle is not
  yet waiting, so the result is dropped. A context that ages out in that
  cycle is still waiting, so its bank word is written, but the context is
  free from cycle arrival + 2.
- A SECOND_PASS request for context c is judged in cycle 15 (the issue cycle
  plus 15), against the context's state during that cycle: filled with the
  same tag returns the result and frees c (free from cycle 16); waiting with
  the same tag is a miss with context c; anything else is a miss with no
  context. A result written in cycle 15 itself is not yet seen.
- Ages: a tick occurs every P cycles, P being the configured age period,
  in cycles P, 2P and so on, counted from cycle 0, the first cycle with
  ``sN_req_ready`` high after a reset. At each tick, the age of every waiting
  or filled context goes up by one; a context whose age was 6 becomes free
  instead. A context taken in the cycle of a tick starts at age 0. A write of
  the age period takes effect from cycle 3 after its CONFIG beat's issue
  cycle; the count in progress then ends as soon as it has reached the new
  P - 1 or more. A tick occurs in cycle t when the count had reached P - 1
  or more in cycle t - 1, with the period in effect then, so a new period
  ticks first in cycle 4.
- A second pass that finds its context filled with the same tag but with the
  key-length error flag gets a miss with no context, and frees the context.
- A context is freed by aging no earlier than 6P + 1 cycles after it is
  taken, 49 cycles with the smallest period, while its result is written by
  the reservation cycle plus 32. The floor of 8 on P keeps every late result
  ahead of its context's age-out.
- A stage never has two packets in flight with the same tag.

A broken two-beat key that was granted late keeps its context waiting until
it ages out, because the stage is never told its index.

Configuration
-------------

CONFIG beats on stage 0 write one register each. The address is
``key[15:0]`` and the data ``key[63:32]``. Addresses not in the table are
ignored: a profile write needs ``key[15:8]`` equal to 0 and a field of 0 to
5, 8 or 9. A lookup issued after the CONFIG beat's issue cycle uses the new
profile; a lookup issued in that cycle or before uses the old one. A
lookup uses the profile as it was when it was issued, even if it starts
later.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x00p0 to 0x00p5
     - seed of lane 0 to 5 in profile p (p = 0 to 15); fields of lanes beyond LANES are ignored
     - 31:0
     - none
   * - 0x00p8
     - group sizes of profile p
     - 15:0 ECMP size, 31:16 LAG size
     - none
   * - 0x00p9
     - control of profile p
     - LANES-1:0 lane enables; 8: two-beat key length
     - 0
   * - 0x0100
     - context age period P, in cycles
     - 15:0; values below 8 are taken as 8
     - 1024

A lookup whose beat count differs from its profile's key length (bit 8 of the
control register) is answered with a miss and no context when its result meets
its slot. When it was granted late, it is answered as a late lookup (a miss
with its context), its context is filled with the error flag, and its second
pass gets a miss with no context and frees the context.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two ports want one engine in one cycle
     - the port earlier in the rotating order takes it; the other takes its next choice
   * - two results for one stage in one arrival cycle
     - cannot happen: the arrival mask gives each stage at most one arrival a cycle
   * - two requests of one stage in one slot
     - cannot happen: each slot is 17 cycles after its own issue cycle
   * - configuration write against lookups in flight
     - split by issue cycle as above; tiles see the write at the same depth as lookups
   * - late result against a second pass of its context
     - judged by the context state during cycle 15 of the second pass; a result written in that cycle is seen by the next pass
   * - late result against the take, age-out or release of its context in its write cycle
     - judged by the context state during cycle arrival + 1, as in Contexts; a result for a context that a second pass frees in that cycle is dropped
   * - read and write of one bank word in one cycle
     - parked bank: cannot happen, the write is at least one cycle before the read; context bank: the read returns the old word, and the state rules above treat the context as waiting
   * - late grant against a context freed in the same or the previous cycle
     - the freed context is not taken until two cycles after it is freed
   * - second pass from before a reset
     - the reset freed the context, so it gets a miss with no context unless a new late lookup has taken the context with the same tag

Tile ports
----------

The tile ``hash_tile`` is a logic-only partition. Every input is registered
at the tile's edge and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's first reset register, registered again in the tile
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``req_valid``
     - in
     - 1
     - a key beat for this tile
   * - ``req_first``
     - in
     - 1
     - the beat is the first of its key
   * - ``req_last``
     - in
     - 1
     - the beat is the last of its key
   * - ``req_key``
     - in
     - 384
     - key beat
   * - ``req_profile``
     - in
     - 4
     - profile (first beat)
   * - ``req_delay``
     - in
     - 2
     - start delay d (first beat)
   * - ``req_route``
     - in
     - 10
     - return route (first beat): 9:8 stage, 7 late, 6:0 context index when late, else slot modulo 64
   * - ``cfg_valid``
     - in
     - 1
     - profile table write
   * - ``cfg_addr``
     - in
     - 8
     - 7:4 profile, 3:0 field (0 to 5 seeds, 8 sizes, 9 control)
   * - ``cfg_data``
     - in
     - 32
     - write data
   * - ``rsp_valid``
     - out
     - 1
     - a result
   * - ``rsp_route``
     - out
     - 10
     - ``req_route`` of the key
   * - ``rsp_error``
     - out
     - 1
     - the key's beat count differs from its profile's key length
   * - ``rsp_data``
     - out
     - W
     - result, as at the top

Tile timing: a key whose first beat is on the ``req_`` pins in cycle T starts
in lane cycle ``max(T + 2, F) + d``, where F is the cycle after the last lane
cycle of the key before it (the lanes take two cycles a beat). Its result is
on the ``rsp_`` pins in cycle ``start + 2b + 4``, for one cycle. A second beat
comes on the pins in cycle T + 1. A profile write on the ``cfg_`` pins in
cycle T is seen by a key whose first beat is on the pins in cycle T + 1 or
later. The top never sends a fourth beat while three are queued; a beat is
queued from the cycle after it is written, two cycles after it is on the
pins, until the second of its lane cycles.

Tile reset: let the ``rst_n`` pin be low in cycles L to L + n - 1 (L = R + 1
for a reset from R). The tile clears its logic at the ends of cycles L + 1 to
L + n. The top may still send beats and profile writes in cycles L and L + 1,
sends none from L + 2 to L + n + 3, and sends the first ones after the reset
in L + n + 4 at the earliest. The tile delivers every result due on the
``rsp_`` pins in cycle L + 1 or earlier and none due later, and the top takes
the one in L and drops the one in L + 1.

The top drives the tiles so that a request issued in cycle 0 reaches the
tile's pins in cycle 3, and takes a tile's result from its pins in the
arrival cycle.
