Scan hold between the partition's two clock pins
=================================================

Flat timing of the routed top (*Flat timing of both levels*, section *Routed top on
the merged RTL*) missed hold in scan mode at FF inside the partitions, and
the miss was the one open item of flat timing. This record follows it from
the rebuilt layout of commit d258b3b to the fix of commit e1648f9.

Cause
-----

The layouts of commit d258b3b were rebuilt from the committed files
(``make synth``, ``make pnr-osux_port``, ``make pnr-osux_top``, 8 threads) and
gave the same figures as before: partition 19,837 cells at 67.2%, top
207,906 cells, setup +48.9 ps at SS and hold +7.3 ps at FF in the flow's
extracted timing. ``make build/flat/pnr/scan_ff.tsv`` then read, at scan FF:

.. code-block:: text

   scan  ff  inside  >300  0.0  0  -26.0  -2627.0  334
   scan  ff  across  >300  0.0  0   -8.6     -9.4    2
   scan  ff     top  >300  0.0  0    7.3      0.0    0

The worst path runs from ``u_port3/u_full_drop_sync/src_code_q[2]`` on the
port tree into ``u_port3/u_full_drop_sync/u_sync/stage1_q[2]`` on the core
tree. The top brings scan_clk to ``u_port3/port_clk`` through the port clock
multiplexer at about 203 ps and to ``u_port3/core_clk`` through the core_clk
tree at about 250 ps; inside, the port tree adds 82 ps and the core tree
105 ps, so the capturing register is clocked 70 ps after the launching one
(356.1 against 285.7 ps). In the partition's own scan constraints both pins
switch at the same time, as the specification's scan clocking section says,
so its own timing could not see the 47 ps between the pins. The two across
paths run from the top's scan inputs into the first register of a
partition's chain.

Fix
---

The partition's flow now repairs, after the tree and on the global routes,
against one more mode that sign-off never reads: a copy of its scan
constraints with a clock on each pin (same period and edges), 60 ps more
hold uncertainty on the paths between the two clocks, and of the ports only
the scan inputs, which may change 20 ps before the mean clock arrival
(``derive_sdc_scan_skew`` in the partition's settings). The top's repairs
now also see otu2, because with the new partition views the otu2 port
budgets of the top missed hold by 0.4 ps at FF on ``tx6_data[73]`` after the
ECO, and by up to 2.9 ps on 41 endpoints after the tree, where no repair
looked.

The copy was checked on both partitions with the copy's constraints alone
(one session at FF with the partition's SPEF): between the two clocks, hold
was -60.4 ps (port to core) and -31.8 ps (core to port) on the old partition,
and +9.7 ps and +17.0 ps on the first partition built with the copy; within
each clock +5.3 to +5.8 ps on both.

Figures before and after
------------------------

Layouts of commit e1648f9, built by ``make pnr-osux_port pnr-osux_top`` at
8 threads into ``build/pnr`` (figures from that build, and from a build of
the same files into a separate folder, which gave the same partition):

.. list-table::
   :header-rows: 1

   * - figure
     - d258b3b
     - e1648f9
   * - partition hold buffers (tree, global routes)
     - 1,657 and 346
     - 2,416 and 354
   * - partition cells, routed utilization
     - 19,837, 67.2%
     - 20,606, 68.5%
   * - partition setup and hold, flow, extracted (SS, FF)
     - +70.5 ps, +5.3 ps
     - +72.2 ps, +4.4 ps
   * - partition setup and hold, sign-off whole run
     - +71.4 ps, +5.0 ps
     - +77.2 ps, +5.4 ps (SIGNOFF PASS, runs/signoff.csv)
   * - flat timing, scan FF, inside / across / top
     - -26.0 / -8.6 / +7.3 ps
     - +5.6 / +3.3 / +1.5 ps
   * - flat timing, functional modes
     - met
     - met (setup at SS at least +32.4 ps, hold at FF at least +5.4 ps)
   * - core_clk across the hierarchy, SS
     - 316.8 to 356.0 ps, 39.2 ps
     - 308.2 to 348.0 ps, 39.9 ps

The flat figures of e1648f9 come from ``make -j 3 flat-timing flat-clock``
on the build of record (``build/flat/pnr/summary.txt``); a build of the same
files at 4 and 6 threads in a separate folder gave the same DEF files and the
same flat figures. The build of record also passes ``make scan-sim`` (4 of 4
and 40 of 40 chains), ``make equiv-routed-port`` and
``make equiv-routed-top``.

The partition's routed utilization rises 1.3 points, 0.5 over the 68% for
which it was sized; its placed utilization, which the floorplan check
holds to 68%, stays at 63.3%.
