# Kostanay-EAX hash-engine access complex

The hash-engine access complex computes CRC-32 hashes for four neighboring
match-action stages of a switch pipeline, in ASAP7 at 1.05 GHz. Each stage
issues up to one lookup a cycle and gets its result, or a miss with a
recirculation context, exactly 17 cycles later. A reservation unit schedules
every engine exactly, a 4x8 request crossbar and an 8x4 return crossbar join
the stages to eight hardened engine tiles (five CRC-32 lanes each), and 24
SRAM macros hold parked results and recirculation contexts. The design is
**not signed off**.

![Placed top level](doc/layout_placed.png)

The placed top level (521.0 x 331.0 um): the band with its four stage
sections and 24 SRAMs along the north edge, the reservation unit in the
middle of the band, and the eight tiles below. The picture is made by the
top flow's picture step (`flow/hash_complex/picture.tcl`, run top-02) and
scaled to 800 pixels wide.

## Targets and results

Layout figures come from the runs named, on commit 2cfc447 (`Set LANES to 5
after the lane-count trial`); later RTL commits change only assertion
qualifiers, which synthesis drops. Bench and mutant figures come from
`signoff run --only lock,design,bench,mutants` on commit 9bc2d51. The run
records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, tile | 952 ps | WNS +32.8 ps at placement | top-02 |
| core clock at SS, top | 952 ps | WNS +10.8 ps at placement, -292.2 ps with global-route estimates | top-02 |
| throughput | 4.2 lookups/ns | 4.2017 (steady-state window of the workload run) | signoff bench |
| testbench | every run passes | 12 of 12 runs pass, 9.0 s together | signoff bench |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | signoff mutants |
| no control output unknown after reset | none | none (four-state run) | make xcheck |
| coverage | 90% lines and branches | not run yet | |
| global route | no overflow | 35,477 overflow in the band | top-02 |
| tile cells | about 32,000 | 39,646 at synthesis (LANES 5) | tile-02 |
| top cells of its own | about 40,000 | 78,814 at synthesis | top-02 |
| tile utilization at start | 62% | 62.0% (65.9% placed) | top-02 |
| channels between tiles | at most 12 um | 11.7 um | top-02 |
| outline | about 3:2, long side north | 521.0 x 331.0 um (1.57) | top-02 |
| hold, both corners | no violation | not run (no clock tree yet) | |
| insertion 650 ps, skew 120 ps / 60 ps | | not run (no clock tree yet) | |
| SLVT share | at most 25% | 0% (no SLVT cells used) | top-02 |
| static IR drop at 1.25 x peak | 3% per rail | not run | |
| DRC, LVS, routing | clean | not run (not routed) | |

## Status

- Done: the specification, the interface and the review table (`doc/`),
  the protocol models (`make model`), RTL of both levels, the reference
  model and testbench (all runs pass, with the workload's figure), mutants
  in CI, the equivalence proof of each level's placed netlist, and both
  levels placed at 952 ps with `signoff run --early` passing on each.
- Mutant survivors: five remain (three in the reservation's arrival search,
  the reset term of one context's clock gate, and port 3's accept flag);
  the first three need free gaps that the queue-room rule never allows, as
  far as we have traced them, which is not a proof.
- Open: global-route overflow in the band and the return path's timing with
  routed estimates (runs top-01 and top-02), coverage in CI, the clock
  trees, routing, GDS, the grid's drop, power, and the full sign-off of both
  levels (the first full pass), and RTL freeze.

## Using it

The tools the project needs are the installed `signoff` command (the
project's sign-off), Verilator, OpenROAD, rumur for the protocol models, and
the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which says which tool runs each step.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top, the flow
of both levels to global route, `signoff run --early` on each placed level,
the floorplan and scan check, and the equivalence check of each level's last
netlist with its RTL. `make model` runs the protocol models (outside CI).
`build/` is a link to a folder under `/var/cache` on the development
machine; a plain folder serves as well.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | reference model and top-level testbench |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | protocol models of the reservation and the contexts |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout scripts, a shared library and one folder per level |
| `checks/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
