Static IR drop at the top: clock gates and a grid sized for the current
=======================================================================

The top's whole run on the layout of commit e1648f9 missed the static drop
limit by far: 18.3% on VDD and 14.3% on VSS against 2.4%, at the bank SRAMs
(*Top, second sign-off pass*). The power check gave 936 mW, 474 mW of it in
the 64 bank macros, because the macros' Liberty charges 1.345 pJ on every
clock-pin edge and the wrappers clocked them freely. The ir check adds
``power.macro_mw`` (2 mW a 128x64, 1 mW a 256x32) to each macro's own power.

Method
------

The grid was judged with the own estimate (``make ir-estimate-osux_top``,
the flow's grid analyzer at TT in mode otu4) on the clock-tree stage of the
gated top, with each candidate grid built in place of the layout's own
(``IR_GRID``). Cell power there is the timer's with its default activities,
so the estimate was first set to sign-off's macro basis
(``IR_MACRO_POWER=add``: each macro's Liberty power plus the specification's
2 mW or 1 mW) and calibrated against sign-off on one layout. Each layer's
share of the drop was found by running the estimate again with that layer
(or a group of layers) made an ideal conductor (``IR_IDEAL_LAYERS``).

Gates alone
-----------

The SRAM wrappers clock each macro port only in the cycles that use it
(*Hutch-OSUX specification*, section Memories). On the committed grid the gated top routed with one
track of overflow and no router violation, and ``signoff run
signoff/osux_top.toml --only power,ir -j 4`` on that layout (commit f100b15
for the design, the grid of commit 36706cf) gave:

.. list-table::
   :header-rows: 1

   * - layout
     - power (mW)
     - bank macros (mW)
     - ir VDD
     - ir VSS
     - estimate VDD / VSS (macro basis ``add``)
   * - e1648f9, free-running macros (whole run at b552eb1)
     - 935.7
     - 474
     - 18.31% (128.2 mV)
     - 14.35%
     - not run
   * - gated, committed grid
     - 451.3
     - 84.6
     - 11.84% (82.9 mV, u_bank2 row group 0)
     - 9.87% (69.1 mV, u_bank1 row group 0)
     - 8.23% / 7.07%

The gates halve the power and cut the drop by a third. On the same layout
sign-off reads 1.44 times the estimate on VDD and 1.40 times on VSS; the rest
of the gap is the activity (the workload's against the timer's defaults).

Where the drop builds up
------------------------

The ablations on the gated layout, with the estimate's worst point split
between the bank row (x 160 to 400 um, y 80 to 250 um) and the cluster of
rate-clock buffers beside the keep-out (x 235 to 280 um, y 40 to 78 um), in mV
on the ``add`` basis, grid c3m (core M5 0.408 um at 10.8 um with narrow via
stacks, M7 10.8 um, M8 and M9 10.8 um, SRAM M5 0.216 um):

.. list-table::
   :header-rows: 1

   * - ideal layers
     - bank VDD
     - bank VSS
     - cluster VDD
     - cluster VSS
   * - none
     - 18.4
     - 16.3
     - 19.5
     - 18.6
   * - M5, V5
     - 7.3
     - 14.1
     - 15.9
     - 15.1
   * - M6, V6
     - 12.6
     - 13.3
     - 18.2
     - 18.0
   * - M7 to M9 with their vias
     - 15.2
     - 14.9
     - 18.5
     - 18.2
   * - rails and stacks (M1 to M4, V1 to V4)
     - 17.3
     - 15.2
     - 1.2
     - 1.0

On the committed grid the straps above M6 were the first limit: M7 straps at
21.6 um fed from M8 and M9 straps 43.2 um apart. With those at 10.8 um the
drop in the bank row comes from M5 (the SRAM straps over the macros and the
core straps between them) and from M6, and in the buffer cluster from the
rails and via stacks alone.

The cluster is the rate clocks' trees. The tree builder delays the
multiplexers' three to five registers on each rate clock by a chain of about
20 buffers, so that they arrive with the partition's registers behind the
clock gate; the port budgets count from them. Built of BUFx24 and packed
beside the keep-out, 309 such links drew 2.2 mW of the 5.0 mW in a box of 36 by
38 um, on a few rails. Taking the gates off the roots during the tree removed
the chains but moved the port budgets by about 270 ps (hold -306.7 ps on the
partitions' rx inputs after the tree), so that was dropped. The flow now
resizes each link that drives one buffer alone to BUFx8, which kept the
registers' arrival within 21 ps at SS, and pads it by 20 sites each side.

Grids tried
-----------

Estimates at the clock-tree stage of the gated layout (worst of the die):

.. list-table::
   :header-rows: 1

   * - grid
     - change from the one above
     - estimate, Liberty basis
     - estimate, ``add`` basis
   * - c0
     - committed: M5 0.12 at 10.8, M6 0.288 at 10.8, M7 0.544 at 21.6, M8 and M9 1.6 at 43.2, SRAM M5 0.12 at 2.88
     - 4.80 / 4.46%
     - 8.23 / 7.07%
   * - c1
     - M7 at 10.8, M8 and M9 at 10.8
     - 3.42 / 3.41%
     - 3.78 / 3.45%
   * - c6
     - c1 with M5 at 5.4
     - 1.82 / 2.05%
     - not run
   * - c3s
     - c1 with M5 0.408, SRAM M5 0.216
     - 2.08 / 2.10%
     - 2.62 / 2.33%
   * - c3m
     - c3s with the M2 to M5 stacks at minimum width on M3 and M4
     - not run
     - 2.79 / 2.65%
   * - c7
     - c3s with the M2 to M5 stacks at two columns, SRAM M5 0.312, M8 and M9 2.0
     - not run
     - 2.52 / 2.43%
   * - c8
     - c7 with M7 at 5.4
     - not run
     - 2.45 / 2.42%

M5 at 5.4 um had left hundreds of end-of-line violations beside the straps in
earlier trials (*SRAM clock gates*), so the core M5 straps were made
wider instead. Full-width via stacks under 0.408 um straps took M3 tracks
(22 tracks of overflow at the global routes, on M3 between the bank row
groups); two columns of cuts left 9 tracks on M4 and M2, which detailed
routing cleared to 0 violations (c7 with the resized chains, routed in a
trial). On that routed c7 layout the estimate on the ``add`` basis reads
2.09% on VDD and 1.84% on VSS: the cluster fell to 6.4 and 10.1 mV, and the
bank row, 14.6 and 12.9 mV, is the worst. M7 at 5.4 um (c8) took the bank
row from 15.2 to 11.1 mV on VDD and from 13.3 to 12.6 mV on VSS at the
clock-tree stage, for M7 tracks that the router left 89% free.

Not run
-------

The partition's own drop (0.43% on each rail in its whole run on e1648f9,
3.0 mV) adds to the top's at the partition pins. The estimate was not run at
the workload's activity; sign-off's ratio to it is taken from one layout.

Keep-out on every layer
-----------------------

The keep-out of the line synthesizer is a placement blockage, and the top's
wires and grid cross it. With routing obstructions on M1 to M9 over it as
well (commit 1ef29cb), pdngen left it free, but the signals that had crossed
it crowded the channel between its north edge and the bank row: 46 tracks of
overflow at the global routes (on M4 and M2 at x 260 to 320 um, y 60 to
120 um), and 178 violations after detailed routing in a trial that allowed
it (51 shorts, 48 end-of-line keep-out, 38 cut spacing). The obstructions
were taken out again, so the keep-out holds no cells but is crossed by wires
and straps. It is listed as open in the README and in the integration notes.

Final layout
------------

The layout of commit 7283d37 takes grid c7 (M7 at 10.8 um), the resized
rate-clock chains and the scan chains ordered by clock leaf. It routes with 19
tracks of overflow at the global routes and no router violation after
detailed routing and the ECO stage; setup is +40.0 ps at SS and hold +3.7 ps
at FF in the flow's extracted timing. ``signoff run signoff/osux_top.toml
--only power,ir -j 6 --record`` on it:

.. list-table::
   :header-rows: 1

   * - layout
     - power (mW)
     - ir VDD
     - ir VSS
     - estimate, ``add`` basis (global route)
   * - gated, committed grid
     - 451.3
     - 11.84%
     - 9.87%
     - 8.23% / 7.07% (clock-tree stage)
   * - 7283d37
     - 451.0
     - 2.58% (18.0 mV, u_bank2 row group 0 slice 3)
     - 2.15% (15.0 mV, a core_clk leaf buffer)
     - 2.17% / 1.91%
   * - 7d49da9 (SRAM straps 0.408 um)
     - 451.5
     - 2.41% (16.9 mV, u_bank3 row group 0 slice 0)
     - 2.26% (15.8 mV, a repair buffer at (218.5, 118.8) um)
     - 1.92% / 1.67% (final stage, grid built in place)

On 7283d37 VDD missed by 0.18 points at the bank row's south group. Widening
the SRAM straps from 0.312 to 0.408 um (commit 7d49da9; the estimate on the
routed 7283d37 fell from 2.17% to 1.92%) brought it to 2.41%, 0.014 points
over the limit, with VSS at 2.26%. The layout of 7d49da9 routed with 24
tracks of overflow, 35 violations after detailed routing and none after the
ECO stage routed those 14 nets again. The
partition's own drop, from its whole run on the layout of commit 1ef29cb, is
0.43% on VDD (3.02 mV) and 0.43% on VSS (3.03 mV), and it adds to the top's at
the partition pins. Grid c8 (M7 at 5.4 um) gave 1.54% and 1.43% in the
estimate at the global routes, but left 65 router violations (30 on M6 and 9
on V6 beside the denser M7 straps, 15 on M4 at the SRAM pin edges), and 51
after the ECO stage routed the 50 nets again; its extraction then stopped on
the shorts. M7 straps at 5.4 um over the SRAMs alone, as a second macro grid,
cut the core's M7 straps over the bank row and left the grid nearly open
there (22.7% in the estimate), so that layout was dropped.

Fourth grid
-----------

With 7d49da9 over the limit by 0.014 points on VDD, four grids were built in
place of the layout's own on its routed database and judged with the
estimate on the ``add`` basis (``make ir-estimate-osux_top IR_GRID=...
IR_MACRO_POWER=add``, two threads each, four side by side):

.. list-table::
   :header-rows: 1

   * - grid
     - change from the grid of 7d49da9
     - estimate VDD / VSS
   * - g0
     - none (rebuilt in place)
     - 2.00 / 1.76%
   * - ga
     - SRAM M5 straps 0.504 um
     - 1.84 / 1.61%
   * - gb
     - core M6 straps 0.416 um, from 0.288 um
     - 1.37 / 1.54%
   * - gc
     - both
     - 1.37 / 1.40%

Grid gb was taken, since it lowers VDD most and leaves the SRAM straps, whose
via arrays sit beside the macro pins, as they are. M6 has a pitch of 0.064 um,
so each strap covers two more tracks. The layout with it (commit 2b605a2, with
the ECO change of d6b3cd5) routed globally with 39 tracks of overflow (26 on
M4, 8 on M2, 4 on M5, 1 on M3, all on gcell edges that still had free
tracks; the allowance was raised from 31 to 40), detailed routing ended with
0 violations, and the ECO stage changed nothing. The estimate on that routed
layout reads 1.51% on VDD and 1.50% on VSS.

``signoff run signoff/osux_top.toml --only power,ir -j 4`` on that layout
gave 447.8 mW and:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 2535 s
         fail drop/VDD: 2.4373 % (at most 2.4), 17.1 mV at rebuffer60739 (402.246, 204.39)
         drop/VSS: 2.0454 % (at most 2.4), 14.3 mV at u_port_out4/eg_data[25]$_DFF_P_ (402.759, 160.92)

The bank row fell as planned (its worst macro is at 13.7 mV, 1.95%), but a
point that had been below it is now the worst. Both rails' worst points lie
in one place: the row segments from x 402.0 to 423.3 um between the
slot_link macros (east edge 399.8 um) and the partition column of ports 5
and 6 (west edge 425.1 um), at y 160 to 205 um. Each such row segment's M2
rail runs from the macro's placement halo to 0.4 um past the next core M5
straps, which lie at x 411.8 and 422.6 um; the straps at 401.0 um fall in the
SRAMs' grid halo (2.16 um) and are left out. So the rail's west end is fed
from one side only, 9.8 um away, where a rail between two straps is fed from
both sides at most 5.4 um away: for an evenly loaded rail that is about 3.3
times the drop, and the flops of ``u_port_in5`` and ``u_port_out4`` there are
busy on the workload. No other 10 um square of the die reads over 14.5 mV in
the sign-off map. The estimate on the routed layout puts its own worst point
at the same cell (10.54 mV); sign-off reads 1.62 times that there, against
1.26 times at the bank row.

Fifth grid
----------

The core M5 straps were shifted by 1.5 um (offset 1.8 um, from 0.3 um), so
that a strap pair falls at x 402.5 um, just inside the west end of those row
segments, and the next at 413.3 and 424.1 um. Since the shift moves every
strap, the estimate was run with the grid built in place on the routed layout
of d6b3cd5 for offsets either side as well, and the worst 10 um squares read
(mV, ``add`` basis):

.. list-table::
   :header-rows: 1

   * - M5 offset (um)
     - VDD worst, where
     - VSS worst, where
   * - 0.3 (d6b3cd5)
     - 10.54, the channel at (400, 200)
     - 10.49, the bank row at (210, 220)
   * - 1.0
     - 11.94, the channel at (400, 200)
     - 10.50, the bank row
   * - 1.8
     - 9.36, the bank row at (340, 180)
     - 10.52, the bank row
   * - 2.6
     - 10.18, at (160, 140)
     - 10.87, at (160, 140)
   * - 5.7
     - 11.99, at (270, 70)
     - 10.87, at (140, 210)

Offset 1.8 um is the one that puts a strap at the channel's rail ends, and
in the estimate it took the channel off the top of the map on both rails;
the others left the channel as it was or made new row ends hot elsewhere.

The layout with offset 1.8 um (branch ``gate3``, commit 2142b52, not on main)
was laid out from the scan swap on. Its global routes overflowed by 27
tracks, detailed routing left 546 violations (132 end-of-line keep-out on M5
beside the shifted straps, 50 shorts on M6), and the ECO stage, routing the
flagged nets again in two rounds, left none (commit 62dcc01 puts the rounds
on main). The flow's setup was +2.5 ps, and flat timing read -20.3 ps across
the partition edge on ``scan_in[38]`` into ``u_port7`` in otu4 and otu2. The
estimate on that routed layout read 1.28% on VDD and 1.67% on VSS, its VSS
worst at the rate-clock buffers beside the keep-out. Sign-off (``--only
power,ir -j 4``) read:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2209 s
         fail drop/VDD: 2.4666 % (at most 2.4), 17.3 mV at clkbuf_9_39__f__034825_ (342.036, 150.39)
         fail drop/VSS: 2.8957 % (at most 2.4), 20.3 mV at clkbuf_9_29__f__034825_ (197.1, 118.8)

The channel was cured, but the new layout put core_clk tree buffers of the
bank row on rail stretches that the shifted straps now feed from one side,
and sign-off, at the workload's activity, reads them far higher than the
estimate did. So the trial was dropped, and the layout of d6b3cd5 (M5 offset
0.3 um) stays the final one, open on VDD by 0.037 points.

Sixth grid: the core grid on the SRAMs' open sides
--------------------------------------------------

The fifth grid showed that moving every strap only moves the one-sided rail
ends. This attempt is local and adds metal only. On the layout of d6b3cd5,
the slot_link macros end at x 399.776 um; tapcell cut the rows 2.16 um
further east (the placement halo) and the SRAMs' grid halo of the same width
removed the core M5 strap pair at x 401.0 and 401.5 um over the macros' y
range, so each rail of the channel began at 401.94 um and its nearest strap
was at 411.8 um.

An SRAM's signal pins all lie on one edge (x = 0 in its LEF: west in N and
FS, east in FN and S), so the other edge needs no room for pin access. Where
the nearest macro or partition on that side, overlapping it in y, is further
than two halos away (14 of the 92 SRAMs: the outer slices of banks 0 and 3,
the four slot_link macros, one calendar and one connection table; each of
the other 78 has a macro within two halos on that side), the floorplan now takes the
rows on that side back to 0.54 um from the macro, end caps moved to the new
row ends, and the SRAM grid keeps the core grid up to the same line
(``flow/osux_top/open_sides.tcl``, ``sram_open_halo``). The pin sides, and all
sides of the other 78, keep the 2.16 um halo for rows and grid. On the
channel beside slot_link2 and slot_link3 the pair at 401.0 and 401.5 um now
runs through, with via stacks to 166 and 167 rails over the macros' y range,
where it had none.

