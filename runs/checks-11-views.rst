Checks 11: hand-off views
=========================

``make views`` builds the hand-off views of both levels from their final
databases into ``build/LEVEL/views``, and ``make all`` now includes it. The
tile's LEF and Liberty still come from its abstract step. Its code moved into
two procs in ``flow/lib/views/abstract.tcl``, which the top's views script
(``flow/hash_complex/views.tcl``) calls as well. The other views are copies
of the final files and of the mode constraints.

.. list-table::
   :header-rows: 1

   * - View
     - Tile, ``build/hash_tile/views``
     - Top, ``build/hash_complex/views``
   * - GDS
     - ``hash_tile.gds``
     - ``hash_complex.gds``
   * - abstract LEF
     - ``hash_tile.lef``
     - ``hash_complex.lef``
   * - Liberty
     - ``hash_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``hash_complex_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - netlist
     - ``hash_tile.v``
     - ``hash_complex.v``
   * - SPEF
     - ``hash_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``hash_complex_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - SDC
     - ``hash_tile.func.sdc``, ``hash_tile.shift.sdc``
     - ``hash_complex.func.sdc``, ``hash_complex.shift.sdc``
   * - routed database
     - ``hash_tile.odb``, ``hash_tile.def``
     - ``hash_complex.odb``, ``hash_complex.def``

Each Liberty was written from ``LEVEL.CORNER.sdc`` beside it, the functional
constraints without their ``set_driving_cell`` lines.

Build state
-----------

``make -n`` lists every stage under the stamp scheme, since the stamps
depend on a phony target, so it cannot show by itself whether a stage would
rerun. Before the first run we therefore recomputed each stamp that make
would write and compared it with the one in the build folder. The stamps of
floorplan to final at both levels still held the sums of
``flow/lib/scan.tcl``, ``flow/hash_complex/procs.tcl`` and
``flow/hash_complex/place.tcl`` from before commit c135477, so
``make views`` would have rebuilt both levels from the floorplan on. Both
levels were then rebuilt in the build folder by the flow of commit 1942783,
through a ``check-timing`` run that depends on the final netlists. Their
final ODB, DEF, netlist and SPEF files came out the same byte for byte as
before,
and every stage stamp matched afterwards. Two steps were left for make:

- the tile's abstract, whose stamp now also sums the shared procs
- the GDS merge of both levels, whose rule follows dates and saw the
  rewritten DEF

``make views`` ran with ``-o build/hash_tile/6_final.gds -o
build/hash_complex/6_final.gds``, so each GDS merged from the same DEF
content was taken as it stood. It reran the tile's abstract and wrote the
top's views and the copies, and no stage. A second run did nothing but the
stamp recipes.

Tile views after the move
-------------------------

The tile's LEF, its three Liberty files and its three session SDC files are
the same byte for byte (``cmp``) as those written before the code moved. This
held twice: in a copy of the repository with a build folder of its own, and
in the build folder itself.

Top LEF
-------

The abstract is 520.992 x 356.4 um. M1 to M8 are closed, except strips of
M5 0.3 um deep along the north and south edges, where every signal pin
stands. M9 holds only the VDD and VSS mesh and stays open, and the mesh is
given as supply pins for the bumps. From the SS session:

::

  abstract: 402 shapes of other nets closed in the pin strips
  abstract: 2335 signal pins clear of obstructions on their layers
  views: 83 VDD pin shapes on M9
  views: 83 VSS pin shapes on M9

Top Liberty
-----------

Each corner is written in a session of its own from the routed top with its
SPEF, the tile's Liberty of that corner and the SRAMs' typical view, which
is the only one the kit has. Arcs through an SRAM therefore rest on a
typical-only view at SS and FF, and are estimates.

