Checks 15: own checks and report excerpts of the release build
==============================================================

After the two sign-off runs (tile-07, top-08), ``make signoff`` at commit
3d3058f ran the own checks on the final databases of the same fresh-clone
build, with the final netlists and SS SPEF of both levels. All nine steps of
``make signoff`` ended with exit 0, in 2 hours 48 minutes with ``make all``
(peak resident memory 20.2 GB). Exit 0 of the top's step is its SIGNOFF
OPEN verdict, so the top is not signed off (run top-08).

::

  PASS scan-shift hash_tile in 0.8 s
  PASS scan-shift hash_complex in 4.4 s
  PASS xcheck
  PASS random:1
  PASS random:2
  PASS random:3
  PASS reset-length: a 1-cycle reset returns a result from before it
  PASS SLVT share: 0.00% of 547142 cells (limit 25%)
  PASS flat timing func SS
  PASS flat timing func FF
  PASS flat timing shift SS
  PASS flat timing shift FF
  PASS power TT: 276.1 mW in all, each instance's power in build/checks/power/instances.tsv
  PASS power SS: 229.3 mW in all, each instance's power in build/checks/power/SS/instances.tsv
  PASS IR drop: every copy within 0.6% + 1.8% on both rails

Every figure equals the one of runs checks-08, checks-12 and checks-14 on
the same layout. ``make check-floorplan`` on the same build passed at both
levels (tile utilization 62.0% at the floorplan and 67.1% placed, top 20.5%
of the free core placed, macro orientation, band and tile channels). From
the final DEF, the channels between tile columns are 11.66 um and between
the tile rows 11.61 um, against at most 12 um.

Report excerpts
---------------

``checks/report_excerpts.py`` wrote these excerpts from the build's reports
into ``runs/reports/``, each headed with its source, this run and commit
3d3058f. The sign-off drop maps ``doc/ir_top_signoff.png`` and
``doc/ir_tile_signoff.png`` come from sign-off's voltage files
(``checks/ir_map.py``), in the colours and scales of the own check's maps
``doc/ir_top.png`` and ``doc/ir_tile.png``.

.. list-table::
   :header-rows: 1

   * - Report
     - Files
     - Worst slack or figure
   * - tile alone, setup at SS
     - ``hash_tile_func_setup_SS.txt``, ``hash_tile_shift_setup_SS.txt``
     - +39.2 ps (func), +5,860.2 ps (shift)
   * - tile alone, hold at FF
     - ``hash_tile_func_hold_FF.txt``, ``hash_tile_shift_hold_FF.txt``
     - +9.8 ps in both modes
   * - top with the tile's views, setup at SS
     - ``hash_complex_func_setup_SS.txt``, ``hash_complex_shift_setup_SS.txt``
     - +11.2 ps (func), +4,309.8 ps (shift)
   * - top with the tile's views, hold at FF
     - ``hash_complex_func_hold_FF.txt``, ``hash_complex_shift_hold_FF.txt``
     - +11.2 ps in both modes
   * - flat across the hierarchy, setup at SS
     - ``flat_func_setup_SS.txt``, ``flat_shift_setup_SS.txt``
     - +9.1 ps (func), +4,231.8 ps (shift)
   * - flat, hold at FF
     - ``flat_func_hold_FF.txt``, ``flat_shift_hold_FF.txt``
     - +10.7 ps in both modes
   * - flat, chain hops
     - ``flat_shift_chain_max_SS.txt``, ``flat_shift_chain_min_FF.txt``
     - setup +6,595.4 ps at SS, hold +10.7 ps at FF
   * - clock insertion and skew
     - ``clock_SS.txt``, ``clock_FF.txt``
     - SS 426.5 to 498.4 ps, skew 71.9 ps; FF 270.0 to 321.6 ps, skew
       51.5 ps; 22.0 ps (SS) and 12.5 ps (FF) inside each tile copy
   * - sign-off's drop
     - ``ir_signoff.txt``
     - tile 0.32% VDD, 0.29% VSS; top 2.07% VDD, 1.93% VSS (SRAMs at
       their Liberty's power)
   * - own drop at each copy
     - ``ir_own.txt``
     - at most 0.99% summed at a copy (u_tile_7, VDD), 0.96% at the top's
       cells (SRAMs at 1.2 mW)
   * - workload's power
     - ``power_TT.txt``, ``power_SS.txt``
     - TT 276.1 mW (top 80.5, tiles 20.80 to 20.89 each, SRAMs 28.8); SS
       229.3 mW (top 65.2, tiles 16.88 to 16.96 each, SRAMs 28.8)

The worst functional setup path at SS is inside the reservation unit in
flat timing (``u_reserve.mask[16]`` to ``u_reserve.free_onehot[54]``, +9.1
ps) and from ``s2_req_valid`` to ``u_reserve.lookup[2]`` with the tile's
views (+11.2 ps). The worst hold at FF is a chain hop inside a tile's queue,
the same in each copy (+9.8 ps alone, +10.7 ps flat). The sign-off power
differs from the own figure because it counts each SRAM at its Liberty's
5.78 mW and each tile copy at the 18.13 mW of the tile's own run, while the
own check counts 1.2 mW an SRAM and takes each copy's activity from the
whole block's workload.

Not checked
-----------

- The SS, TT and FF SPEF files are identical (one set of extraction rules),
  so the FF figures take the slow parasitics.
- The SRAM paths rest on typical views only, so they are estimates.
- The own power check's SS run counts the SRAMs at the same 1.2 mW as at TT.
- Only the IR check's TT power feeds the drop; no drop was computed at SS.