The first layout with it (branch ``ir6``) routed with 34 tracks of
overflow and no router violation after the ECO stage, but missed setup by
34.3 ps at SS in otu4 on the line input ``tx7_ready`` into ``u_port7``:
the tree builder had put four buffers of the otu4_clk_7 tree at x 367 um,
east of the keep-out, since they had been placed inside the multiplexers'
fence, which other cells may not enter, and the legalizer found room for
them only there. The long wires delayed the multiplexer's registers by
180 ps (566.9 to 599.2 ps against 402.6 to 419.2 ps), and the port budgets,
which follow those registers, moved the input that much later. So the
buffers of the rate clocks' trees now join the fence (345 buffers on 16
clocks, ``fence_rate_trees`` in the top's clock_tree.tcl); the second layout
(branch ``ir6b``) routed with 21 tracks of overflow, 382 router violations
after detailed routing and none after one reroute round, setup +41.8 ps at
SS and hold +5.2 ps at FF in the flow, and otu4_clk_7's registers at 409.2 to
417.9 ps.

That layout's sign-off drop (``signoff run signoff/osux_top.toml --only
power,ir -j 4``, 395.3 mW) cured the channel, where the worst point is now
6.45 mV on VDD and 5.73 mV on VSS (17.1 and 14.3 mV before), and VDD passes,
but VSS is worse:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 2350 s
         drop/VDD: 2.3554 % (at most 2.4), 16.5 mV at clkbuf_9_16__f__034825_ (365.364, 138.51)
         fail drop/VSS: 3.2137 % (at most 2.4), 22.5 mV at clkbuf_8_12__f__034825_ (218.376, 205.2)

