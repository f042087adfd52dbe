Port clock phase and route overflow of the mended top
=====================================================

The top layout of commit 86531b4 lost 0.2 ps of the shortest 100G phase at
the multiplexer outputs at SS and 0.1 ps at TT and FF against the Release 1.0
layout (commit b6d11d0), and its global routes overflowed by 29 tracks after
repair against 21. Both layouts come from the same flow, so the change came
from the new netlist through the flow's own steps. This record gives the
causes and the flow changes that follow from them, tried on the netlist of
86531b4 (MD5 d4b598c3) with the partition of 1ef29cb.

Release 1.0's layout was rebuilt from its commit through global routing
(``make synth-top`` and the stages to ``8_global_route`` in a worktree of
b6d11d0, 3 threads). It gave 21 tracks again, on the same layers as the
release record.

Cause of the shorter phase
--------------------------

The multiplexer's cells are the same in both netlists (``ICGx1`` gates,
``OR2x2`` join, ``AO22x2`` scan multiplexer, all RVT), but the repair after
the clock tree sizes every cell of the top for slack and area, those of the
clock path included. On the release layout it moved the join and the scan
multiplexer of every port to SLVT. On the layout of 86531b4 it made six of
the eight joins ``OR2x6_ASAP7_75t_SL`` (ports 0, 1, 3, 4, 6 and 7) and left
ports 2 and 5 at ``OR2x2_ASAP7_75t_SL``. The larger join lags its fall behind
its rise by 2 ps more at TT and FF, which shortens the low phase there.

The rate clock's pins, the port nets (51 to 83 um of half perimeter,
against 63 to 88 um on the release layout) and the lag that the
constraints' driver gives at the gate's input (-1.4 to -2.5 ps at SS,
against -1.7 to -2.9) changed little. What changed besides the join is the
placement inside the multiplexers. On the release layout the four
clock-path cells of each multiplexer stood within 3 um. On the layout of
86531b4 the gate stood 3 to 6 um from its join on ports 4 to 7, and the
cells of port 6 spread over 20 um. The weak ``ICGx1`` then drives a longer
wire, and it adds up to 1 ps less lag. Port 5, the worst at SS, has such a
gate and the smaller join, and its scan multiplexer drives 24 um to the
first buffer of the port clock, which the fence keeps outside. The fall at
its output arrives 2.1 ps early.

Lag of the fall behind the rise on the layout of 86531b4, SS, from the
extraction of the final stage (ps):

.. list-table::
   :header-rows: 1

   * - port
     - join
     - at the gate's input
     - added by the gate
     - added by the join
     - added by the scan multiplexer
     - at the output
   * - 0
     - ``OR2x6``
     - -2.11
     - -0.33
     - +3.33
     - -0.75
     - +0.14
   * - 2
     - ``OR2x2``
     - -2.52
     - +0.67
     - +2.17
     - -0.93
     - -0.61
   * - 5
     - ``OR2x2``
     - -2.22
     - +0.18
     - +1.28
     - -1.34
     - -2.10

Timed with the joins and scan multiplexers of the release layout put back
(``OR2x2`` and ``AO22x2`` in SLVT) on the same extraction, the shortest
phases are 570.23, 571.69 and 571.56 ps at SS, TT and FF. The loss at TT
and FF therefore comes from the joins, and the loss at SS from the
placement. The RVT cells of the netlist would give 566.3 ps at SS.

Fix of the phase
----------------

The clock tree stage now holds the multiplexer's clock path to one form on
every port (``flow/osux_top/clock_tree.tcl``, ``flow/common/clock.tcl``,
``clock_mux_cells`` in the settings):

- the join and the scan multiplexer are put in as ``OR2x2_ASAP7_75t_SL`` and
  ``AO22x2_ASAP7_75t_SL``, the cells of the release layout, and the four
  cells of each multiplexer are marked dont_touch;
- the four cells are gathered at the scan multiplexer before the tree is
  built, and legalized with it;
- each gate's clock input is put back on its rate-clock port's net where the
  tree builder hung it behind a tree buffer;
- the tree's first buffer of each port clock joins the fence beside the scan
  multiplexer.

The third item came from the second trial, which had the other three. There the
tree builder put the gates of ports 0, 1 and 2 behind the first buffer of
their rate clock, a ``BUFx12f`` whose sharp edge turned the lag at the gate
from -2.1 to +0.9 ps at SS, and the low phases of those ports fell to 569.5
to 570.2 ps, while the other five ports read 571.89 ps or more.

Cause of the overflow
---------------------

On both layouts the overflow lies in the gaps between the bank row groups,
mostly between groups 0 and 1 (y = 111 to 121 um), on M4 and M2. Every
marker but one stands where a pair of core M5 straps falls within 1 um of a
pair of SRAM grid straps (x = 238.98, 303.78, 346.98 and 379.38 um), or at a
bank column's pin edge (x = 176.4, 239.3, 345.4 and 372.0 um). There the core
pair drops an M2 to M5 stack on every rail in the gap, and together with the
SRAM pair it leaves no M5 track over 1.9 um. The nets in the markers are bank
read data on their way to the first read multiplexers in the decode
channels, and repair's repeater chains that carry the west to east traffic
of the bank row through the gap, since M6 over the macros is full.

