Design review
=============

Each row is a case that breaks the plan as first written, with its fix and
the test or run that covers it. Findings R1 to R12 come from the review of the
first architecture and S1 to S3 from a second review of the plan. No target was
relaxed to close any of them. P1 and P2 were found later, in the layout and
sign-off runs, and are kept here with the same columns. Q1 to Q4 come from a
review of the Floorplan and Power sections as changed for release 1.1, which
had only the requirements, the changed plan and the built layout to work
from. None of them breaks a requirement. T1 to T6 come from a review of the
calendar patch of release 1.2, which had only the requirements, the interface
specification's Contexts section and the patch to work from. T7 comes from
reading the ECO's write clock change in run eco-03. U1 and U2 were found after
run eco-03, in the RTL's reset path and in the shift constraints.

Tests are testbench runs named by their plusarg. The assertions are the RTL's
own (one arrival per stage per cycle, arrival in exactly the predicted cycle,
no queue overflow). The pipeline model of the reservation and the message
model of the contexts run under ``make model``. Status is as of the runs
named in the run table, and bench results are from all twelve runs passing on
the commit that adds the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Stage 1 takes engine E in cycle 0, stage 0's lookup A takes E in cycle 1
       and waits two cycles, and stage 0's lookup B takes an idle engine in
       cycle 2. A and B arrive in the same cycle on stage 0's one return bus
       and bank write port, and one result and its context are lost.
     - high
     - Exact schedule of every engine, and a 32-entry arrival mask per stage
       with a start delay of up to three cycles (interface specification,
       section Reservation).
     - ``+test=mixed``, ``+test=two_beat``, ``+test=review``, one-arrival
       assertion, pipeline model
     - passes (bench, assertions, model)
   * - R2
     - Returns still in flight were counted in the prediction, which put every
       lookup at full one-beat load two cycles later than it arrived. The key's
       own second beat was left out, and a two-beat key on an idle engine
       always missed.
     - high
     - The reservation unit keeps each engine's schedule in lane cycles from
       its own grants, with nothing returned from the tiles, and the
       prediction is exact.
     - ``+test=workload``, ``+test=two_beat``, predicted-arrival assertion,
       pipeline model
     - passes (bench, assertion, model)
   * - R3
     - A two-beat key was admitted like one beat but took two queue entries.
       Four two-beat keys granted to one engine two cycles apart leave four
       beats for three entries, and a key granted right after a two-beat grant
       meets the second beat at the engine's crossbar input.
     - high
     - A two-beat key counts four lane cycles, the engine is blocked in the
       cycle after a two-beat grant, and the queue-room rule of S1 bounds the
       queue.
     - ``+test=two_beat``, queue-overflow assertion, pipeline model
     - passes (bench, assertion, model)
   * - R4
     - A lookup that found no engine was answered in its nominal slot. Lookup A
       holds slot 17 from cycle 0, B is refused in cycle 2 and is also placed
       in slot 17, and one of the two responses is lost.
     - high
     - Every request's slot is its issue cycle plus 17, and slots of one stage
       never collide.
     - ``+test=two_beat``, ``+test=review``, the testbench's check of one
       response per request
     - passes (bench)
   * - R5
     - Contexts were named by index alone. P misses with context 5, the
       complex is reset, Q misses later and fills context 5, and P's second
       pass returns Q's result under P's tag and frees it, after which Q
       misses on every pass.
     - high
     - Each context keeps a state, its tag and an age in flops. A second pass
       is served only on a matching tag and otherwise gets a miss with no
       context, and contexts age out.
     - ``+test=recirc``, ``+test=reset``, ``+test=review``, message model
     - passes (bench, model)
   * - R6
     - After a scan load, calendar slot 9 holds valid with a stale tag while
       its clock gate stays closed through the minimum reset. On the first lap
       the stage gets a response for a packet it never issued.
     - high
     - Every register with a reset is ungated or behind a gate whose enable
       includes the reset.
     - ``+test=reset`` from a random start state
     - passes (bench from scan noise, four-state reset check)
   * - R7
     - A configuration write in mid-traffic had no issue cycle dividing old
       from new profiles. A lookup issued before the write waited in a busy
       tile and used the new seeds, a later one on an idle tile used the old
       ones, and a lookup could mix old seeds with new group sizes.
     - medium
     - The profile is read once as the key enters the tile and travels with
       the queue entry, and configuration reaches every tile at the lookups'
       depth (interface specification, section Configuration).
     - ``+test=config``
     - passes (bench)
   * - R8
     - The 66 um band had to carry about 2,940 wires across its middle cut
       (four request buses of 396 and eight return buses of 169) against 1,430
       to 1,800 usable M4 and M6 tracks.
     - high
     - The return path collects by OR along the band, which leaves about
       2,260 wires. The band is 110 um and the outline about 462 x 297 um
       (the plan, section Floorplan).
     - top congestion map after global route, floorplan check
     - closed: with column registers, a 150 um band and the SRAM row near the
       north edge, 131 overflow at the trial global route (run top-03) and a
       routed top with no router violation (run top-04)
   * - R9
     - The outline had no margin and tile 4 covered the southwest corner where
       the clock enters. The trunk had to cross 87 um of tile with no buffer
       site, and the south row's south-edge pins faced off the die.
     - high
     - A south channel of 10 um with ``clk`` at its west end.
     - floorplan check of pin sides and channels
     - floorplan check passes; flat timing gives 441 to 508 ps of insertion
       and 66.7 ps of skew at SS (run checks-05)
   * - R10
     - In the reservation cycle, stage 3's request travelled about 142 um to
       the middle of the band and back. With 600 to 720 ps of grant logic that
       exceeded the roughly 750 ps available.
     - medium
     - The control bits go from the pins straight to the reservation unit in
       cycle 0, and only the keys wait in their sections.
     - placement timing of the reservation paths at SS
     - met in the routed top, +3.5 ps at SS (run checks-05)
   * - R11
     - Six macros turned to face north span 184.8 um against a section then
       about 94 um wide. Their M4 supply stripes would also run parallel to
       the M5 straps, with no crossings for vias.
     - medium
     - The macros stay unturned, as three R0 and MY pairs facing 10 um
       channels, about 80 um a section.
     - floorplan check of macro orientation
     - floorplan check passes; the tile sign-off's grid check passes (run
       tile-04); the top's in its whole run (top-05)
   * - R12
     - About 6,600 scan flops and at least 10,800 XOR2 with the rest came to
       4,700 to 5,200 um2 of cells, 64 to 71% of a 7,300 um2 tile against the
       62% target.
     - medium
     - The tile is about 104 x 80 um with the profile fields in the queue, and
       is resized from the first synthesis.
     - placed utilization of the tile
     - passes (62.0% at the floorplan, run top-02)
   * - S1
     - The admission rule "an engine with more than three beats granted and
       not started cannot be chosen" still admits a late two-beat key to an
       engine with three beats queued, and the three-entry tile queue
       overflows.
     - high
     - The queue-room rule (interface specification, section Reservation).
     - ``+test=two_beat``, ``+test=review``, queue-overflow assertion,
       pipeline model
     - passes (model counterexample of the old rule, bench review case)
   * - S2
     - A two-beat key whose first beat is refused in the last cycle of a reset
       has its second beat accepted in the first ready cycle. Marked only by
       ``last``, that beat was taken as a one-beat key and answered with a
       response the stage never asked for.
     - medium
     - The CONTINUE kind, and a CONTINUE beat without an accepted first beat
       of a two-beat key in the cycle before is discarded (interface
       specification, section Request kinds).
     - ``+test=reset``, ``+test=review``
     - passes (bench review case)
   * - S3
     - The cycle table left out the tile's input register stage. Counted
       properly, a two-beat key on an idle engine arrives in cycle 14 and
       writes its bank word in its read cycle, and every two-beat lookup
       misses its slot.
     - high
     - The lanes start in cycle 5 and the fourth modulo cycle loads the
       tile's output register. A two-beat key then arrives in cycle 13 (the
       plan, section Pipeline).
     - ``+test=two_beat``, predicted-arrival assertion, pipeline model
     - passes (bench review case)
   * - P1
     - In mode ``shift`` the constraints held ``scan_en`` at 1, which holds
       the test enable of every clock gate at 1. The timer then passes no
       clock edge through the gates, so 14,081 endpoints of the tile and
       38,472 of the top had no clock in that mode, and the shift paths into
       the flops behind the gates were timed in no mode.
     - medium
     - The shift constraints hold the scan flops' SE pins at 1 and leave the
       clock gates' test pins free (the plan, section Scan).
     - flow gate, flat timing in both modes with the chain hops, the
       sign-off timing groups
     - closed: no unclocked endpoint, worst chain hop +10.7 ps of hold at FF
       (runs checks-14 and checks-15)
   * - P2
     - The top's static drop check counts each SRAM at its Liberty's power,
       5.78 mW at the workload, where the specification counts 1.2 mW. At
       that power the parked-result SRAMs of the north row read 2.07% on
       ``VDD`` and 1.93% on ``VSS`` against the top's 1.8% share.
     - medium
     - Release 1.1 holds the share at the Liberty's power. The SRAM row lies
       midway between the two northmost bump rows, and the SRAM grid's M5
       straps take 0.312 um (the plan, section SRAM row against the bumps).
     - sign-off ir, own IR check at the Liberty's power (pads and sign-off's
       feed points) and at 1.2 mW an SRAM
     - closed: sign-off's ir passes, 1.58% on ``VDD`` and 1.54% on ``VSS``
       at u_calendar_2.u_parked_1, in the whole run that signs the top off
       (run top-11; 1.57% and 1.53% with the tiles unpowered, run top-10)
   * - Q1
     - With the row lowered, 81 um of band lie under it, less than the 84 um
       that the plan derives for the crossbars' buses on M4 and M6. The
       plan's evidence was the trial global route from placement (507
       against 103), whose increase lies outside the band. The route stage's
       global route overflows by 419 in the band after repair, mostly under
       the reservation unit at the cut between stages 1 and 2, against 114
       with the row at the north edge.
     - low
     - The plan's Band height section gives the band's own figure and where
       it lies, and counts the M6 tracks over the row and the wires above
       it (1,040 M4 and 794 M6 wires under the row at that cut, 676 within
       the row's height and 775 above it).
     - route stage's global route and detailed route of the top, wire count
       across the cut in the final DEF
     - closed: detailed routing with no violation (run top-10)
   * - Q2
     - The plan and the grid script said the wide M5 straps stay on the
       former centres. The offset places a strap's centre line, so they lie
       0.096 um further west, and the M5 clear at a recirculation macro's
       pins is 0.71 um (0.90 um in release 1.0), not the 0.86 um that holds
       at the parked macros.
     - low
     - The grid script sets the offset to the centre line it gets (0.864 um)
       and states both clearances, and the plan gives them. The layout is
       unchanged.
     - router violations at the macros' pins, the rebuilt layout equal to
       run top-10's
     - closed: no router violation, no signal gap under the 0.072 um rule
       beside the wide straps (run top-10)
   * - Q3
     - The plan gave the row 36 to 38 um below the north edge (35.5 to
       39.0 um), the channels as 12 um (11.66 and 11.61 um), and 187 outputs
       a stage (155, so 563 pins a stage and 2,252 on the edge).
     - low
     - The plan gives the layout's figures.
     - floorplan check, final DEF
     - closed (run top-10)
   * - Q4
     - The drop figures for the changed floorplan came from the database
       after the tree only, with the SRAMs at their Liberty's power, and no
       routed figure or figure at 1.2 mW an SRAM stood beside them.
     - low
     - The own IR check runs on the final database at both SRAM powers, and
       sign-off's ir confirms the figure at the Liberty's power.
     - own IR check on the final database at both powers, sign-off ir
     - closed: 1.33% and 1.26% over the pads, 1.55% and 1.53% at sign-off's
       feed points, at the Liberty's power (run top-10)
   * - T1
     - The patched bank write enable is a 128-way lookup of the waiting bits
       by the result index, after the return crossbar. Mapped without wires it
       takes 11 gates and 242 ps where release 1.1 took 3 gates and 47 ps,
       against +209 ps of slack at the worst bank.
     - high
     - The enable stays a lookup of the waiting bits by the index. Eight
       lookups by each column's registered index, the hit column picking one,
       took the index off the path but not the layout: 8,083 new cells and
       -510.7 ps at global route. The ECO stage instead takes each new load
       from the nearest leaf of its signal's routed buffer tree, lets start
       cells take a larger size where it fits at their place, and delays the
       write clock of each context bank whose enable still misses by one
       buffer, its read clock unchanged.
     - the ECO's timing at SS and FF in the flow and in sign-off
     - closed in the flow: +9.1 ps setup at SS, +10.8 ps hold at FF, three
       banks' write clocks delayed (run eco-04); sign-off's whole run is
       named in the README
   * - T2
     - Legal traffic never sends a late result to a context that is not
       waiting, so the bench cannot reach the new drop, and mutants that
       restore release 1.1's fill or bank write survive every bench run.
     - medium
     - A formal property on the calendar reaches it from any start state.
     - ``make formal`` (calendar_late on the patch; calendar_late_release
       fails on release 1.1 at context 127)
     - closed: proved by k-induction (run eco-01)
   * - T3
     - The Contexts section did not say in which cycle "waiting" is judged. A
       result in the take cycle is dropped while a second pass in that cycle
       sees the context as waiting, and a result in an age-out cycle is
       written but the context ends free.
     - low
     - The Contexts section now says that the state during cycle arrival + 1
       decides, with both edge cases, and Where requests meet has a row for
       them. The RTL is unchanged by it.
     - interface specification, formal calendar_late
     - closed
   * - T4
     - A result carries only its context index, so a stray result written
       one cycle after a late grant fills the new owner's context with an
       earlier owner's word. Release 1.1 does the same.
     - low
     - None in this ECO. The specification's timing rule (a result is
       written by the reservation cycle plus 32, a context ages out no
       earlier than 6P + 1) excludes it, and the bench checks the rule.
     - ``make calendar-rule-eco`` on every bench run
     - open as a limit of the design
   * - T5
     - The Reset section said that with a one-cycle reset a held late result
       fills its context again. The patched calendar drops it.
     - low
     - The Reset section and the plan say what release 1.2 does.
     - the reset bench runs on the ECO copy
     - closed
   * - T6
     - A wildcard in the ``[frozen]`` table's except list, such as one for
       fill names, would also pass removals of any filler, decap or gate
       named alike anywhere on the die.
     - medium
     - The table excepts only the exact names of the gates that the ECO
       removed, which its stage writes, and no fill pattern.
     - sign-off frozen on the ECO's top
     - closed: frozen passes with the removed gates as the only
       exceptions (run eco-02). Since run eco-04 the list also names the
       three write clock buffers with the banks that they clock and the
       added reset register. Sign-off reports a changed clock sink by its
       cell's name, so a bank is excepted for every kept item, its place
       included, and ``make check-eco-frozen`` holds each excepted bank's
       place and its clock pins' drivers instead.
   * - T7
     - A context bank whose write clock is delayed by a buffer writes later
       than its read clock reads. A read and a write of one word in the same
       cycle then still return the old word, as at zero delay, but the write
       pins lose the buffer's delay of hold slack, and the SRAM view has no
       check between its two clocks.
     - medium
     - Only banks whose enable misses setup get the buffer, one each; two
       buffers left calendar 1's bank 1 with 0.7 ps of hold at FF and were
       not kept.
     - hold at FF in the flow and sign-off's slack; gate-level simulation
       runs at zero delay and does not see it
     - open as a limit of the SRAM view: hold at FF is +10.8 ps in the flow
       (run eco-04)
   * - U1
     - ``sN_req_ready`` was high in cycle R+1 of a reset from R, the first
       cycle in which the top's logic was in reset, since it followed the
       top's reset register by a cycle. A beat accepted there was reserved in
       R+2 by a reservation unit still in reset and never answered, with
       resets of 2 to 5 cycles alike.
     - high
     - The top registers ``rst_n`` twice at its corner. Its own logic takes
       the second register, and the tiles and the ready registers the first,
       so both levels are in reset in cycles R+2 to R+n+1 and ready is low in
       exactly those. The change is a patch in ``eco/``, laid out by the ECO.
     - the bench's reset_ready run, also inside the reset runs, with a
       checker of ready against the reset registers (``make
       bench-reset-ready``; ``make bench-reset-ready-bad`` fails release
       1.1's RTL in R+1), and ``make reset-length-eco``
     - closed (run eco-04)
   * - U2
     - The shift constraints of both levels held every scan flop's SE pin at
       1, so no setup or hold check ended on any of the 84,014 SE pins in
       either mode, and the views, written from the functional constraints,
       carried no check on ``scan_en``.
     - medium
     - ``scan_en`` is left free in mode shift, and views of both modes carry
       its checks. The top's sign-off reads the tile's.
     - sign-off's slack on both levels, the flow gate
     - closed: SE hold +34.7 ps at SS and +11.1 ps at FF in the tile, +40.8
       ps at FF flat (run eco-04)