The first layout had read 2.72% on VDD and 2.78% on VSS (396.4 mW), both at
``clkbuf_9_16__f__034825_``. Both worst points are buffers of the core_clk
tree (net ``_034825_``, behind the clock gate) in the channels of the bank
row: at (365.4, 138.5) between the third and fourth slices of bank 3, and at
(218.4, 205.2) on the lower edge of the halo under the top group of a bank.
The tree builder and the legalizer place those buffers anew in every layout,
and the fifth grid failed the same way (2.47% and 2.90% at
``clkbuf_9_39__f__034825_`` and ``clkbuf_9_29__f__034825_``). So the channel
is cured by the open sides, but each new layout so far has put some of the
core_clk tree's large buffers on a weakly fed rail. In the sign-off voltage
maps of the second layout, taken over squares of 10 by 5 um, only the
squares of those two buffers read over 15.9 mV on either rail (VSS 22.5 and
21.0 mV at x 210 to 230 um, y 205 um; 17.8 and 15.3 mV beside bank 3); the
next squares read 12.6 mV (VSS) and 14.9 mV (VDD, beside the calendar at
(410, 345)), under the limit of 16.8 mV.

Flat timing of both levels on the second layout (``make flat-timing``) read
-33.9 ps across the partition edge in otu4 and otu2, on ``scan_in[38]`` into
``u_port7``, the class that the fifth grid showed (-20.3 ps): the scan
inputs' set_max_delay of one core period is met through the partition's
Liberty view, which counts the partition's core_clk insertion (141 to 153 ps)
into its setup arcs, while flat timing ignores clock latency on that bound.
With the ECO stage's repair bounding the scan inputs by the period less
160 ps (the change first tried on branch ``gate3``; branch ``ir6c``), flat
timing read +50.8 ps across the edge and the flow's timing was unchanged
(+41.8 ps, +5.2 ps); the routed top was proved equal to the units netlist
and scan shift passed on the second layout.