.. list-table:: Overflow after repair by layer (tracks)
   :header-rows: 1

   * - layout
     - M2
     - M3
     - M4
     - M5
     - total
   * - Release 1.0 (b6d11d0, rebuilt)
     - 8
     - 0
     - 12
     - 1
     - 21
   * - 86531b4
     - 8
     - 0
     - 18
     - 3
     - 29

The new hotspots of 86531b4 are at the pin edges of bank 3's columns 1 and 3
(x = 345 and 372 um) in the gap between groups 0 and 1. Over all markers, 423
nets carry bank read data, against 256 on the release layout. The gap holds
no more cells than before (4,208 against 4,630 between groups 0 and 1), so
the rise comes from the routes and not from cells placed in the gap.

The amount is a draw of the placement more than a property of the netlist.
Each change of the flow above moved the repair of the whole top (at
placement, 818 repair buffers instead of 17,704 in one trial), and the second
route after repair gave 25, 20 and 26 tracks on three trial layouts of the
same netlist. The stage then routes once more when the second route
overflows. That route starts from the history of the one before, ends after
the same 26 rounds, and landed higher on two trials (25 to 33 and 20 to 26),
yet the stage kept it. It now keeps the new route only if it overflows less
(``flow/osux_top/global_route.tcl``).

Measurement
-----------

The figures of the pending row come from ``make rate-sim-sdf`` at SS, TT and
FF. Trials were first timed with the duty script on the extraction of the
final stage (``DUTY_SPEF``, in the layout tool), about 10 s a corner. On the
layout of 86531b4 that reads the same lag as the script on the simulation's
SDF to 0.03 ps, and the shortest phases 570.30, 571.38 and 571.59 ps against
the simulation's 570.0, 571.7 and 571.7 ps. On the committed layout it reads 571.57, 571.94 and
572.01 ps against 571.3, 572.1 and 572.1 ps. It ranks ports and trials, but
it is up to 0.3 ps off the simulation, so only the simulation decides.

Results
-------

The trials ran the flow of this branch on the netlist of 86531b4 from the
floorplan, with 6 threads for the stages and one for each timing report.
The stages up to detailed placement give the placed DEF of 86531b4 byte for
byte. The first trial put the cells in at the floorplan and gathered them
before the placement's repair; the second moved all of it into the clock
tree stage; the third is the committed flow (commits 7f82805 and d9103ac).

.. list-table:: Trials (phases by the duty script on the extraction, ps)
   :header-rows: 1

   * - trial
     - overflow, route after repair and made again (tracks)
     - router violations, detailed route and ECO
     - shortest phase SS, TT, FF
   * - first
     - 25, 33
     - 233 after 6 rounds, 112 after the ECO stage's third round; the
       extraction refused the layout and the run was stopped
     - not timed
   * - second
     - 20, 26
     - 0, 0
     - 569.45, 571.08, 572.00 (ports 0 to 2 with their gates behind a tree
       buffer; the other five 571.89, 571.94, 572.00)
   * - third (committed)
     - 26, 17 (kept)
     - 0, 0
     - 571.57, 571.94, 572.01

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - Release 1.0 (b6d11d0)
     - 86531b4
     - this flow
     - run
   * - shortest phase at the multiplexer outputs, SS
     - 570.2
     - 570.0 (port 5)
     - 571.3 (port 0; ports 0, 1, 2, 5 and 7 under 572)
     - ``make -j3 rate-sim-sdf RATE_SIM_CORNERS="ss tt ff"``
   * - the same, TT
     - 571.8
     - 571.7 (ports 4 and 6)
     - 572.1 (pass)
     - the same
   * - the same, FF
     - 571.8
     - 571.7 (ports 4 and 6)
     - 572.1 (pass)
     - the same
   * - frames of the rate switch, SS, TT and FF
     - pass
     - pass
     - pass (``BENCH PASS``, losses only of the switching ports inside
       their windows)
     - the same
   * - global route overflow after repair (tracks)
     - 21 (M2 8, M4 12, M5 1)
     - 29 (M2 8, M4 18, M5 3)
     - 17 (M2 8, M4 8, M5 1)
     - the stage ``8_global_route`` (the release rebuilt at b6d11d0)
   * - router violations, detailed route and ECO stage
     - 3, 0
     - 0, 0
     - 0, 0
     - stages ``9_detail_route`` and ``10_eco``
   * - worst setup, flow's final reports, SS
     - +13.7
     - +2.0 (tx4_ready into partition 4)
     - +16.3 (core_clk)
     - ``make pnr-timing-osux_top``, stage final
   * - worst hold, flow's final reports, FF
     - +2.3
     - +5.1
     - +5.5
     - the same
   * - cells and cell area, final
     - 201,955, 26,127 um2
     - 207,582, 27,623 um2
     - 212,485, 27,405 um2
     - stage final
   * - floorplan and scan targets
     - 14 of 14
     - 14 of 14
     - 14 of 14
     - ``make pnr-check-osux_top``

