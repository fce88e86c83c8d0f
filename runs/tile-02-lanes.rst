Tile 02: lane count
===================

The plan sets the tile at about 32,000 cells and lets the lane count move
between 2 and 6 to get there. We synthesized the tile of commit 7f29523 with
each lane count (the same script and constraints, LANES given as a
parameter):

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area (um2)
     - Bank word (bits)
   * - 2
     - 28,469
     - 4,194
     - 33
   * - 3
     - 31,386
     - 4,707
     - 65
   * - 4
     - 36,857
     - 5,554
     - 97
   * - 5
     - 39,646
     - 6,092
     - 129
   * - 6
     - 42,131
     - 6,544
     - 161

Each lane costs about 2,700 cells. Three lanes come nearest 32,000, but the
requirements fix three 64-bit macros in every parked and context bank, and a
bank word of 128 bits or less leaves one of them unused. Five lanes are the
fewest whose word still needs the third macro, although it then holds only
the error bit; with six lanes it also holds 32 result bits. Of five and six,
five is nearer the planned size. We set LANES to 5: three cuckoo ways, the ECMP lane and the LAG
lane, and a 128-bit result.