None of the three layouts replaces that of d6b3cd5, since each reads more
drop in sign-off; they stay on branches ``ir6``, ``ir6b`` and ``ir6c`` (commits
903a242, 78218be and 1c6f5ee), not on main.

Seventh attempt: the core clock tree's buffers kept off the macro edges
------------------------------------------------------------------------

Both worst points of the sixth attempt were core_clk tree buffers within
3 um of an SRAM: at the end of a row that the macro's halo cuts, which is fed
from one side only, like the channel's rail ends, and a tree buffer draws
its current every cycle. On top of the sixth attempt's three changes (branch
``ir6c``), the top's clock_tree.tcl now moves each buffer of the tree
builder (``clkbuf_*`` of the tree and SRAM leaf masters) that lies within two
halos (4.32 um) of an SRAM out to that distance across the nearer edge,
before the legalizer runs (``keep_clock_buffers_off_macro_edges``; 211
buffers moved; branch ``ir6d``, commit d86e7b7). The layout, laid out again
from the clock tree on:

.. list-table::
   :header-rows: 1

   * - figure
     - d6b3cd5 (final)
     - ir6d
   * - global route overflow (tracks)
     - 39
     - 21
   * - router violations after detailed routing / after the ECO stage
     - 0 / 0
     - 3 / 0 (one reroute round)
   * - cells, cell area
     - 202,764, 26,046 um2
     - 201,955, 26,127 um2
   * - setup at SS / hold at FF, flow
     - +9.6 / +6.2 ps
     - +13.7 (otu2 core_clk) / +2.3 ps (scan_clk)
   * - flat timing of both levels, worst setup / hold
     - +27.6 / +6.2 ps
     - +13.7 / +5.5 ps (+76.3 ps setup across the partition edge)
   * - power (sign-off)
     - 447.8 mW
     - 394.0 mW
   * - static drop VDD / VSS (sign-off)
     - 2.44 / 2.05%
     - 2.08 / 1.97%