Every mode passes setup and hold at every corner of the final reports (otu2
as otu4, and scan setup +360.5 ps at SS), and CI's check of the routed
layouts passes (``scripts/check_slack.py build/pnr signoff/pending --stage
final --corners ss,tt,ff --routed``). The lines of the SS simulation::

  ratesim mux: port 0: shortest high and low 571.3 and 573.5 ps in 6126 phases of switch windows, 571.3 and 573.5 ps in steady running
  RATESIM sdf_ss: frames PASS, phases FAIL

At TT and FF the spread of the lag over the eight ports is now 0.24 and
0.09 ps. At SS it is 1.0 ps, and the short phases are all high phases. The
constraints' driver puts the fall at the gate's input 2.0 to 2.4 ps early
at SS, and the cells make up 1.6 to 2.1 ps of it.

Run times
---------

.. list-table:: Stage times of the committed flow on the top (6 threads)
   :header-rows: 1

   * - stage
     - seconds
   * - floorplan to detailed placement
     - 44
   * - clock tree
     - 219
   * - global route
     - 185
   * - detailed route
     - 195
   * - ECO
     - 160
   * - final
     - 3

The 24 timing reports of the stages took about 2 minutes with six at a
time, the SDF files and the three simulations side by side 11 minutes,
and the duty script about 10 s a corner. The rebuild of Release 1.0 to its
global routes took 13 minutes on 3 threads.

Open and unchecked
------------------

- SS still misses, at 571.3 ps with five ports under 572 ps. What remains
  is the constraints' driver on the 70 um port nets. Shorter port nets were timed
  on placement estimates only, and there they turned the lag positive at SS
  and negative at FF, so they were not tried in the flow.
- The overflow of 17 tracks is a draw, as the trials show (20 to 26 tracks
  after repair), and it stays where the core and SRAM M5 straps meet in the
  gaps between the bank row groups. Keeping the core straps' stacks out of
  those places would change the grid and needs the static drop checked
  again. It was not tried.
- The next netlist (the queue engine change) will move the placement again,
  and its overflow is a new draw. The multiplexer paths are held by the flow
  whatever the placement.
- Not run on this layout are sign-off (``--only slack,electrical`` included),
  flat timing and the clock trees across the hierarchy, scan shift, the
  hand-off views, and the phases in scan mode.
- The routed top was proved against the netlist with kept units, whose 39
  units and shell were proved against the RTL (``make equiv-routed-top``,
  1 min 48 s on 3 threads). The routed partition was not checked again,
  since its layout is unchanged.
- The partition pins are not judged, and read 558.8 to 565.2 ps low, as on
  earlier layouts.

The layout of the mended RTL
----------------------------

The queue engine's mend (*Eight senders into eight queues of a sending
egress*) changed the top's netlist to MD5 e18e2439 (29,877 registers). Main
built its layout at commit 6cbacd4 with the flow above, once at 3 threads as
CI does and once at 6 threads; both gave the routed DEF MD5 6279afb3. The
same netlist through the flow of 30311bf, as a trial to global routing, had
25 tracks of overflow and +19.4 ps of setup on core_clk there.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 (b6d11d0)
     - 86531b4
     - 6cbacd4
   * - overflow after repair (tracks)
     - 21
     - 29
     - 17 (26 in the first route after repair, which was replaced)
   * - router violations, detailed route and ECO
     - 3 and 0
     - 0 and 0
     - 0 and 0
   * - worst setup at SS, flow final (ps)
     - +13.7
     - +2.0
     - +13.6 (otu4_clk_4), +25.5 on core_clk
   * - worst hold at FF, flow final (ps)
     - +2.3
     - +5.1
     - +7.7
   * - shortest phase at SS, TT, FF (ps, rate-sim-sdf)
     - 570.2, 571.8, 571.8
     - 570.0, 571.7, 571.7
     - 570.3, 571.8, 571.9

Every frame passed at SS, TT and FF. At SS five ports fall under 572 ps
(port 6 high at 570.3, ports 0, 2, 3 and 4 from 571.0 to 571.8), at TT four
(ports 1, 3, 6 and 7, the shortest low at 571.8) and at FF port 6 alone
(571.9 high)::

  ratesim mux: port 6: 44187 phases, shortest high 570.3 ps, shortest low 574.5 ps, ... FAIL   (SS)
  ratesim mux: port 7: 45495 phases, shortest high 573.0 ps, shortest low 571.8 ps, ... FAIL   (TT)
  ratesim mux: port 6: 44163 phases, shortest high 571.9 ps, shortest low 572.9 ps, ... FAIL   (FF)
  RATESIM PHASES FAIL at the multiplexer outputs

The new netlist thus returns the figures to those of Release 1.0 and a
little above, with fewer tracks of overflow, but it reaches neither 572 ps
nor 0 tracks. Port 6 at SS is 1.0 ps below the worst port of the trial
layouts above, which points again at placement and at the port net that
the constraints' driver feeds.
