Partition, first routed sign-off groups
=======================================

The routed partition was first judged by the sign-off groups slack,
electrical, placement, routing and clocks. Placement, routing and clocks
passed. Two groups failed:

.. code-block:: text

   fail slew/otu4/SS: 12 pins over; worst rebuffer2366/A 0.3621 ns (at most 0.32)
   fail hold/scan/FF: -0.002035 ns (at least 0), scan_in[1] to u_ig_fifo/g_word[1].word_q[28]$_DFF_P_/SI

The slew misses were the eleven loads of one INVx1 that timing repair had
put on a long net. The flow's own extraction had read that net within the
limit, because the technology LEF gives the cuts no resistance and the flow
had not set any, while sign-off uses the platform's values per via. The hold
miss was on a scan input. Hold had been repaired in mode otu4 only, where the
scan inputs carry no hold check, so the scan-mode paths from ``scan_in`` were
never repaired.

Three changes went into the next run. Repairs after the tree now see modes
otu4 and scan at SS and FF together, as four scenes. repair_design keeps a
20% margin on slew and capacitance limits. The flow's extraction gives each
cut layer the platform's resistance before it extracts.

.. list-table:: Sign-off figures of the two runs
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - slew pins over the limit (SS)
     - 12
     - 0
   * - setup slack (ns)
     - 0.059
     - 0.070
   * - hold slack (ns)
     - -0.002 (scan, FF)
     - 0.005 (FF)
   * - cell area (um2)
     - 4,114.7
     - 4,116.1
   * - clock latency / skew (ns)
     - not kept
     - 0.165 / 0.024

The second run ended with ``SIGNOFF PARTIAL`` and all five groups passed. A
third run on the layout of the restructured global route stage (repairs
outside an incremental route, then a second global route) passed all five
groups again, with 71.4 ps of setup slack and 5.0 ps of hold slack. The flow's
own report read the hold slack at FF as 2.4 ps, on the port clock.
Each run took 6.5 to 7.5 minutes, most of it in the clocks group. The other
sign-off groups (drc, lvs, power, ir, antenna and the rest) were not run.
