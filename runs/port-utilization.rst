Partition utilization after routing
===================================

The partition's core is sized so that the routed cells fill 68% of it
(*Hutch-OSUX floorplan*, section *Size*). The layout of commit e1648f9 routed
to 68.5%, after the scan skew mode of *Scan hold between the partition's two clock pins* added hold repair on
the paths between the partition's two clock pins. This record finds where
the cells grew between the scan netlist and the routed layout and takes the
partition back under 68% in its own flow, with the outline unchanged.

Where the cells grew
--------------------

``make cell-growth-osux_port`` sorts the cells of each stage by the step that
added them. On the layout of e1648f9, rebuilt from the committed files at
3 threads (``make synth-port``, ``make pnr-osux_port PNR_THREADS=3``) with the
same DEF files as the build of record:

.. list-table:: Cell area by kind (um2), layout of e1648f9
   :header-rows: 1

   * - stage
     - registers
     - logic
     - repair
     - port buffers
     - clock tree
     - hold buffers
     - taps
     - total
     - utilization
   * - synthesis
     - 2358.3
     - 768.0
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3126.3
     - \-
   * - scan swap
     - 2946.8
     - 768.0
     - \-
     - \-
     - \-
     - \-
     - 24.4
     - 3739.2
     - 60.7%
   * - detailed placement
     - 2946.8
     - 763.6
     - 104.3
     - 59.1
     - \-
     - \-
     - 24.4
     - 3898.2
     - 63.3%
   * - clock tree
     - 2946.8
     - 763.6
     - 104.4
     - 59.1
     - 84.3
     - 200.2
     - 24.4
     - 4182.7
     - 67.9%
   * - global route
     - 2946.8
     - 765.3
     - 110.4
     - 59.5
     - 84.3
     - 227.8
     - 24.4
     - 4218.5
     - 68.5%

Scan (the swap to ``SDFH``) adds 588.5 um2 and is in the sizing rule's 12%.
Repair and port buffers add 163 um2 at placement and the tree 84.3 um2
(316 buffers). The hold buffers are the rest: 2,416 after the tree and 363
more on the global routes, 2,779 in all and 227.8 um2, which is 3.7 points of
utilization. Every one of them is a ``BUFx2`` (1,592 after the tree) or a
``BUFx4`` (824), because the flow's bar on the platform's ``*xp*`` cells also
bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``.

``make hold-buffers-osux_port HOLD_STAGE=final`` sorts them by the loads
behind them (``scripts/hold_buffers.tcl``):

.. list-table:: Hold buffers by path class, routed partition
   :header-rows: 1

   * - class
     - e1648f9: buffers, um2, endpoints
     - this change: buffers, um2, endpoints
   * - shift paths between chain neighbours on different clock leaves
     - 967, 71.0, 967
     - 134, 7.8, 130
   * - from input ports (line and fabric data)
     - 971, 87.2, 396
     - 464, 40.3, 395
   * - crossings between the two trees, alone or with paths of one tree
     - 827, 68.4, 462
     - 1,664, 123.8, 1,937
   * - functional paths within one tree
     - 8, 0.6, 6
     - 5, 0.3, 5
   * - other scan paths (scan inputs through logic)
     - 6, 0.6, 3
     - 8, 0.6, 3
   * - all
     - 2,779, 227.8, 1,834
     - 2,275, 173.0, 2,470

No shift path between neighbours on one leaf needed a buffer, in either
layout. As stitched by location, neighbours share a leaf at only 1,613 of
8,069 links, and every other link carries the skew between two leaves.

Trials at the tree
------------------

Each trial ran the tree stage alone on the same detailed placement at
3 threads, with one setting changed by a scratch wrapper around
``scripts/scan_order_trial.tcl`` that is not committed (the chain order alone
is ``make scan-order-trial-osux_port``). The figures are the hold buffers after
the tree's repair and the utilization there.

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers
     - hold buffer area (um2)
     - utilization after the tree
   * - flow of e1648f9
     - 2,416
     - 200.2
     - 67.9%
   * - hold margin 0 instead of 5 ps
     - 2,501
     - 203.6
     - 67.9%
   * - without the scan skew mode
     - 1,667
     - 136.1
     - 66.7%
   * - delay cells allowed in hold repair
     - 1,604
     - 114.5
     - 66.5%
   * - chains ordered by clock leaf after the tree
     - 1,894
     - not read
     - 67.2%
   * - both
     - 1,065
     - 83.7
     - 65.9%

The 5 ps margin is not the cause: without it the repair inserted more
buffers, not fewer. The scan skew mode accounts for 749 buffers, but it
stands for a real skew at the top and stays. The causes that the flow can
remove are the plain buffers used as delay cells, and the chain order that
puts neighbours on different leaves.

Fix
---

Hold repair, at the tree and on the global routes, now unbars the RVT delay
cells ``HB1xp67`` to ``HB4xp67`` (``hold_buffers`` in the partition's
settings, ``repair_hold`` in ``flow/common/setup.tcl``) and bars them again
afterwards, so that no other step picks them. At FF an ``HB4xp67`` gives
about 34 ps against 13 ps for a ``BUFx2``, for 1.4 times the area. The delay
cells are slower still at SS, so hold padding with them costs more setup
slack than with buffers: with them and the new chain order alone, the worst
setup slack at SS fell from +72.2 to +44.9 ps (``u_eg_unpack/owed_q[3]`` to
``owed_q[4]``), and with the delay cells alone to +46.5 ps (the fabric input
``eg_data[123]`` into ``u_eg_unpack/in_data_q[123]``). Hold repair therefore
keeps 60 ps of setup slack in hand (``hold_setup_margin``), which costs
0.8 points of utilization and most of it on the crossings of the scan skew
mode, where the padding moves nearer the endpoints.

