Top 08: whole sign-off from a fresh clone, SIGNOFF OPEN on the ir row
=====================================================================

This is the top's step of the fresh-clone ``make all signoff`` at commit
3d3058f (run tile-07), after the tile's whole run had passed into its
default folder. ``signoff run signoff/hash_complex.toml -j 8 --out
build/signoff/hash_complex`` (signoff 1.6d) ran whole in 2 hours, partly
beside a CI run. Every check passes but ir, which is open on its ``tool:``
row, so the top is not signed off:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  design       14 of 14 items passed, 36 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 83 s
  PASS  placement    4 of 4 items passed, 206 s
  PASS  crossings    2 of 2 items passed, 211 s
  PASS  grid         7 of 7 items passed, 289 s
  PASS  equiv        6 of 6 items passed, 306 s
  PASS  coverage     3 of 3 items passed, 641 s
  PASS  rtl          6 of 6 items passed, 777 s
  PASS  electrical   13 of 13 items passed, 1085 s
  PASS  parasitics   3 of 3 items passed, 1088 s
  PASS  slack        36 of 36 items passed, 1091 s
  PASS  corners      11 of 11 items passed, 1091 s
  PASS  lvs          7 of 7 items passed, 1215 s
  PASS  macros       15 of 15 items passed, 1405 s
  PASS  bench        15 of 15 items passed, 1421 s
  PASS  gatesim      24 of 24 items passed, 1466 s
  PASS  power        3 of 3 items passed, 1907 s
  OPEN  ir           0 of 2 items passed, 2760 s
        fail drop/VDD: 2.0709 % (at most 1.8), 14.5 mV at u_calendar_1.u_parked_1.u_macro (186.484, 324.96) [open: tool: ...]
        fail drop/VSS: 1.9277 % (at most 1.8), 13.5 mV at u_calendar_2.u_parked_1.u_macro (316.084, 324.96) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 2978 s
  PASS  routing      6 of 6 items passed, 4143 s
  PASS  drc          3 of 3 items passed, 4368 s
  PASS  exceptions   3 of 3 items passed, 7178 s
  PASS  clocks       10 of 10 items passed, 7179 s
  PASS  constrained  19 of 19 items passed, 7179 s
  PASS  sdc          20 of 20 items passed, 7180 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=355.54 period_ns=0.952 setup_slack_ns=0.011159 hold_slack_ns=0.011209 timed_endpoints=1.1046e+05 ...
  SIGNOFF OPEN hash_complex (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The goals check holds the outline to the locked 185,700 um2 (185,681.5
um2). The record check compared 18 figures with ``runs/signoff.csv`` and
passed.

Timing
------

Setup and hold pass in both modes at SS, TT and FF (slack, 36 of 36 items),
with the tiles timed by their Liberty views. The worst paths are in
``runs/reports/`` (run checks-15).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-07
     - This run
   * - setup, func, SS
     - +11.2 ps
     - +11.2 ps
   * - hold, func, SS / TT / FF
     - +32.8 / not recorded / +11.2 ps
     - +32.8 / +18.8 / +11.2 ps
   * - setup, shift, SS
     - +6,489 ps
     - +4,309.8 ps
   * - hold, shift, FF
     - +11.2 ps
     - +11.2 ps
   * - timed endpoints
     - 109,282
     - 110,463
   * - clock latency / skew / port skew
     - not recorded
     - 463.1 / 58.8 / 33.4 ps
   * - power at the workload, TT
     - 384.3 mW
     - 355.5 mW
   * - drop, VDD / VSS
     - 2.46% / 2.28%
     - 2.07% / 1.93%
   * - utilization
     - 63.1%
     - 63.1%

Shift setup and the timed endpoints changed with the shift constraints of
run checks-14, which clock every flop behind a clock gate in the shift mode
(1,181 more endpoints). The worst shift setup is now the gating check of
``scan_en`` at a clock gate's test pin (``u_calendar_2.g_context[37].u_tag_gate.u_icg``),
which the old constraints held at a constant. Power and drop changed with the locked
limits, which no longer add 1.2 mW to each SRAM's Liberty power.

Static drop
-----------

The ``tool:`` row was tried again as the lock file's notes ask. The
command still takes each SRAM's power from its Liberty (macro power 283.9
mW: the eight tile copies at 18.13 mW and 138.8 mW for the 24 SRAMs), and
reads 2.07% on VDD and 1.93% on VSS at the parked-result SRAMs, the same
figures as in run checks-12. The row stays. The own IR check at the
specification's 1.2 mW an SRAM is in run checks-15, and the map of
sign-off's drop is ``doc/ir_top_signoff.png`` (``make doc-ir-signoff``).

What sign-off left out, as its notes say
----------------------------------------

- drc ran the deck on 382 of the top's 1,908 windows, and 720,853 markers
  in 15 rules that stock blocks break too are not judged.
- lvs traced metal and vias to the cells' pins; the kit has no LVS deck.
  The SRAMs are black boxes at their LEF pins, and the tiles are traced to
  their pins and not checked inside.
- Paths through the SRAMs are estimates from their typical views, and their
  power is only what their Liberty states. The tiles are timed by their
  Liberty views, not flat. Flat timing is the own check (run checks-15).
- equiv compares with ``scan_en`` at 0 and leaves the 40 scan outputs out.
- One set of RC rules serves the slow and the fast corner.
- Mutants: 27 of 30 and 18 of 20, with survivors 3, 19, 21, 100 and 102,
  each shown invisible at the ports by a formal run on its unit (runs
  checks-09 and checks-10; survivor 100 only under the specification's
  late-result timing rule, which is not proved at the top). The command did
  not try survivors for differences that no output uses.
