Partition clock tree
====================

The partition's trees were first built with the buffers that the tree builder
picks by itself, all RVT. On the placed partition at SS, with the clock wires
priced on M5, the core_clk tree came out at 250 to 262 ps of insertion, over
the 200 ps that the partition may take of the 650 ps budget. Trials on the
same placement with SLVT buffers only, and with SLVT restricted to the three
largest sizes, were compared by the builder's own figures.

.. list-table:: Trees on the placed partition at SS, before repair
   :header-rows: 1

   * - buffers
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - port_clk insertion (ps)
   * - builder's choice (RVT)
     - 250.3 to 261.6
     - 11.4
     - 215.0 to 222.9
   * - LVT, x4 to x24
     - 197.9 to 213.7
     - 15.8
     - 183.2 to 189.7
   * - SLVT, x4 to x24
     - 181.9 to 194.3
     - 12.4
     - 156.1 to 165.0
   * - SLVT, x12f, x16f and x24
     - 173.0 to 181.9
     - 8.9
     - 163.8 to 171.9

The last set was taken. Inverters added to it changed nothing. A slew target
of 60 ps instead of the builder's 37.5 ps made the tree slower, not faster.

Hold repair then ran at SS and FF. With a margin of 10 ps it inserted 2,909
buffers and raised utilization to 68.3%, above the 68% of the floorplan. Most
of the endpoints were scan inputs (SI) fed straight from the neighbouring
flop, whose hold slack lies between 5 and 10 ps. The margin was lowered to
5 ps, which still covers the 4 to 6 ps by which flat timing reads hold inside
a block worse than alone.

.. list-table:: Hold repair after the tree
   :header-rows: 1

   * - margin (ps)
     - endpoints repaired
     - hold buffers
     - utilization
   * - 0
     - 462
     - 1,517
     - 66.6%
   * - 5
     - 583
     - 1,649
     - 66.7%
   * - 10
     - 2,282
     - 2,909
     - 68.3%

After routing and extraction the trees read as follows (SS, mode otu4,
``reports/clock_tree_final_otu4_ss.tsv``)::

   osux_port  ss  core_clk  5740  157.6  169.2  11.6
   osux_port  ss  otu4_clk  2343  145.2  152.0  6.8

The tree report counts registers only, midway between their early and late
arrival. TT and the otu2 mode were timed after routing but not repaired
separately.
