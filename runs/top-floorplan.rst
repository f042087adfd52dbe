Top floorplan at 3:2
====================

The placed top was 542.16 x 282.96 um, 1.92:1, because its height was four
partitions and five channels, and a partition is only 58.32 um high at a
crossing depth of 13. The partition columns now stack from the north edge
with channels of at most 12 um, the rest of each column holds top logic, and
the die is sized from what the middle must hold. With two rows of tables the
middle needs 341.4 um of height and the width then follows from the aspect.

The new floorplan at first stopped in the power grid (PDN-0233): one bank
macro, 8.36 um wide, fell between two M5 straps of the 10.8 um pitch and got
no connection to its M4 supply pins. Each SRAM now has M5 straps of its own
in its macro grid, at a pitch of 2.88 um, joined to M4 below and M6 above.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - die (um)
     - 542.16 x 282.96
     - 518.83 x 345.60
   * - aspect
     - 1.92:1
     - 1.50:1
   * - channels beside and between partitions (um)
     - 11.66
     - 11.664 and 10.8
   * - rows of tables
     - 1
     - 2
   * - top logic below each column (um)
     - none
     - 69.1
   * - placed utilization outside macros and keep-out
     - 29.4%
     - 22.7%
   * - placed core_clk WNS, otu4, SS
     - -8.0 ps
     - -5.1 ps

The floorplan check passed all 13 items on the placed layout. Its partition
item counts the channels between partitions, to the north edge and to the
side edges, and requires cells in the part of a column below the partitions
when that part is wider than a channel.

This layout was later made 542.592 x 362.880 um by the gaps between row
groups of the banks (see *Top global route*). The keep-out and the banks
follow the die in every version.