The SS Liberty was compared with flat timing of the routed top
(``make check-top-liberty``, ``checks/liberty_ports.tcl``). The flat side
links the top's final netlist with the tile's final netlist at every copy,
each with its extracted SPEF. The model side is the Liberty's cell alone in a
wrapper with the top's ports. Both read the session SDC of the Liberty, with
port delays at zero, no clock uncertainty and no driving cell, and the timer
gives each input's setup and hold constraint (period less slack, and minus
the hold slack) and each output's late and early clock-to-output. The check
fails on any difference above 5 ps, and on any port that one side lacks or
has no path for. Note that the Liberty's check arcs include the block's 5%
derates and its delay arcs do not, so in the wrapper the SDC's global
derates apply to the delay arcs, as they would in the chip.

::

  liberty check: 4666 arcs compared, bound 5.0 ps
  liberty check: 2 without a path on either side: scan_en hold, scan_en setup
  PASS top Liberty SS: every port within 5.0 ps of flat timing

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Compared
     - Worst difference (Liberty less flat)
   * - stage requests, ``rst_n``, ``scan_in[39:32]``
     - setup
     - 1,641
     - +0.05 ps (``s1_req_valid``)
   * - stage requests, ``rst_n``, ``scan_in[39:32]``
     - hold
     - 1,641
     - -0.01 ps (``s1_req_key[240]``)
   * - stage responses and ready, ``scan_out[39:32]``
     - late
     - 628
     - +1.35 ps (``s0_rsp_tag[5]``)
   * - stage responses and ready, ``scan_out[39:32]``
     - early
     - 628
     - -0.60 ps (``s3_rsp_data[66]``)
   * - ``scan_in[31:0]`` (tile chains)
     - setup
     - 32
     - -1.56 ps (``scan_in[7]``)
   * - ``scan_in[31:0]``
     - hold
     - 32
     - +1.93 ps (``scan_in[5]``)
   * - ``scan_out[31:0]`` (tile chains)
     - late
     - 32
     - +3.72 ps (``scan_out[2]``)
   * - ``scan_out[31:0]``
     - early
     - 32
     - +1.66 ps (``scan_out[7]``)

Ports that end at the top's own registers agree to 0.05 ps, and those that
start there to 1.35 ps. The larger differences all lie on the scan ports of
the tile chains, whose paths run through a tile. The top's Liberty session
times them through the tile's own Liberty, and flat timing through the
tile's netlist and SPEF. In a separate session on the tile alone, measured
the same way at zero slew and 10 fF, the tile's Liberty gave the tile's flat
figures within 0.5 ps at ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``,
``scan_out[1]`` and ``rsp_error``. We therefore take the 1.5 to 3.7 ps at the
top to come from the tile's view at the slews and loads that the top puts on
its scan pins. ``scan_en`` has no arc on either side, since the functional
constraints hold it at 0.

The check was seen to fail on three bad inputs. ``make
check-top-liberty-bad`` writes a copy of the SS Liberty with 20 ps added to
every value of the setup arc of ``s0_req_valid``
(``tests/cases/liberty/edit_arc.tcl``), and passes only if the check fails
on that arc alone:

::

  edit_arc: 16 table rows of s0_req_valid setup_rising moved by 20 ps in build/hash_complex/views/liberty_check/bad/hash_complex_SS.lib
  s0_req_valid                 setup         5.01    -15.00      +20.01
    s0_req_valid setup: Liberty 5.01 ps, flat -15.00 ps, difference +20.01 ps
  FAIL top Liberty SS: failing arcs: 1
  PASS bad Liberty: the check fails on the edited arc of s0_req_valid

Run by hand, a missing Liberty gave ``FAIL top Liberty SS: cannot read
...``, and a flat table without the rows of ``s0_req_valid`` gave ``FAIL top
Liberty SS: failing arcs: 2`` (``not in flat timing`` for setup and hold).

Not checked
-----------

- The top's TT and FF Liberty against flat timing, and the shift mode.
- Any arc away from zero slew and 10 fF of load. Each table is read at one
  point.
- The Liberty's pin capacitances, transition and capacitance limits,
  minimum pulse width and minimum period.
- The top's LEF in a chip floorplan or router, and DRC or LVS of either
  level's views. The SRAM cells stay empty in the top's GDS, as in the flow.
- The SDC copies source the sign-off command's SDC helper for the port
  budgets, and read only where it is installed.
