Hold buffers of the top by path class
=====================================

The routed top of commit e1648f9 carries 11,586 hold buffers, 3,294 from the
repair after the clock tree and 8,292 from the repair on the global routes,
and the ECO stage adds none. This record sorts them by the paths they pad and
measures whether ordering the scan chains by clock leaf after the tree pays
at the top, as it did in the partition (*Partition utilization after routing*).

Classes
-------

``scripts/hold_buffers.tcl`` reads a stage's database and takes every cell
that hold repair inserted (the repair names them ``hold<N>``). It follows
each one forward through further hold buffers to the loads it feeds and
sorts it by them:

.. list-table::
   :header-rows: 1

   * - class
     - loads
   * - scan shift, same or other leaf
     - ``SI`` of a scan flop whose shift path starts at the flop before it on the chain, seen back through repair buffers and inverters, on the same or another clock leaf
   * - scan input, scan enable, other scan
     - ``SI`` fed from a scan input port, ``SE``, ``SI`` fed through other logic
   * - functional
     - a data pin of a register, an SRAM or a partition whose fan-in registers are all on its own clock tree
   * - crossing
     - the same, with no fan-in register on the load's tree
   * - functional and crossing
     - the same, with fan-in registers on its tree and on others
   * - input port, output port
     - loads whose fan-in holds only input ports, and top output ports

The tree of a register is the port or cell found by tracing its clock pin
back through buffers, inverters and clock gates (``clock_root`` in
``flow/common/scan.tcl``). A partition pin takes ``port_clk`` for the line
pins (``rx_*``, ``tx_*``) and ``core_clk`` for the rest.

