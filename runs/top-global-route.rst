Top global route
================

The first global route of the top, on the 518.83 x 345.60 um floorplan with a
placement density of 0.70 and 25% of every layer kept back, overflowed by
6,232 tracks, 4,767 of them on M6, with 3.8% of the die above the capacity
that detailed routing can fill. The run was stopped there. The congestion
report put nearly all of it over the bank row, worst at its south end beside
the lowest partitions, and its nets were chains of repeaters from the decode
channels of one bank across the neighbouring banks to ``port_in`` and
``port_out``. The macros block M1 to M4, so M6 is the only layer that
crosses the bank row from west to east.

Layer settings were first tried alone, by global routing the same placement
without timing:

.. list-table:: Global route trials on one placement (total overflow)
   :header-rows: 1

   * - layers kept back
     - overflow
   * - 25% on M2 to M7
     - 7,985
   * - 25%, and a further cut on M6 over the bank row
     - 28,519
   * - 15% on M2 to M7
     - 758
   * - 25% on M2 to M5, 10% on M6 and M7
     - 16
   * - 25% on M2 to M5, 5% on M6 and M7
     - 16
   * - 20% on M2 to M5, 10% on M6 and M7
     - 13

M6 and M7 carry the long runs over the macros, where no pins or vias below
need the reserve, so 10% is kept back there. The row groups of each bank got
5.28 um gaps, which let M2 and M4 through the bank row where the first route
overflowed at the seams, and the die grew to 542.592 x 362.880 um. The slot
links moved to the north end of the bank row, which freed the south end of
the side strips for the buses of the lowest partitions and brought the links
nearer the ``queue_state`` tables.

.. list-table:: Top global routes after the tree (total overflow)
   :header-rows: 1

   * - change
     - first route
     - after repair
   * - first floorplan, density 0.70
     - 6,232
     - not reached
   * - gaps between row groups, 10% on M6 and M7
     - 209
     - not reached
   * - placement density 0.60
     - 169
     - 387
   * - slot links at the north end, hold margin 2 ps
     - 85
     - 80
   * - 20% on M2 to M5, hold margin 0
     - 62
     - 252
   * - macros on the M5 track grid
     - 62
     - 331

The residue lies at the pin edges of the bank macros, one to five tracks a
gcell. It was accepted, and detailed routing is judged by its own count of
violations.

Two runs stopped on repair, not on routing. repair_design on the global
routes of the top did not end: in one run it had buffered 239,283 nets after
45 minutes. Limits are now repaired after the tree only. Hold repair on the
global routes added 6,400 to 12,300 buffers, nearly all on scan inputs fed
straight from the previous flop, which meet hold by a few ps at FF. The top
therefore repairs hold without a margin.

The first detailed route left 7,770 violations after 15 rounds, 3,267 of them
metal spacing on M4, all at the pin edges of the bank macros in the middle of
the row. The SRAM pins are 24 nm squares on M4 at the west edge, 76 nm from
the macro's M4 obstruction, and the pair pitch of 26.44 um put each pair at
another phase of the 48 nm M5 track grid. The pairs whose pins lay within
8 nm of an M5 track carried the violations, those 16 to 32 nm off were clean.
A first correction put every pin on a track and made it worse, because that
is the bad phase. The pins now lie halfway between two tracks, with a bank
pair pitch of 26.448 um and a table channel of 6.504 um.

.. list-table:: Detailed routes of the top
   :header-rows: 1

   * - SRAM pins against the M5 tracks
     - global route overflow after repair
     - router violations
     - M4 metal spacing
   * - as placed (pair pitch 26.44 um)
     - 252
     - 7,770 after 15 rounds
     - 3,267
   * - on the tracks
     - 331
     - 14,805 after 12 rounds (stopped)
     - 9,424
   * - halfway between tracks
     - 125
     - 277 after 7 rounds
     - 22

The router stopped at 277 with the count no longer falling, so the top is
routed but not clean. Its extraction then refused the layout for 80 shorts,
and the top's routed timing in the reports is read on estimated wires. The
remaining violations were not analysed further.
