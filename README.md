# Kostanay-EAX hash-engine access complex

The hash-engine access complex computes CRC-32 hashes for four neighboring
match-action stages of a switch pipeline, in ASAP7 at 1.05 GHz. Each stage
issues up to one lookup a cycle and gets its result, or a miss with a
recirculation context, exactly 17 cycles later. A reservation unit schedules
every engine exactly, a 4x8 request crossbar and an 8x4 return crossbar join
the stages to eight hardened engine tiles (five CRC-32 lanes each), and 24
SRAM macros hold parked results and recirculation contexts.

![Routed top level](doc/layout.png)

The routed top level (521.0 x 356.4 um): the band along the north edge with
the 24 SRAMs in a row across it, midway between two bump rows, the
reservation unit in its upper middle and the crossbars below, and the eight
tiles in two rows, with the south row's wires crossing the north row on M7.
The picture comes from the top flow's picture step
(`flow/hash_complex/picture.tcl`), scaled by `make doc-picture`.

## Release 1.1

Release 1.1 is commit fbd78a2. The previous release, 1.0, is commit
3d3058f. On a fresh clone of release 1.1 with an empty build folder,
`make all signoff` rebuilt both levels and gave:

- **Tile: signed off.** SIGNOFF PASS in the whole run (run tile-08).
- **Top: signed off.** SIGNOFF PASS in the whole run (run top-11), with the
  static drop held at the SRAMs' Liberty power (1.58% on VDD and 1.54% on
  VSS against 1.8%).
- All own checks passed on the same databases (run checks-17), among them
  the own IR check at the specification's 1.2 mW an SRAM and the per-copy
  table at 1.25 times the workload's power.

`signoff run --release` passed on both levels (SIGNOFF PASS, run
release-1.1): on the tile, and on the top on the same fresh-clone build in
2 hours 33 minutes, after two attempts that the memory limit and the end of
a session stopped.

Release 1.0 signed off the tile but left the top open on its drop, since
sign-off counts each SRAM at its Liberty's 5.78 mW and read 2.07% on VDD
against the top's 1.8%. Release 1.1 places the SRAM row midway between the
two northmost bump rows (run top-09) and gives the SRAMs' M5 straps the
kit's 0.312 um width (run top-10), as the plan's section SRAM row against
the bumps describes. The RTL, the constraints, the locked limits and the
bump map are unchanged, and `signoff/pending` is empty.

Later commits add run records and documents, and the release 1.2 ECO below,
which leaves release 1.1's sources and databases as they are.

## Release 1.2, in progress

Release 1.2 is release 1.1's routed top with three functional changes,
each a patch in `eco/` applied to a copy of the RTL and laid out by one
functional ECO on release 1.1's final top (`make eco-final`,
`flow/hash_complex_eco/`), with its own sign-off configuration
`signoff/hash_complex_eco.toml`. The tile's layout is unchanged.

- The calendars drop a late result for a context that is not waiting, as
  the interface specification's Contexts section says (design review T1 to
  T7).
- The top registers `rst_n` twice at its corner. Its own logic takes the
  second register and the tiles and the ports' ready the first, so both
  levels are in reset in the same cycles and ready is low in exactly those
  (design review U1). Release 1.1's ready was high in the first cycle in
  which the top was in reset, and a beat accepted there was lost.
- The shift constraints of both levels time `scan_en` to every SE pin,
  which release 1.1 held at 1, and the views of both modes carry its
  checks (design review U2).

Release 1.2 is not named: its top has no SIGNOFF PASS (one ECO goal is
missed, below), and the top's release run and a fresh-clone `make signoff`
have not run. In run eco-04 (scripts of
commit aad130e on the build of release 1.1):

- The patched calendar is proved to leave a free or filled context and its
  bank word unchanged on a late result, and the proof fails on release
  1.1's calendar (run eco-01, proofs rerun in run eco-03).
- On the patched RTL, a reset of 2 or 3 cycles with a beat offered on every
  port in every cycle finds ready low in exactly the cycles in which a reset
  register of the top or of a tile is low, and an answer to every beat that
  the specification does not drop; release 1.1's RTL fails it in cycle R+1.
  Sign-off's bench (15 of 15), coverage and mutants pass on the patched RTL,
  as do the four-state reset check and the reset-length demonstration.
