Top scan chains by clock tree
=============================

The placed top had one failing ``pclk`` path in the functional modes, by
-432.7 ps. The ``pclk`` tree holds 92 scan flops, too few for the share of a
chain, so they had been appended to the shortest core_clk chain behind a
lockup latch clocked by the last core_clk flop. With ``scan_en`` held low the
path from that latch into the first ``pclk`` flop's SI pin is still timed,
as a core_clk to ``pclk`` path.

Chain 7 now serves the ``pclk`` tree alone, and chains 0 to 6 share the
core_clk flops. No chain crosses between trees, so no lockup latch is left.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - chains on core_clk
     - 8, one of them joined to ``pclk``
     - 7 (0 to 6)
   * - flops per core_clk chain
     - 2713 to 2805
     - 3101 to 3102
   * - chain 7
     - core_clk
     - ``pclk``, 92 flops
   * - lockup latches
     - 1
     - 0
   * - placed ``pclk`` WNS, otu4, SS
     - -432.7 ps
     - +4024.9 ps

The longest chain grows by 297 flops, which lengthens the shift by about
11%. The floorplan check traced every chain from ``scan_in`` to
``scan_out`` and found each on one tree. The chains were not flushed in
simulation.