.. list-table:: Whole partition flow, routed
   :header-rows: 1

   * - flow
     - routed utilization
     - hold buffers
     - setup at SS (core_clk)
     - hold at FF
   * - e1648f9
     - 68.5%
     - 2,779
     - +72.2 ps
     - +4.4 ps
   * - delay cells
     - 67.0%
     - 2,088
     - +46.5 ps
     - +5.5 ps
   * - delay cells and chain order
     - 66.6%
     - 1,564
     - +44.9 ps
     - +9.2 ps
   * - delay cells, chain order and 60 ps of setup in hand
     - 67.4%
     - 2,275
     - +69.3 ps
     - +9.3 ps

Right after the tree, ``order_scan_chains_by_leaf`` (``flow/common/scan.tcl``)
orders each chain again: the flops are grouped by the net on their clock pin,
the groups are visited nearest first and the flops of each group likewise,
both improved by 2-opt, and the first and last flop of each chain keep their
places, so that no chain ends on a synchronizer's first stage. Repair
buffers and inverters that served only the old shift path are removed.

.. code-block:: text

   [flow] chain 0: 1169 flops, leaf changes 687 before and 43 after, 2231 um to 2559 um
   [flow] chain 1: 1170 flops, leaf changes 1037 before and 45 after, 2091 um to 3241 um
   [flow] chain 2: 2867 flops, leaf changes 2545 before and 114 after, 5582 um to 9624 um
   [flow] chain 3: 2867 flops, leaf changes 2187 before and 107 after, 5846 um to 8075 um

The chain wires grow by about 7,750 um (Manhattan distance between neighbours),
about 7% of the partition's wire, and the global routes still end with no
overflow.

Figures before and after
------------------------

Both layouts built by ``make synth-port`` and ``make pnr-osux_port
PNR_THREADS=3``, the first on the flow of e1648f9 (the same DEF files as the
main build), the second on commit 83c73c7. The other rows of the table above
were built the same way with the setting named. Slack is the flow's, extracted
after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - e1648f9
     - this change
   * - routed utilization (cells and taps, no fillers)
     - 68.5% (4,218.5 um2)
     - 67.4% (4,156.2 um2)
   * - cells after routing
     - 20,606
     - 20,057
   * - hold buffers (tree, global routes)
     - 2,416 and 363
     - 1,851 and 424
   * - setup WNS at SS (otu4 core_clk, otu4_clk, scan_clk)
     - +72.2 ps, +255.2 ps, +3,622.6 ps
     - +69.3 ps, +230.2 ps, +3,703.4 ps
   * - hold WNS at FF (otu4 core_clk, otu4_clk, scan_clk)
     - +5.6 ps, +4.4 ps, +5.6 ps
     - +9.6 ps, +9.3 ps, +9.3 ps
   * - hold WNS at SS (otu4 core_clk)
     - +13.9 ps
     - +34.3 ps
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - scan shift, routed netlist (``run_scan_sim.sh port``, zero delay)
     - 4 of 4 chains
     - 4 of 4 chains

``signoff run signoff/osux_port.toml --only routing,timing,layout,placement
-j 3 --out build/signoff/port-util`` on this layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  routing      6 of 6 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 875 s
   PASS  parasitics   3 of 3 items passed, 875 s
   PASS  corners      14 of 14 items passed, 876 s
   PASS  slack        51 of 51 items passed, 877 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  exceptions   3 of 3 items passed, 1771 s
   PASS  clocks       21 of 21 items passed, 1771 s
   PASS  constrained  26 of 26 items passed, 1771 s
   PASS  sdc          30 of 30 items passed, 1773 s
   SIGNOFF PARTIAL osux_port (not signed off): 13 passed; not applicable: macros, antenna

Sign-off reads setup +69.8 ps and hold +4.6 ps, against +77.2 ps and
+5.4 ps in the whole run on e1648f9 (runs/signoff.csv), and a wire length of
135,230 um against 129,341 um. The same groups also passed on the layout
without the setup margin (setup +48.8 ps, hold +4.0 ps). Sign-off's hold
slack is lower than the flow's +9.3 ps, as it was before.

``make equiv-routed-port`` proves the routed netlist equal to the RTL
(scan_en held at 0, scan outputs removed), in 7 s.

The floorplan check now reads the routed DEF as well (``make check``). It
fails on the layout of e1648f9:

.. code-block:: text

   FAIL routed_utilization: routed cells and taps 4219 um2 over 6162 um2: 68.5%, at most 68% (final.def)

and passes on this one at 67.4%. ``make bad-inputs`` adds 1,200 delay cells to
the routed partition and sees it fail at 68.6%.

Not run
-------

The top was not rebuilt on the new partition views, so flat timing of both
levels, the top's sign-off and the top's scan shift through the new
partition are not read for this change. The partition's whole sign-off run
was not run on this layout.
