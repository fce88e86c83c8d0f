Runs
====

One row for each run that decided something. Figures at SS with scan flops,
clock gates, 5% OCV and 30 ps uncertainty; clocks ideal before the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-01 radix-4 modulo
     - before 7f29523
     - tile
     - placement
     - -159.5
     - -29,491
     - not run
     - not run
     - not run
     - 5,117 at synthesis
   * - tile-01 radix-16 modulo
     - 7f29523
     - tile
     - placement
     - +30.3
     - 0
     - not run
     - not run
     - not run
     - 7,585
   * - tile-02 lane count
     - 7f29523
     - tile
     - synthesis, LANES 2 to 6
     - see record
     -
     -
     -
     -
     - 4,194 to 6,544
   * - top-01
     - f3de1dc, dc40224
     - top
     - global route
     - +6.0 placed, -526.7 routed estimate
     - 0 placed
     - not run
     - 47,004
     - not run
     - 18,067 own cells
   * - top-02 five lanes, tile
     - LANES at 5
     - tile
     - placement
     - +32.8
     - 0
     - not run
     - not run
     - not run
     - 7,054
   * - top-02 five lanes, top
     - LANES at 5
     - top
     - global route
     - +10.8 placed, -292.2 routed estimate
     - 0 placed
     - not run
     - 35,477
     - not run
     - 17,980 own cells
   * - tile-03 routed
     - 394b7e6
     - tile
     - final, ECO, views
     - +18.0 flow, +24.3 sign-off
     - 0
     - +10.1 flow, +9.1 sign-off (FF)
     - 0
     - 0
     - 7,567
   * - top-03 band, last floorplan
     - 2fa0243
     - top
     - global route
     - -1.0 placed, -18.8 routed estimate
     - -1 placed
     - not run
     - 131
     - not run
     - 17,900 own cells (estimate at placement)
   * - top-04 first routes
     - 6c9c17f, 42027f6
     - top
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - not recorded
     - 4,004, then 3,851
     - not recorded
   * - top-04 pins between tracks
     - d6cad3f without its clock change
     - top
     - final, ECO
     - -108.8
     - -73,083
     - -47.3 (SS)
     - not recorded
     - 0
     - not recorded
   * - top-04 timing repair alone
     - d6cad3f and the route change of 281a3d6
     - top
     - final, ECO
     - -0.6
     - -0.6
     - -48.5 (SS)
     - not recorded
     - 0
     - not recorded
   * - tile-04 sign-off
     - 7abf4fd
     - tile
     - final, whole sign-off PASS
     - +18.0 flow, +29.4 sign-off
     - 0
     - +10.9 flow, +10.6 sign-off (FF)
     - 0
     - 0
     - 7,551
   * - top-04 final
     - 7abf4fd
     - top
     - final, ECO, GDS
     - +3.5 flow and flat
     - 0
     - +32.2 (SS), +10.6 (FF)
     - 3,343 at the first global route
     - 0
     - 21,405 own cells (um2)
   * - top-05 sign-off
     - 7abf4fd
     - top
     - whole sign-off, not finished
     - slack passes (SS and FF, both modes)
     - 0
     - passes
     - 
     - 32 (signoff routing)
     - 
   * - tile-05 sign-off
     - 234b1cd
     - tile
     - final, pin strips and M6 straps every 5.4 um, whole sign-off PASS
     - +27.6 sign-off
     - 0
     - +10.1 sign-off (FF)
     - 0
     - 0
     - 7,594
   * - tile-06 sign-off
     - 761dba9, testbench 1772b17
     - tile
     - final, budgets read again, whole sign-off PASS
     - +31.9 flow, +39.2 sign-off
     - 0
     - +10.7 flow, +9.8 sign-off (FF)
     - 0
     - 0
     - 7,678
   * - checks-06 grid
     - 761dba9
     - both
     - own checks on the final databases
     - +9.1 flat
     - 0
     - +32.8 (SS), +10.7 (FF) flat
     - 2,129 at the top's first global route
     - 0
     - 
   * - checks-07 mutants
     - 1772b17
     - tile
     - testbench additions against the tile's survivors
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-06 sign-off
     - 761dba9, testbench 1772b17
     - top
     - whole sign-off, report lost with the machine
     - +9.1 flow, +11.2 sign-off record
     - 0
     - +11.2 sign-off record
     - 
     - 0 (signoff routing and drc)
     - 21,753 own cells
   * - checks-08 rebuild
     - c6d643b, c135477
     - both
     - clean rebuild, own checks on the final databases
     - +9.1 flat
     - 0
     - +32.8 (SS), +10.7 (FF) flat
     - 2,129 at the top's first global route
     - 0
     - 
   * - top-07 sign-off
     - c135477 (layout of 761dba9)
     - top
     - whole sign-off, SIGNOFF OPEN (ir)
     - +9.1 flow, +11.2 sign-off
     - 0
     - +32.8 (SS), +11.2 (FF) sign-off
     - 
     - 0 (signoff routing and drc)
     - 21,753 own cells
   * - checks-09 top mutants
     - f5ee51b
     - top
     - survivors studied, reset run's context check, function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-10 survivors
     - f5d5c4e
     - both
     - formal proofs of survivors 100 (top) and 17 (tile)
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-11 views
     - 96074d5
     - both
     - hand-off views, top Liberty against flat timing (3.72 ps at worst)
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-12 IR
     - 1942783 (layout of 761dba9)
     - top
     - sign-off power and ir at the SRAMs' Liberty power, own IR calibrated
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-13 reset
     - 1942783
     - top
     - reset length derived, short-reset demonstration, function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-14 shift
     - 7ae12e6 (layout of 761dba9)
     - both
     - shift constraints clock every register, flat timing in both modes
     - +9.1 flat (func)
     - 0
     - +10.7 (FF) chain hops, flat
     - 
     - 0
     - 
   * - tile-07 sign-off
     - 3d3058f, fresh clone (layout of 761dba9)
     - tile
     - whole sign-off PASS, release bars PASS
     - +39.2 sign-off
     - 0
     - +9.8 sign-off (FF)
     - 0
     - 0
     - 7,678
   * - top-08 sign-off
     - 3d3058f, fresh clone (layout of 761dba9)
     - top
     - whole sign-off, SIGNOFF OPEN (ir, tool: row)
     - +11.2 sign-off
     - 0
     - +32.8 (SS), +11.2 (FF) sign-off
     - 
     - 0 (signoff routing and drc)
     - 21,752 own cells
   * - checks-15 final
     - 3d3058f, fresh clone
     - both
     - own checks on the release build, report excerpts
     - +9.1 flat (func)
     - 0
     - +32.8 (SS), +10.7 (FF) flat
     - 
     - 
     - 
   * - release-1.0
     - 3d3058f, fresh clone
     - both
     - release bars: tile PASS, top FAIL on the ir tool: row
     - +39.2 tile, +11.2 top
     - 0
     - +9.8 tile, +11.2 top (FF)
     - 
     - 0
     - 
   * - checks-16 rule
     - ade4ced
     - top
     - calendar late-result rule in every bench run
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-09 row between bump rows
     - 10e5950
     - top
     - clock tree; own IR 1.64% VDD at the SRAMs' Liberty power, not routed
     - +3.0 flow
     - 0
     - 
     - 407 trial
     - 
     - 
   * - top-10 wide SRAM straps
     - bf6c971
     - top
     - routed; sign-off power, ir, placement, routing and slack pass (ir
       1.57% VDD, 1.53% VSS, tiles unpowered)
     - +11.1 sign-off, +1.8 flat (func)
     - 0
     - +10.7 sign-off (FF), +10.7 flat (FF)
     - 507 trial, 2,034 after repair (419 in the band)
     - 0 (router)
     - 21,056
   * - tile-08 sign-off
     - fbd78a2, fresh clone
     - tile
     - whole sign-off, SIGNOFF PASS
     - +39.2 sign-off
     - 0
     - +9.8 (FF) sign-off
     - 
     - 0 (signoff routing and drc)
     - 7,677.5
   * - top-11 sign-off
     - fbd78a2, fresh clone
     - top
     - whole sign-off, SIGNOFF PASS (ir 1.58% VDD, 1.54% VSS)
     - +11.1 sign-off
     - 0
     - +33.7 (SS), +10.7 (FF) sign-off
     - 
     - 0 (signoff routing and drc)
     - 21,056 own cells
   * - checks-17 final
     - fbd78a2, fresh clone
     - both
     - own checks on the release build, report excerpts, maps
     - +1.8 flat (func)
     - 0
     - +33.9 (SS), +10.7 (FF) flat
     - 
     - 
     - 
   * - release-1.1
     - fbd78a2
     - both
     - release bars: tile PASS, top PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-18 IR current
     - fbd78a2 build, scripts of the commit that adds the record
     - top
     - own IR check at sign-off's current: 1.53 / 1.49% against sign-off's 1.58 / 1.54%
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-01 calendar ECO
     - 6cbc88d scripts on the fbd78a2 build
     - top
     - ECO on the final top, routed
     - -86.1
     - -5,205.8
     - +10.8 at FF
     - not reported
     - 0 (router)
     - 10,694 cells added, 4,293 removed
   * - eco-02 proved reuse
     - 692aaf6 scripts on the fbd78a2 build
     - top
     - ECO on the final top, routed
     - -63.5
     - -942.5
     - +10.8 at FF
     - not reported
     - 0 (router)
     - 10,596 cells added, 4,346 removed
   * - eco-03 setup closed
     - d72a27f scripts on the fbd78a2 build
     - top
     - ECO on the final top, routed
     - +8.0
     - 0
     - +10.8 at FF
     - not reported
     - 0 (router)
     - 11,060 cells added, 4,284 removed, 5,642 start cells resized in place
   * - eco-04 ready at reset, scan enable in shift
     - aad130e scripts on the fbd78a2 build
     - top
     - ECO on the final top, routed, signed off whole
     - +9.1
     - 0
     - +10.8 at FF
     - not reported
     - 0 (router)
     - 10,642 cells added, 4,291 removed, 5,525 start cells resized in place

