SRAM clock gates
================

Cause
-----

The power check of the top's whole run on the layout of commit e1648f9 gave
936 mW with the partitions, 474 mW of it in the 64 bank macros. The macros'
Liberty charges 1.345 pJ on every edge of rclk and wclk, enabled or not, and
the wrappers ``sram_2p_128x64`` and ``sram_1p_256x32`` clocked the macros
freely, so each bank macro drew 7.27 mW of clock-pin energy in every cycle.
The plan estimated 2 mW a macro. The ir check then adds the locked
``power.macro_mw`` to each instance (2 mW for a 128x64, 1 mW for a 256x32),
so its bank macros were taken at 9.46 mW each (ir/VDD.tcl of that run).

Change tried
------------

Each wrapper clocks its macro through one clock gate for each clock pin,
enabled by that port's read, write or chip enable (156 gates), with the test
enable held low, since no register sits behind them. The macro models already
do nothing on an edge with the enable low, and the bench passed 10 of 10 runs
on the changed RTL (``make sim``). An independent review of the change before
its layout, with cases replayed on the e1648f9 clock tree, found that an
ICGx1 driving the 25 fF macro clock pin takes 193.7 ps at SS where the leaf
buffer took 35.4 ps, which would break the 120 ps core_clk skew, setup from
the macros and the slew limit. The flow therefore takes each gate's clock pin
off before the tree, then sizes the gate to ICGx8DC, places it at its
macro's clock pin and feeds it from the net above the nearest register leaf.
The flow refuses an SRAM clocked through a buffer, which could hide a gate.

The change was laid out on the side branch ``exp-gate-b`` (layout from commit
1c6e5be; the review rows for the specification's design review follow in
2b5d0f3), not on main. Only the top was rebuilt; the partition is
unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - grid (pitch in um)
     - hold buffers (tree, global route)
     - overflow
     - router violations
   * - ICGx1 where placed (30 to 85 um from the pin)
     - M5 and M6 5.4, M7 10.8, M8 and M9 10.8, SRAM M5 1.44
     - 3,780 (hold -149.6 ps at macro inputs before repair, -98.7 ps left after it), not read
     - 8
     - not routed
   * - ICGx1 at the pin
     - the same
     - 296, 9,092
     - 3
     - not routed
   * - ICGx8DC at the pin
     - the same
     - 3,817, 8,196
     - 11
     - not routed
   * - ICGx8DC at the pin
     - M5 10.8, M6 5.4, M7 10.8, M8 and M9 10.8, SRAM M5 2.88
     - not read
     - 2
     - 558
   * - ICGx8DC at the pin
     - the same with SRAM M5 1.44
     - not read
     - 2
     - 513
   * - ICGx8DC at the pin (1c6e5be)
     - as committed (M5 and M6 10.8, M7 21.6, M8 and M9 43.2, SRAM M5 2.88)
     - not read
     - 1
     - 0

The layout of e1648f9 had 3,463 hold buffers after the tree and 8,292 at the
global routes. On the denser grids the router stopped after four rounds with
violations it cannot move, most of them end-of-line keep-out on M5 and M2
and shorts on M6 beside the straps; those two grids were allowed two tracks of
overflow for this trial only. On the committed grid the gated top routes
clean, and the flow's extracted timing after its ECO stage reads setup
+46.8 ps at SS and hold +0.1 ps at FF (205,587 cells, 23.7%).

Static IR drop estimate
-----------------------

``make ir-estimate-osux_top`` (the flow's grid analyzer at TT, timer's
default activities, fed over the whole top layer; not a check) on the routed
layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD (%)
     - VSS (%)
   * - e1648f9 (free-running SRAM clocks)
     - 8.47
     - 7.00
   * - 1c6e5be (SRAM clock gates, same grid)
     - 4.80
     - 4.48
   * - e1648f9 with M5 and M6 at 5.4, M7 at 10.8, M8 and M9 at 10.8 (built in place, not routed)
     - 1.35
     - 2.38
   * - 1c6e5be with the same grid (built in place, not routed)
     - 1.09
     - 1.88

Sign-off read 2.2 times the estimate on the e1648f9 layout, which would put
the gated layout near 10% against the top's 2.4%, so the gates alone do not
close the drop. With the denser grid as well, the same ratio gives about 2.4%
on VDD and 4.1% on VSS, with the worst VSS node at a clock-tree buffer at
(306.5, 205.2) um, and that grid does not yet route.

Not run
-------

On the gated layout no sign-off check was run (power, ir, timing, gate-level
bench, equivalence), nor flat timing, scan shift or the own clock-tree
report. The change is therefore not on main, and the RTL on main is
unchanged.

Later
-----

The side branch did not survive. The gates were written again on main in
commit f100b15 with the same structure and the same flow steps, and checked
there: the bench on the RTL (10 of 10), the synthesized and routed top's
equivalence, sign-off's structure and crossings checks, scan shift through
every chain, flat timing and the clock trees across the hierarchy
(*Static IR drop at the top: clock gates and a grid sized for the current*, *Flat timing of both levels*). The gate-level bench was not run
on the gated layout.
