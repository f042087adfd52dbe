Top clock tree and the SRAM clock pins
======================================

The top's tree is built with the partition's buffers (SLVT ``BUFx12f``,
``BUFx16f``, ``BUFx24``) and a skew limit of 60 ps. The tree builder would put
the SRAMs and the partitions on one macro tree, so the 92 SRAMs are taken off
before the tree is built and put back on the register tree after it. Three
ways of putting them back were tried on the same placement, judged by the
arrival at SS with placement estimates.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - top registers (ps)
     - SRAM pins (ps)
     - worst leaf slew
   * - on the nearest register leaf, at most 8 a leaf
     - 340 to 444
     - 355 to 417
     - 183 ps at a register next to the banks
   * - a ``BUFx4`` leaf for each SRAM, fed from the net above its nearest leaf
     - 340 to 360
     - 380 to 413
     - 141 ps at the SRAM pins
   * - the same with ``BUFx16f``
     - 340 to 360
     - 354 to 374
     - within the tree's own

The SRAM clock pins load 25 fF each (the Liberty's unit is pF), as much as
50 flops, which the first two ways had not allowed for. The third is kept:
every SRAM gets a leaf-sized buffer of its own, hung from the net that feeds
the nearest register leaf, so it arrives with the registers.

The partitions' core_clk pins arrive about 150 ps before the top's
registers, which matches the insertion in their timing views (127 to 166 ps
at SS), so the tree builder balances the partitions by the views without help.

The first top tree was followed by a setup repair that resized 123,051 cells
for a miss of 2,890 ps in scan mode. The scan constraints bound ``scan_en``
into the 100G clock gates by 1144.8 ps, less than the 3200 ps input delay of
the port alone, so no layout can meet that check. Repair sessions leave that
one check out, and the timing reports, which read the constraints unchanged,
still show it. The constraint itself is not changed here.