Records: ``tile-01-modulo.rst``, ``tile-02-lanes.rst``, ``top-01-placed.rst``,
``top-02-five-lanes.rst``, ``checks-01.rst``, ``tile-03-routed.rst``,
``top-03-band.rst``, ``checks-02.rst``, ``checks-03-scan.rst``,
``checks-04-gate.rst``, ``top-04-routed.rst``, ``tile-04-signoff.rst``,
``checks-05-final.rst``, ``top-05-signoff.rst``, ``tile-05-signoff.rst``,
``checks-06-grid.rst``, ``tile-06-signoff.rst``, ``checks-07-mutants.rst``,
``top-06-signoff.rst``, ``checks-08-rebuild.rst``, ``top-07-signoff.rst``,
``checks-09-top-mutants.rst``, ``checks-10-survivors.rst``,
``checks-11-views.rst``, ``checks-12-ir.rst``, ``checks-13-reset.rst``,
``checks-14-shift.rst``, ``tile-07-signoff.rst``, ``top-08-signoff.rst``,
``checks-15-final.rst``, ``checks-16-rule.rst``, ``release-1.0.rst``,
``top-09-row.rst``, ``top-10-straps.rst``, ``tile-08-signoff.rst``,
``top-11-signoff.rst``, ``checks-17-final.rst``, ``release-1.1.rst``,
``checks-18-ir-current.rst``, ``eco-01.rst``, ``eco-02.rst``, ``eco-03.rst``, ``eco-04.rst``.
