Checks 17: own checks on the release 1.1 build
==============================================

The own checks of ``make signoff`` ran on the final databases of the
fresh-clone build of commit fbd78a2 (runs tile-08 and top-11), after both
sign-off runs, and all ten steps passed. Beside them, on the same build,
``make check-port-clock``, ``make check-top-liberty`` and the own IR check
with the SRAMs at their Liberty's power (``CHECK_SRAM_MW=liberty``, fed over
the pads and at sign-off's points) were run.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run checks-15)
     - This build
   * - flat func SS, setup / hold
     - +9.1 / +32.8 ps
     - +1.8 / +33.9 ps
   * - flat func FF, hold
     - +10.7 ps
     - +10.7 ps
   * - flat shift SS, setup
     - +4,231.8 ps
     - +4,010.1 ps
   * - chain hops, hold at FF / setup at SS
     - +10.7 / +6,595.4 ps
     - +10.7 / +6,595.4 ps
   * - insertion SS / FF
     - 426.5 to 498.4 / 270.0 to 321.6 ps
     - 470.1 to 532.0 / 295.9 to 339.8 ps
   * - skew across the hierarchy SS / FF, in a tile
     - 71.9 / 51.5 ps, 22.0 / 12.5 ps
     - 61.9 / 43.8 ps, 22.0 / 12.5 ps
   * - port registers' clock, SS / FF
     - 439.1 to 495.8 / 285.8 to 316.8 ps
     - 493.5 to 524.4 / 309.1 to 333.4 ps
   * - top Liberty against flat timing
     - within 3.72 ps (run checks-11)
     - within 3.64 ps
   * - power TT / SS, SRAMs at 1.2 mW
     - 276.1 / 229.3 mW
     - 274.4 / 228.1 mW
   * - own IR at 1.2 mW, top's cells VDD / VSS
     - 0.96 / 0.80%
     - 0.78 / 0.72%
   * - own IR, sum at a tile copy, at 1.25 x
     - 0.68 to 0.99%, 1.23%
     - 0.68 to 0.99%, 1.23%
   * - own IR at the Liberty's power, pads / points
     - 2.11 / 2.27% VDD, 1.67 / 1.89% VSS (run top-09)
     - 1.33 / 1.55% VDD, 1.26 / 1.53% VSS
   * - SLVT share
     - 0% of 547,142 cells
     - 0% of 541,155 cells
   * - scan shift
     - 4 and 40 chains
     - 4 and 40 chains, 84,014 flops, chain lengths unchanged
   * - xcheck, reset length, calendar rule
     - pass
     - pass (12 of 12 bench runs hold the rule)

The worst flat setup path is top chain 35's last flop to ``scan_out[35]``
(run top-10). The drop maps (``doc/ir_top.png``, ``doc/ir_tile.png``,
``doc/ir_top_signoff.png``), the layout picture and the report excerpts in
``runs/reports/`` were written from this build by ``make doc-picture
doc-ir-signoff`` and ``make report-excerpts EXCERPTS_RUN=top-11
EXCERPTS_COMMIT=fbd78a2``.