RECORD below stands for the build of record of e1648f9 (the folder that
``make synth pnr`` filled, see *Scan hold between the partition's two clock pins*), which these runs only
read. The classes come from its stages by
``make hold-buffers-osux_top HOLD_FROM=RECORD/pnr HOLD_STAGE=<stage>``,
a few seconds a stage. The buffers added on the global routes are those of
``8_global_route`` whose names ``7_clock_tree`` does not have.

.. list-table:: Hold buffers of the top, layout of e1648f9
   :header-rows: 1

   * - class
     - after the tree
     - added on the global routes
     - at the global routes (um2)
     - endpoints
   * - output port (partition ``tx_*`` to the top's ``tx*`` ports)
     - 1,133
     - 4,280
     - 5,413 (436.8)
     - 1,389
   * - input port (top ``rx*`` ports to the partitions' ``rx_*``)
     - 898
     - 1,168
     - 2,066 (171.8)
     - 911
   * - functional
     - 833
     - 1,301
     - 2,134 (172.5)
     - 1,199
   * - scan shift between chain neighbours, other leaf
     - 414
     - 1,399
     - 1,813 (145.4)
     - 1,125
   * - scan shift between chain neighbours, same leaf
     - 0
     - 0
     - 0
     - 0
   * - functional and crossing, crossing
     - 9
     - 142
     - 151 (12.0)
     - 78
   * - scan enable, and input port with scan enable
     - 7
     - 2
     - 9 (0.6)
     - 1
   * - all
     - 3,294
     - 8,292
     - 11,586 (939.2)
     - 4,703

Most of the top's hold buffers pad the line ports. A ``tx*_data`` output is
launched in a partition on its ``port_clk`` pin, which the tree of the port
clock multiplexer reaches at about 173 ps at FF, while the output budget
counts from the mean arrival of the top's own registers of that clock, the
multiplexer's synchronizers, which the tree delays to about 330 ps to meet
the partitions' registers. Each bit then needs about 25 ps of padding,
three or four buffers (``tx0_data[9]``: three ``BUFx4``, +42.7 ps at FF after
repair, ``timing_final_otu4_ff.rpt``). Scan shift paths take 1,813 buffers,
16% of the count (18 of them also pad a functional load), and no shift path
between neighbours on one leaf needed a buffer.

Chains ordered by clock leaf
----------------------------

``order_scan_chains_by_leaf`` (``flow/common/scan.tcl``) re-stitches each
chain once the tree stands, as described in the partition's record. At the
top it is measured on a copy of the build of record's detailed placement, running
the top's own tree stage with and without the call hooked in after
``clock_tree_synthesis`` (``scripts/scan_order_trial.tcl``):

.. code-block:: text

   make scan-order-trial-osux_top TRIAL_FROM=RECORD/pnr TRIAL_ORDER=0 PNR_THREADS=2
   make scan-order-trial-osux_top TRIAL_FROM=RECORD/pnr TRIAL_ORDER=1 PNR_THREADS=2

Both runs of the tree stage gave the build of record's figures where they should:
without the reorder the stage reproduced ``7_clock_tree`` of the build of record
(199,526 cells, 3,294 hold buffers). The top's own ``global_route.tcl`` was
then run on each trial's tree stage at 3 threads, and the run without the
reorder again gave the build of record's ``8_global_route`` (207,810 cells,
11,586 hold buffers). Detailed routing, the ECO and extracted timing were not
run on either.

.. code-block:: text

   [flow] chain 0: 3927 flops, leaf changes 1766 before and 94 after, 13959 um to 4957 um
   [flow] chain 1: 3928 flops, leaf changes 1676 before and 101 after, 13863 um to 5370 um
   ...
   [flow] chain 6: 3928 flops, leaf changes 1554 before and 99 after, 13844 um to 5330 um
   [flow] chain 7: 92 flops, leaf changes 16 before and 4 after, 199 um to 138 um

Over the eight chains the leaf changes fall from 10,841 to 708. Unlike in the
partition, the chain wires get shorter, from about 98,000 um to 38,000 um
(Manhattan distance between neighbours), because the top's serpentine runs
over bands of 10.8 um across the whole width of a chain.

.. list-table:: Top tree and global route stages with and without the reorder
   :header-rows: 1

   * - figure
     - as stitched
     - ordered by leaf
   * - hold buffers after the tree (repair_timing -hold)
     - 3,294
     - 2,952
   * - of them on shift paths
     - 414
     - 20
   * - hold buffers added on the global routes
     - 8,292
     - 7,540
   * - hold buffers at the global routes, all
     - 11,586 (939.2 um2)
     - 10,492 (841.4 um2)
   * - of them on shift paths
     - 1,813
     - 166
   * - of them on output ports, input ports, functional paths
     - 5,413, 2,066, 2,134
     - 6,279, 1,023, 2,851
   * - cells, cell area at the global routes
     - 207,810, 26,110.8 um2 (23.6%)
     - 203,354, 25,769.4 um2 (23.3%)
   * - global route overflow after repair, before the second route
     - 1 track
     - 0
   * - setup and hold after the repair on the global routes (estimated wires)
     - +35.8 ps, +8.4 ps
     - +30.3 ps, +6.4 ps

The reorder takes 1,647 buffers off the shift paths, and the top ends with
1,094 hold buffers and 4,456 cells fewer (341 um2, 1.3% of the cell area),
since repair buffers that served only the old shift paths go too. The other
classes move by several hundred buffers each way, which is the hold repair's
own spread between two netlists rather than an effect of the chain order.
The reorder therefore pays, though by far less than a fix of the line port
budgets would: the output and input ports carry 7,479 of the 11,586 buffers.

The reordered chains shift correctly: the scan shift simulation at zero delay
on the trial's tree-stage netlist with the build of record's partition netlist
passed 40 of 40 chains:

.. code-block:: text

   SCAN_SIM_OUT=build/scan_sim_trial scripts/scan_sim/run_scan_sim.sh top top-order1 \
     RECORD/pnr/osux_port/final.v build/trial/order1/osux_top/7_clock_tree.v \
     RECORD/pnr/osux_top/reports/scan_chains.tsv
   check_shift: 40 chains, 4360 shift cycles, 40 follow as expected, 0 do not
   SCANSIM top-order1: PASS

Call for the top
----------------

The top's tree stage already reads ``flow/common/scan.tcl``. The reorder
needs one line in ``flow/osux_top/clock_tree.tcl``, directly after the
``clock_tree_synthesis`` line, where the trials put it::

   order_scan_chains_by_leaf $report_dir/scan_order.tsv

Not run
-------

The reorder was not run through the top's detailed route, ECO and extracted
timing, so router violations, extracted setup and hold, flat timing and the
top's sign-off are not read for it. The scan shift simulation ran at zero
delay on the tree-stage netlist, not on a routed one. The power of the
buffers and inverters was not read again.