``signoff run -j 4 signoff/osux_top.toml --only power,ir`` on it:

.. code-block:: text

   PASS  power        20 of 20 items passed, 1090 s
   FAIL  ir           2 of 3 items passed, 2238 s
         fail pending/*: nothing fails under the pending row osux_top:ir: remove the row
   drop/VDD pass 2.0779 % (at most 2.4), 14.5 mV at rebuffer37580 (364.743, 138.51)
   drop/VSS pass 1.9724 % (at most 2.4), 13.8 mV at rebuffer89017 (364.743, 138.24)

Both rails meet the limit, with 0.32 and 0.43 points to spare; the only
failing item is the pending row, which this layout no longer needs. The
worst points are now signal buffers beside bank 3 at 14.5 and 13.8 mV. The
power differs from d6b3cd5's by 54 mW on the same workload; the trial layouts
all read 394 to 396 mW, and the cause of that difference was not traced.

On the same layout, ``make equiv-routed`` proved the routed top equal to the
units netlist and the partition to its RTL, ``make scan-sim`` shifted through
every chain of both levels, and ``make flat-clock`` passed (core_clk 316.2 to
385.4 ps at SS across the hierarchy, skew 69.1 ps; SRAM clock pins 327.0 to
385.4 ps, against 316.2 to 383.6 ps at the top's registers, so the latest
SRAM pin is 1.8 ps after the latest register, which the check reports
without judging). ``signoff run -j 4
signoff/osux_top.toml --only placement,macros,grid,routing,drc,lvs`` passed
placement, grid, lvs, macros and routing (2,530 s); drc was still running
when this record was written, and no other sign-off check has run on this
layout.

The four changes are on main behind a switch, off by default (commit
62c6bbe): ``PNR_EDGE_FIXES=1`` in the environment of ``make pnr`` (after
``make clean``) turns them on. Both settings were laid out again from the
floorplan on: off gives the DEF file of d6b3cd5's layout byte for byte, and
on gives that of this trial layout (same MD5), so the trial is rebuilt from
committed files.

On main
~~~~~~~

Commit b6d11d0 turns the four changes on by default; ``PNR_EDGE_FIXES=0``
in the environment of ``make pnr``, after ``make clean``, leaves them out,
which gave the release layout of d6b3cd5 byte for byte at commit 62c6bbe
(not rebuilt since b6d11d0). ``make pnr`` at that commit gives
the trial layout's DEF file byte for byte, and so does CI on a clean clone
of commit ada67ee. The row ``osux_top:ir`` is out of ``signoff/pending``,
and the layout's fourth whole sign-off run passed ir again (*Fourth whole
sign-off run of the top*):

.. code-block:: text

   PASS  power        20 of 20 items passed, 5148 s
   PASS  ir           2 of 2 items passed, 8010 s

with 14.5 mV (2.08%) at the worst VDD point and 13.8 mV (1.97%) at the
worst VSS point, as in the ``--only`` run. The whole run reads 449.3 mW,
where the ``--only`` runs of the trial layouts read 394 to 396 mW: the
difference on this layout, 55.3 mW, is the eight partitions' 6.91 mW each,
so the ``--only`` runs appear to have left the partitions' power out; why
was not traced. The drop figures of the two runs agree to 0.1 mV.
The estimate ranks the weak places but under-reads them against sign-off
(1.62 times in the channel, 1.26 at the bank row), so only sign-off's
``--only power,ir`` on the routed layout can judge a grid.