- The ECO changes 1,562 endpoints, adds one register (the first reset
  register, a scan flop in a chain) and 10,642 cells, and removes 4,291
  dead gates with every start cell in its place. New loads take the nearest
  leaf of their signal's routed buffer tree, 5,525 start cells took a larger
  size or the other threshold where the cell fits at its place, and calendar
  1's three context banks, whose write enable looks the waiting bits up
  after the return crossbar's index, take their write clock through one
  buffer (design review T1, T7).
- Setup closes: +9.1 ps at SS and hold +10.8 ps at FF in the flow; flat
  across the hierarchy +3.7 ps setup in mode func at SS and +10.1 ps hold at
  FF in both modes (`make check-timing` on the ECO's databases). The SE pins
  have +41.0 ps of hold at FF flat in mode shift.
- Sign-off's whole run (`--record`) on the ECO's top gave SIGNOFF OPEN:
  29 checks pass, among them frozen, equiv, rtl, bench, gatesim, mutants,
  slack (36 of 36, setup +12.7 ps at SS, hold +10.7 ps at FF, with the
  tile's views of both modes), drc, lvs, routing, exceptions, power
  (354.6 mW), ir (1.58% on VDD and 1.54% on VSS against 1.8%) and levels;
  goals stay open on nets_rerouted, 30,484 against the ECO's goal of
  14,500, the one row of `signoff/pending`. The ECO's own rerouted nets
  (about 15,400) already exceed it. The tile's whole run with the new shift
  constraints gave SIGNOFF PASS (27 checks), and its `--release` run passed
  too (28 checks).
- The own checks of `make signoff` pass on the ECO's hierarchy and patched
  RTL: scan shift through all 44 chains (84,015 top flops), SLVT 0%, power
  274.7 mW at TT, IR 0.78% and 0.72% at the top and 0.68 to 0.99% summed at
  each copy, four-state reset, reset length and the calendar rule.

CI runs sign-off's bench, mutants and coverage on the patched RTL, proves
the ECO's netlist equal to it, and passes the ECO's flow gate.

## Targets and results

All figures come from the build of release 1.1 (commit fbd78a2), except
where another run is named. Records are in `runs/`, and excerpts of the
reports at both corners in `runs/reports/`. Times are at SS unless noted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup, tile | 952 ps period | +39.2 ps (func), +5,860 ps (shift) | tile-08 |
| hold, tile, at FF | no violation | +9.8 ps in both modes | tile-08 |
| setup and hold, top with the tile's views | no violation in either mode at SS and FF | 36 of 36 items pass; setup +11.1 ps, hold at FF +10.7 ps | top-11 |
| setup, whole block, flat | 952 ps period | +1.8 ps (func), +4,010.1 ps (shift) | checks-17 |
| hold, whole block, flat | no violation at SS and FF | +33.9 ps at SS, +10.7 ps at FF, both modes | checks-17 |
| scan chain hops, flat | no violation | hold +10.7 ps at FF, setup +6,595 ps at SS | checks-17 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile-08 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-11 |
| static IR drop, top, sign-off | 1.8% share | 1.58% VDD, 1.54% VSS at the SRAMs' Liberty power (5.78 mW each) | top-11 |
| static IR drop, top, own check | 1.8% share | 0.78% VDD, 0.72% VSS at 1.2 mW an SRAM; 1.33% and 1.26% at the Liberty's power | checks-17 |
| static IR drop, sum at each tile copy | 2.4% at the workload, 3% at 1.25 x | 0.68 to 0.99%; at most 1.23% at 1.25 x | checks-17 |
| IR share, tile | 0.6% | sign-off 0.32% VDD, 0.29% VSS; own 0.45% and 0.38% | tile-08, checks-17 |
| clock insertion | at most 650 ps to any flop | 470.1 to 532.0 ps (SS), 295.9 to 339.8 ps (FF) | checks-17 |
| clock skew | 120 ps across the hierarchy, 60 ps in a tile | 61.9 ps and 22.0 ps (SS), 43.8 ps and 12.5 ps (FF) | checks-17 |
| throughput | 4.2 lookups/ns | 4.2017 in the workload's steady window | top-11 |
| testbench | every run passes | 15 of 15 items on the RTL; the workload on both final netlists; on the patched RTL 15 of 15, and 13 of 13 runs with the ready checker | top-11 (bench, gatesim), eco-04 |
| coverage | 90% of lines and branches | top 100% of lines and branches; tile 100%; the patched RTL passes | top-11, tile-08, eco-04 |
| mutants | 85% of 30, 70% of 20 in control | top 90% and 90%; tile passes; the patched RTL passes | top-11, tile-08, eco-04 |
| no control output unknown after reset | none | none, also from three random start states, on release 1.1's and on the patched RTL | checks-17 (xcheck), eco-04 (xcheck-eco) |
| reset length | 2 cycles, derived | patched RTL: a 1-cycle reset loses the beat accepted in the cycle after it, a 2-cycle one none; release 1.1: a 1-cycle reset returns a result from before it | eco-04 (reset-length-eco), checks-17 |
| scan shift | every chain | 4 of 4 tile chains, 40 of 40 top chains | checks-17 |
| equivalence | final netlist equal to RTL | both levels proved | CI of commit ef89b49, sign-off equiv (tile-08, top-11) |
| SLVT share | at most 25% | 0% of 541,155 cells | checks-17 |
| power at the workload | report | TT 274.4 mW (top 78.8, each tile 20.8 to 20.9, SRAMs 28.8 at 1.2 mW); SS 228.1 mW; sign-off 354.3 mW at the SRAMs' Liberty power | checks-17, top-11 |
| router violations | none | 0 at both levels | tile-08, top-11 |
| kit DRC deck | no marker outside the rules that stock blocks break | 0 at both levels | tile-08, top-11 |
| global route | no overflow | tile 0; top 2,034 before repair, 419 of it in the band, routed clean | top-10 |
| tile cells | about 32,000 | 39,646 at synthesis, 49,961 placed without taps and fill | tile-08 |
| top cells of its own | about 40,000 | 78,056 at synthesis, 141,467 placed | top-11 |
| tile utilization at start | 62% | 62.0% (72.0% routed) | checks-15, tile-07 |
| channels between tiles | at most 12 um | 11.66 um (columns), 11.61 um (rows) | top-10 |
| outline | about 3:2, long side north; goals 10,940 and 185,700 um2 | 521.0 x 356.4 um (1.46), 185,681.5 um2; tile 10,937.9 um2 | top-11, tile-08 |
| layers | tiles M1 to M6, top M1 to M7 | as specified | sign-off routing |
| CI from a fresh clone | passes, about 30 minutes | 14 of 14 steps in 4,074 s (commit aad130e, beside a whole sign-off run of the ECO's top); 9 of 9 in 1,958 s before the ECO (commit 479bdc7, machine otherwise idle) | `.ci/run`, eco-04 |

Figures through the SRAMs rest on their typical-only timing views and are
estimates.

## Status

- Closed: the specification, interface and review table (`doc/`), the
  protocol models, RTL of both levels and its freeze, the reference model
  and testbench, both levels from synthesis through scan, clock trees,
  routing, ECO and GDS from committed scripts, the hand-off views of both
  levels, the grid with its bump map, the integration notes, and the own
  checks (scan shift, four-state reset and reset length, flat timing in both
  modes, SLVT share, floorplan, per-copy IR drop with maps, power at TT and
  SS).
- Both levels are signed off (SIGNOFF PASS, runs tile-08 and top-11), and
  both pass the release bars (run release-1.1).
- Open: the release 1.2 ECO (above). Its rerouted nets are the one row of
  `signoff/pending`; its release run on the top, and a fresh-clone
  `make signoff` or `make release` of both levels, have not run, and no
  hand-off views are written from its top. The weaknesses below stay open.
- Weaknesses:
  - The drop at the SRAMs' Liberty power has 0.22% of margin in
    sign-off. On this grid the own IR check over the pads reads 0.25% (VDD)
    and 0.28% (VSS) below sign-off (runs top-11, checks-17). With sign-off's
    current and feed points it reads 1.53% and 1.49% against 1.58% and
    1.54%, so the pads feed makes 0.21% and 0.25% of the gap. The remaining 0.05% lies in the resistances or in
    how each analysis spreads a cell's current, and was not split further.
    Why release 1.0's grid read the pads 0.04% above sign-off was not traced
    (run checks-18).
  - The top's clock tree spends 470 to 532 ps before a flop at SS, about
    45 ps more than release 1.0's, since the tree builder gave its root net
    16 levels in place of 14.
  - The worst flat setup path is top chain 35's last flop to `scan_out[35]`
    in mode func, at +1.8 ps against the port budget counted from the flat
    mean arrival. The top with the tile's views gives it +10.2 ps.
  - The band's global route overflows by 419 under the reservation unit
    before repair (114 in release 1.0). Detailed routing is clean.
  - The SRAM views are typical only, and the SS and FF parasitics come from
    one set of extraction rules.
  - The equivalence proofs pair registers freely and leave the scan outputs
    out, and sign-off's proof of the tile rests 160 of 22,679 compare
    points on random cycles.
  - Mutant survivors 3, 19, 21, 102 and 17 are proved invisible at the
    ports by formal runs on their units, and on the patched RTL survivor
    100 too (calendar_eco). In release 1.1, survivor 100 is proved
    invisible only under the rule that no late result reaches a free
    context, which every bench run holds (`make calendar-rule`, run
    checks-16), and its RTL fills a free context on a late result where the
    interface specification drops it. The release 1.2 patch removes both
    (runs eco-01 and eco-02), but is not signed off.
  - Release 1.1's ready is high in the first cycle in which the top is in
    reset, and its shift constraints leave every SE pin untimed (design
    review U1 and U2). Release 1.2 mends both; release 1.1's own sign-off
    configuration now reads the new shift constraints and views too, and
    its top was not signed off again with them.
  - The ECO's changed endpoints are found by simulation on random words,
    and `make check-eco-cones` compares netlists the same way. That check
    passed run eco-01's netlist, which sign-off's equiv check and the
    equivalence step then found wrong, so only the proofs count (runs eco-01
    and eco-02).
  - A late result carries only its context's index, so a stray result one
    cycle after a late grant would fill the new owner's context. The
    specification's timing rule excludes it, and the bench checks the rule
    (design review T4).
  - Sign-off's drc runs the deck on 382 of the top's 1,908 windows and 36
    of the tile's 120.
  - The testbench's runs still repeat some blocks of the same shape, and
    the ECO's synthesis rule has the shape of the top's. The bad input of
    `make check-eco-frozen-bad` holds a start and a final netlist of the
    same shape.
  - Three context banks of the ECO write on a clock one buffer later than
    they read; the SRAM view has no check between its two clocks, and the
    gate-level runs are at zero delay (design review T7). Sign-off's frozen
    check excepts those banks whole, since it names a changed clock sink by
    its cell, and the own check `make check-eco-frozen` holds their places
    and clock drivers instead.
  - `make calendar-rule-eco-bad`, the first bad input of the ECO copy's
    calendar checker, fails since the reset repair: the result that its
    return crossbar keeps through a reset now reaches the calendar while the
    calendar is still in reset, so no late result meets a context that is
    not waiting. The second bad input, `calendar-rule-eco-bad-take`, fails
    the checker (run eco-04).
  - The reset_ready run checks ready against the reset registers only with
    the checker that `make bench-reset-ready` binds in. Sign-off's bench
    reaches no register inside the complex, so there it checks only the
    responses at the ports.
  - Run eco-02's partial sign-off run counted no power for the tiles, since
    no tile run lay where sign-off's levels check looks, so its power and
    drop figures left the tiles out (run eco-03).
  - CI took 4,074 s from a fresh clone of commit aad130e beside a whole
    sign-off run of the ECO's top, which held eight cores and up to 30 GB:
    more than twice its 30-minute aim. It took 2,559 s for commit c613a70
    beside another such run, and 1,958 s before the ECO on an otherwise idle
    machine (commit 479bdc7). No run on an idle machine was made since.

## Using it

The tools the project needs are the installed `signoff` command (1.6d, the
project's sign-off), Verilator, OpenROAD, KLayout, rumur for the protocol
models, SymbiYosys with Yosys and Yices for the formal proofs, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which says which tool runs each step.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the
ECO's configuration, whose design is the RTL with every patch in `eco/`
applied, and the formal proofs (`make formal`, which also requires the expected
counterexamples and the failure of its bad inputs) beside the layout steps:
the flow of both levels through detailed routing to GDS with the hand-off
views, `signoff run --early` on each placed level, the floorplan check, the
bump-map check, the scan shift simulation, the flow gate on both routed
levels (it fails on an unconstrained endpoint, an unmatched constraint, an
illegal placement, an unconnected supply, an unrouted net, a router
violation or negative slack that `signoff/pending` does not list), and the
equivalence proof of each level's final netlist. Then the ECO of the top is
built from release 1.1's final database, with its frozen list's check (the
list, and the places and clock drivers of the banks that it excepts), its
flow gate, the comparison by simulation and its equivalence proof.

| Target | What it does |
|---|---|
| `make all` | both levels to GDS and the hand-off views |
| `make views`, `views-tile`, `views-top` | hand-off views (below) |
| `make signoff` | both levels of release 1.1 rebuilt, then the ECO of the top; the sign-off command whole on the tile and on the ECO's top, then the own checks on the ECO's hierarchy and its patched RTL |
| `make release` | `signoff run --release` on the tile and on the ECO's top (`release-top` for release 1.1's top) |
| `make eco-final`, `equiv-eco`, `flow-gate-eco` | the ECO of the top from the patched RTL, its equivalence proof and its flow gate |
| `make eco-frozen`, `check-eco-frozen`, `check-eco-frozen-bad`, `check-eco-cones` | the frozen table's except list, its check with the excepted banks' places and clock drivers and that check's bad input, the comparison of the ECO's netlist with the patched RTL's by simulation |
| `make calendar-rule-eco`, `calendar-rule-eco-bad-take`, `bench-reset-ready`, `bench-reset-ready-bad` | on the patched copy: the calendar checker in every bench run and its bad input, and every bench run with a checker of ready against the reset registers, which fails on release 1.1's RTL |
| `make xcheck-eco`, `reset-length-eco`, `reset-length-eco-bad` | on the patched copy: the four-state reset check from random starts, the short-reset demonstration and its bad input |
| `make formal` | formal proofs, with their expected counterexamples |
| `make model` | protocol models (outside CI, minutes each) |
| `make xcheck`, `reset-length`, `calendar-rule` | the same checks on release 1.1's RTL |
| `make check-timing`, `check-power`, `check-ir`, `check-vt`, `check-floorplan` | own checks, on the final files when given the final netlists and SPEF as `make signoff` does |
| `make check-top-liberty`, `check-port-clock` | the top's SS Liberty against flat timing, and the clock arrival at the stage ports' registers |
| `make check-ir-signoff-power`, `check-power-table` | the top's own IR check with sign-off's per-instance power at sign-off's feed points (after `make signoff`), and the check of its power table's writer |
| `make doc-picture`, `doc-bumps`, `doc-ir-signoff` | the layout picture and own IR maps, the bump map and table, sign-off's drop maps |
| `make report-excerpts` | the report excerpts in `runs/reports/` from the last `make signoff` |

`build/` is a link to a folder under `/var/cache` on the development
machine; a plain folder serves as well.

## Hand-off views

`make views` (part of `make all`) writes each level's views from its final
database into `build/hash_tile/views/` and `build/hash_complex/views/`:
GDS, abstract LEF, Liberty at SS, TT and FF of both modes and of mode
`func` alone (each written in a session with its corner alone), the final
Verilog netlist, SPEF for each corner, the SDC
of the modes `func` and `shift`, and the routed database as ODB and DEF.
The views, the ports, clocking, resets, scan, supplies and bump map for the
chip team are described in `doc/integration.rst`. The top's views are those
of release 1.1's top; no views are written from the ECO's top yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | reference model and top-level testbench |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | protocol models of the reservation and the contexts |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout scripts, a shared library and one folder per level |
| `checks/` | own checks: floorplan, flow gate, SLVT share, flat timing, power, IR drop, maps, report excerpts |
| `tests/` | scan shift testbench, formal harnesses (`tests/formal/`) and the checks' bad inputs |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface specification, design review, integration notes, bump map |
| `runs/` | run table, records and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
