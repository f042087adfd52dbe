Top routed clean
================

The routed top had 125 tracks of global-route overflow and stopped detailed
routing at 277 violations. Both were mapped on the layout against the macro
outlines before anything was changed.

The router's markers fell into two groups. 124 of them (38 each on M1, M2 and
M3, and 10 on M4 at the tables) lay on the seams between neighbouring macro
pairs, between the obstructions of two macros. The pairs stood 8 nm apart,
because the pair pitch was rounded to the 48 nm track pitch and the backs
took what was left. That is below the 18 nm spacing of M1 to M3, and the
tables' M4 obstruction is one wide shape, which needs 72 nm. The pair pitches
now leave at least 0.1 um between backs (0.104 um on the grid), and the pins
stay on their track phase.

Nearly all of the rest (M6 shorts, V4 to V6 cut spacing, end-of-line rules)
sat within a micron of the pin edges of the banks in the middle of row
group 1, where the global route overflowed. The overflowing edges were
horizontal, and the nets on them were chains of repair buffers from one
decode channel to the next, across four macros. A count of the global-route
guides crossing the bank row showed M6 used to 85 to 100% of its capacity
over the whole row, not only at the hot spot::

   cut x=279, y 120 to 125:  M2 0  M4 0  M6 53   (about 66 tracks kept)
   cut x=279, y 125 to 130:  M2 0  M4 0  M6 70
   cut x=279, y 110 to 115:  M2 70 M4 48 M6 51   (the gap between groups)

So the fix had to add horizontal capacity across the row. The row-group gap
went from 5.28 to 9.6 um. The taller bank stack made two rows of tables
taller than the die, so the floorplan now takes one row of 24 tables, and
the die went from 542.592 x 362.880 to 548.640 x 362.880 um.

Each idea was judged at global route. Rows that start from the same clock
tree share one placement; the others were placed again.

.. list-table:: Global route overflow (tracks)
   :header-rows: 1

   * - change
     - first route
     - after repair
   * - as committed (gap 5.28 um, 20% of M2 to M5 and 10% of M6 and M7 kept)
     - 99
     - 125
   * - gap 7.44 um, back gap, one row of tables
     - 74
     - 1,005
   * - gap 9.6 um, back gap, one row of tables
     - 10
     - 22
   * - gap 11.76 um
     - 79
     - 92
   * - gap 9.6 um with the gaps closed to cells
     - 2,640 (stopped)
     - \-
   * - gap 9.6 um, M6 straps at 21.6 um, 15% of M2 to M5
     - 163
     - 165
   * - gap 9.6 um, hold repair on failing ends only (957 buffers for 8,309)
     - 10
     - 22
   * - gap 9.6 um, 5% of M6 and M7
     - 10
     - 22
   * - gap 9.6 um, 15% of M2 to M5
     - 12
     - 9
   * - gap 9.6 um, 10% of M2 to M5
     - 10
     - 4
   * - gap 9.6 um, 10% of M2 to M5, none of M6 and M7
     - 1
     - 0

Closing the gaps to cells moved the decode logic into the channels and
overflowed at their mouths, so cells in the gaps are needed. A wider gap or a
sparser M6 grid changed the placement more than the capacity. The last
tracks were a rounding effect: a gcell is 0.57 um and holds 8 or 9 tracks of
M6, so keeping back 5 or 10% costs a whole track in every gcell, and the
hot edges wanted exactly that track. M6 and M7 now keep nothing back, and M2
to M5 keep 10%.

The router's report after repair was stale in one run: when the second global
route stores no marker, the router writes the first route's markers into its
report. The global route stage now deletes those markers before the second
route and writes the overflow to ``reports/overflow.txt``, and detailed
routing starts only if that is 0. The gate was run on the 9.6 um placement
with the old layer shares and stopped it (22 tracks, exit 1); with the
committed settings it reads 0.

With these settings the top routed clean. The router reached 0 violations in
its own rounds, and extraction then ran on the routed top for the first time,
so every routed timing figure below is extracted.

.. list-table:: The top before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - die (um)
     - 542.592 x 362.880
     - 548.640 x 362.880
   * - cells after routing, utilization
     - 186,595, 20.8%
     - 190,670, 21.2%
   * - global route overflow after repair (tracks)
     - 125
     - 0
   * - router violations
     - 277
     - 0
   * - routed timing read on
     - estimated wires
     - extraction, each mode and corner
   * - core_clk setup, otu4, SS (ps)
     - -65.9
     - -33.4 (107 ends, TNS -1,266.8)
   * - core_clk hold, otu4, FF (ps)
     - 3.4
     - 6.1
   * - scan_clk hold, scan, FF (ps)
     - -6.6
     - 6.1
   * - flat core_clk skew at SS (ps)
     - 53.4
     - 49.8

The ECO stage first repaired hold at every end that met it narrowly, as the
other stages do. That put 130 buffers into full gcells, 2,314 nets lost
their wires, and the incremental route stopped at 147 markers where more nets
met than the gcells had tracks, which the extraction refused (50 faults).
Hold in the ECO now goes to failing ends only. On this layout no end
failed, setup repair resized 8 cells, 22 nets were routed again, and the
route stayed at 0 violations::

   [flow] routed: setup -37.3 ps, hold 6.1 ps, setup tns -1271.0 ps
   [flow] 0 cells added, 8 changed or moved, wires of 22 nets taken up
   [flow] 0 router violations after the incremental route
   [flow] after the patch: setup -33.4 ps, hold 6.1 ps, setup tns -1266.8 ps

The remaining setup misses end at the write pins of the slot links and are
left to the new netlist. The last ECO run also called a mending step of the
router after the incremental route; it found nothing to mend and was taken
out, and the script without it gave the same figures on the same database. The detailed route of this run was started by an
interim version of the overflow gate, which read the stale report; the
router's own table for that route reads 0 tracks. Nothing here checked IR
drop, the GDS or LVS.
