Duty cycle of the port clocks at the top
========================================

Each port clock leaves its multiplexer beside the rate-clock pins on the
south edge and runs 300 to 520 um to its partition's ``port_clk`` pin. At
100G no phase may be shorter than 572 ps, and the half period is 572.4 ps,
so the rise and the fall must reach every point within 0.4 ps of each other.
On the frozen top (``build/snap/osux_top``) the fall reached the partition
pins 11 to 24 ps after the rise, and the low phases were 548 to 561 ps.

Measurement
-----------

``scripts/duty/measure_duty.tcl`` times the frozen top in the static timer,
one corner and one mode a session, and prints the high and the low phase of
each port clock at two points: the cell output of the multiplexer that drives
the port clock net (``u_clkmuxN/u_scan_mux/u_cell/Y``) and the partition pin.
A phase is the time from one edge to the next, taken from the rise and fall
arrivals of the clock at that point, so an inverted point needs no special
case. The derates of the constraints are removed, because both edges pass
the same cells and would only have their difference stretched by 5%. Phases
are taken from the early and from the late arrivals, and the shorter is
kept. The script exits 1 when any phase is under 572 ps or a point cannot be
timed.

The partition's own share comes from ``scripts/duty/partition_duty.tcl``,
which times the partition's netlist with its extraction
(``build/snap/osux_port``) in its own otu4 constraints, and writes the extra
lag of the fall behind the rise from ``port_clk`` to its 2,343 port-clock
registers. The top script adds that range to the pin's phases. The pin's
edge there comes from the partition's own driving cell, not from the top.

::

  python3 scripts/duty/compact_def.py build/snap/osux_top/final.def build/duty/top_frozen.def
  DUTY_CORNER=tt DUTY_PARTITION=build/duty/partition.tsv sta -no_splash -exit scripts/duty/partition_duty.tcl
  DUTY_DEF=build/duty/top_frozen.def DUTY_CORNER=tt DUTY_MODE=otu4 DUTY_THREADS=1 \
    DUTY_PARTITION=build/duty/partition.tsv DUTY_REPORT=build/duty/final_frozen/tt_otu4.tsv \
    openroad -no_splash -exit scripts/duty/measure_duty.tcl

The copy of the DEF leaves out the 2.3 million fill and tap cells, the
supply nets and the wiring, so a session reads it in 2 s instead of 21. The
routed top cannot be extracted while it has shorts, so wires are estimated
from placement in every session, as in the flow's final timing.

Agreement with the netlist simulation
-------------------------------------

With the SDF of the earlier netlist simulation annotated
(``DUTY_SDF=build/mux_sim/sdf/osux_top_otu4_tt.sdf``), the script reads the
same low phases as the simulation to 0.1 ps. The high phases are 1.0 ps
shorter than the simulated ones.

.. list-table:: Frozen top, TT, otu4, shortest phases at the partition pin (ps)
   :header-rows: 1

   * - port
     - high, timer
     - high, simulation
     - low, timer
     - low, simulation
   * - 0
     - 587.16
     - 588.2
     - 556.52
     - 556.6
   * - 1
     - 584.24
     - 585.2
     - 559.50
     - 559.6
   * - 2
     - 583.39
     - 584.3
     - 560.42
     - 560.5
   * - 3
     - 582.79
     - 583.5
     - 561.24
     - 561.3
   * - 4
     - 587.45
     - 588.5
     - 556.21
     - 556.3
   * - 5
     - 584.93
     - 585.7
     - 558.98
     - 559.1
   * - 6
     - 584.08
     - 584.9
     - 559.78
     - 559.9
   * - 7
     - 580.45
     - 581.2
     - 563.52
     - 563.6

The timer's own placement estimate reads the tree 7 to 8 ps worse than the
SDF that the place-and-route tool wrote, with low phases of 548.5 to
559.6 ps, because the two price the clock wires differently. An SDF written
by the timer itself (``DUTY_SDF_OUT``, ``DUTY_NETLIST_OUT``) was simulated
with ``scripts/mux_sim/run_mux_sim.sh`` and gave low phases of 548.6 to
559.7 ps, again within 0.1 ps of the script. Every result below uses the
timer's own estimate.

Cause
-----

The cells' own difference of rise and fall is small. A ``BUFx12f`` falls
1.0 to 1.3 ps slower than it rises at TT for a 20 ps input edge. The tree
builder placed the buffers of each port clock net about 120 um apart, and
their inputs see edges of 62 to 84 ps, where each buffer falls 4 to 6 ps
slower (``clkbuf_leaf_0__028983_``: 18.7 ps rise, 24.7 ps fall). The lag is
therefore set by the wires. It is about the same at SS, TT and FF and at
10G (21 to 23 ps at port 0 in each), as expected, since the wire estimate
does not change with the corner.

Candidates
----------

Each candidate was applied to the copy of the frozen top in a scratch session
(``DUTY_EDIT``) and timed again. The figures are the shortest phases over the
eight ports at TT in mode otu4.

.. list-table:: Candidates, TT, otu4 (ps)
   :header-rows: 1

   * - candidate
     - mux high
     - mux low
     - pin high
     - pin low
   * - frozen top
     - 573.38
     - 570.28
     - 583.72
     - 548.48
   * - each buffer a pair of ``INVx8``, both at its site
     - 573.02
     - 570.66
     - 584.48
     - 547.54
   * - ``INVx8`` chain, legs under 40 um
     - 572.13
     - 571.49
     - 572.75
     - 570.70
   * - ``INVx11`` chain, legs under 30 um
     - 572.02
     - 571.36
     - 573.06
     - 570.41
   * - ``INVx6`` chain, legs under 50 um
     - 572.22
     - 571.54
     - 572.36
     - 571.02
   * - the same, first inverter 2 um from the multiplexer
     - 573.61
     - 570.15
     - 572.35
     - 571.16
   * - ``INVx6`` chain with ``AO22x1`` in the scan multiplexer
     - 570.01
     - 573.32
     - 571.97
     - 571.60
   * - ``INVx6`` chain with ``NOR2x2`` and ``AOI22x1`` for the join and the
       scan multiplexer
     - 568.62
     - 573.27
     - 571.42
     - 570.92

An inverter pair at each buffer site changes nothing, because the first
inverter of a pair still takes the slow edge at the end of the wire and the
second a fast one. A chain of equal inverters at equal spacing is balanced,
since each edge rises and falls once in every pair of stages under the same
conditions. The cell changes in the multiplexer moved its own output by 2 to
3 ps the other way and were not kept. With a lead of 2 um the multiplexer
drives only the first inverter and shows its own lag, up to 2.7 ps at SS.

Fix
---

``chain_port_clock_repeaters`` in ``flow/common/port_clock_repeaters.tcl``
replaces the tree's buffers between each multiplexer and its partition by an
even number of ``INVx6_ASAP7_75t_SL``, with legs under 50 um along the path
that the removed buffers took. The inverters are placed for legalization and
marked dont_touch, because repair would size them apart. It runs in the
top's clock-tree stage after ``clock_tree_synthesis``. The RTL is not
changed.

.. list-table:: Shortest phases over the eight ports, before and after (ps)
   :header-rows: 1

   * - corner
     - mode
     - point
     - high before
     - low before
     - high after
     - low after
   * - SS
     - otu4
     - multiplexer
     - 572.78
     - 569.79
     - 570.38
     - 572.06
   * - SS
     - otu4
     - partition pin
     - 583.46
     - 549.77
     - 570.32
     - 572.50
   * - SS
     - otu4
     - registers
     - 583.61
     - 539.81
     - 570.47
     - 562.54
   * - TT
     - otu4
     - multiplexer
     - 573.38
     - 570.28
     - 572.22
     - 571.54
   * - TT
     - otu4
     - partition pin
     - 583.72
     - 548.48
     - 572.36
     - 571.02
   * - TT
     - otu4
     - registers
     - 585.81
     - 542.39
     - 574.45
     - 564.93
   * - FF
     - otu4
     - multiplexer
     - 572.82
     - 570.72
     - 572.27
     - 571.45
   * - FF
     - otu4
     - partition pin
     - 582.51
     - 549.81
     - 572.50
     - 570.94
   * - FF
     - otu4
     - registers
     - 585.17
     - 545.28
     - 575.16
     - 566.41
   * - SS
     - otu2
     - partition pin
     - 5989.04
     - 5952.42
     - 5974.68
     - 5976.21
   * - TT
     - otu2
     - partition pin
     - 5988.85
     - 5951.67
     - 5976.87
     - 5974.65
   * - FF
     - otu2
     - partition pin
     - 5987.59
     - 5953.11
     - 5976.57
     - 5974.55

At 10G every phase stays more than 5,900 ps, before and after. The register
rows add the partition's own lag of 0.15 to 9.96 ps at SS, 2.09 to 6.09 ps at
TT and 2.66 to 4.53 ps at FF.

The changed copy was simulated like the frozen top, with the timer's SDF at
TT and stub partitions::

  DUTY_DEF=build/duty/top_frozen.def DUTY_CORNER=tt DUTY_MODE=otu4 DUTY_EDIT=scripts/duty/apply_chain.tcl \
    DUTY_SDF_OUT=build/duty/sim/chain.sdf DUTY_NETLIST_OUT=build/duty/sim/chain.v \
    openroad -no_splash -exit scripts/duty/measure_duty.tcl
  MUX_SIM_OUT=build/duty/sim scripts/mux_sim/run_mux_sim.sh sim_chain build/duty/sim/chain.v stub build/duty/sim/chain.sdf

No phase was unknown, no rate check was wrong, and
ports 4 and 7 passed.

.. list-table:: Netlist simulation at TT, shortest phases at the pin (ps)
   :header-rows: 1

   * - port
     - high before
     - low before
     - high after
     - low after
   * - 0
     - 595.6
     - 549.2
     - 573.2
     - 571.5
   * - 1
     - 591.3
     - 553.5
     - 573.3
     - 571.5
   * - 2
     - 589.4
     - 555.4
     - 573.4
     - 571.4
   * - 3
     - 588.4
     - 556.4
     - 573.5
     - 571.2
   * - 4
     - 596.2
     - 548.6
     - 572.7
     - 572.1
   * - 5
     - 591.7
     - 553.1
     - 573.4
     - 571.4
   * - 6
     - 590.5
     - 554.3
     - 573.7
     - 571.1
   * - 7
     - 585.1
     - 559.7
     - 572.8
     - 572.0

Cost
----

The 35 ``BUFx12f`` of the eight port clock nets become 76 ``INVx6``, 41 more
cells in 0.3 um2 less area. The rise at the partition pins arrives 13 to
29 ps later at SS, 1 to 7 ps later at TT and up to 6 ps earlier at FF.

Open
----

- The fix misses the target. The shortest phase is 570.3 ps at SS and
  570.9 ps at FF, against 572.4 ps, and six of eight ports miss 572 ps by up
  to 0.9 ps in simulation. The remaining lag of up to 2 ps comes from the
  multiplexer and the rate-clock root, and it changes sign between TT and SS,
  so no fixed trim cell was found that meets every corner.
- The partition's own tree adds up to 10 ps at SS, so the phases at the
  registers are 562.5 to 576 ps. That cannot be mended at the top.
- The chain was only timed on placement estimates of a copy. It was not
  legalized, routed or extracted, and the clock-tree stage has not run with
  it. The tree builder's balance of the multiplexers' own registers and the
  line interface budgets follow the pin arrival, which moves by up to 29 ps.
- The timer's estimate and the place-and-route tool's differ by 7 to 8 ps on
  the frozen tree. The chain was judged with the timer's alone.
- The rate clocks enter through the driving cell of the constraints
  (``BUFx4``), whose edges set the multiplexer's input. The line
  synthesizer's real edges and duty cycle are not modelled.
- Scan mode was not measured.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - frozen top, limit 572 ps
     - exit 1, 16 of 16 points with a phase under 572 ps at TT in otu4
   * - frozen top, limit 540 ps
     - exit 0
   * - a DEF that does not exist
     - exit 1, missing input
   * - a partition table that does not exist
     - exit 1, no partition table
   * - ``partition_duty.tcl`` without a table to write
     - exit 1

Run times
---------

A session of ``measure_duty.tcl`` took 40 to 90 s with one thread, with three
sessions side by side and other layouts running. ``partition_duty.tcl`` took
about 40 s a corner, and each simulation under 10 s.

Paired NAND2 stages in the multiplexer
--------------------------------------

The chains left the multiplexer's own distortion of up to 2 ps, 570.38 ps
high at SS and 571.54 ps low at TT at its output. The multiplexer was
therefore rebuilt so that every stage from a rate clock to ``port_clk`` is
the same inverting cell, in pairs. Each gate is a low-transparent latch
(``DLLx1``) behind an ``OR2x2`` of enable and test enable, and a
``NAND2x2`` whose output is the inverted gated clock. The join is a
``NAND2x2`` of the two inverted clocks, and the scan selection is a pair of
``NAND2x2`` with the select inverter on its side input. Each edge of a rate
clock thus falls once and rises once in each pair (gate and join, then the
two levels of the selection). The function, the port names and the
measured point (``u_clkmuxN/u_scan_mux/u_cell/Y``) are unchanged. The
deselected gate is held at its inverted output (1) by case analysis, the
NAND2 stages are set dont_touch after the floorplan, and the duty script cuts
the arcs of the gate latches, whose enable arrivals the timer would
otherwise merge with the clock's own.

The RTL passed the bench (``make sim``, 10 of 10), the synthesized top's
equivalence (``make equiv-top``, 41 units and the shell proved, then the
top against the units netlist) and the zero-delay rate-switch simulation of
the synthesized netlist with monitors at both points. Of the bad inputs the
forced 10G enable still fails on port 3 alone (208 short phases, 2 rate
checks wrong), and the status moved to the rising edge still passes, as
before.

The design change stays on the branch ``duty`` (commits 1d046d8 and d4997be),
not on main. The top was synthesized and taken through the clock-tree stage
in a build of its own at commit d4997be, with the partition views of the e1648f9 layout,
and timed on placement estimates as above with the scripts of commit
293cfd8, with the tree as built and with the chains of
``apply_chain.tcl``, at SS, TT and FF::

  python3 scripts/duty/compact_def.py build/pnr/osux_top/7_clock_tree.def build/duty/top_nand_cts.def
  DUTY_DEF=build/duty/top_nand_cts.def DUTY_CORNER=tt DUTY_MODE=otu4 DUTY_THREADS=1 \
    DUTY_STAGES=build/duty/flow/tree_stages_tt.tsv DUTY_SDF_OUT=build/duty/sim/tree_tt.sdf \
    DUTY_NETLIST_OUT=build/duty/sim/tree_tt.v openroad -no_splash -exit scripts/duty/measure_duty.tcl
  DUTY_DEF=build/duty/top_nand_cts.def DUTY_CORNER=tt DUTY_MODE=otu4 DUTY_THREADS=1 \
    DUTY_EDIT=scripts/duty/apply_chain.tcl DUTY_SDF_OUT=build/duty/sim/chain_tt.sdf \
    DUTY_NETLIST_OUT=build/duty/sim/chain_tt.v openroad -no_splash -exit scripts/duty/measure_duty.tcl
  MUX_SIM_OUT=build/duty/sim/runs scripts/mux_sim/run_mux_sim.sh chain_tt build/duty/sim/chain_tt.v stub build/duty/sim/chain_tt.sdf

.. list-table:: Shortest phases over the eight ports in otu4, timer (ps)
   :header-rows: 1

   * - corner
     - point
     - high before
     - low before
     - high after, tree
     - low after, tree
     - high after, chains
     - low after, chains
   * - SS
     - multiplexer
     - 570.38
     - 572.06
     - 572.43
     - 567.93
     - 566.22
     - 574.46
   * - SS
     - partition pin
     - 570.32
     - 572.50
     - 585.03
     - 545.72
     - 564.95
     - 572.59
   * - TT
     - multiplexer
     - 572.22
     - 571.54
     - 575.95
     - 566.26
     - 572.44
     - 570.15
   * - TT
     - partition pin
     - 572.36
     - 571.02
     - 589.14
     - 542.28
     - 572.35
     - 567.63
   * - FF
     - multiplexer
     - 572.27
     - 571.45
     - 576.98
     - 565.66
     - 574.90
     - 568.01
   * - FF
     - partition pin
     - 572.50
     - 570.94
     - 589.76
     - 542.87
     - 574.80
     - 566.33

"Before" is the frozen top with the chains, as in the table of the Fix. The
same chains on the e1648f9 layout read 566.45 ps high at SS, 571.10 ps low
at TT and 569.94 ps low at FF. The netlist simulation used the timer's SDF of
the same session and stub partitions. Every delay file was applied in full
but for 252 empty values.

.. list-table:: Netlist simulation, shortest phases over the eight ports in steady running (ps)
   :header-rows: 1

   * - corner
     - point
     - high, tree
     - low, tree
     - high, chains
     - low, chains
   * - SS
     - multiplexer
     - 572.8
     - 568.4
     - 567.0
     - 575.3
   * - SS
     - partition pin
     - 589.8
     - 545.7
     - 569.8
     - 572.6
   * - TT
     - multiplexer
     - 576.1
     - 566.3
     - 572.8
     - 570.4
   * - TT
     - partition pin
     - 593.0
     - 542.3
     - 575.4
     - 567.6
   * - FF
     - multiplexer
     - 577.1
     - 565.8
     - 574.9
     - 568.2
   * - FF
     - partition pin
     - 592.2
     - 542.9
     - 576.8
     - 566.3

The earlier simulation read the pins alone, 572.7 ps high and 571.1 ps low
at TT with the chains, and the e1648f9 layout as routed gives 557.1 ps low
(``make mux-sim-sdf``). In the switch windows port 0 also showed a runt high
phase at SS and TT, 196.9 and 36.6 ps at the multiplexer with the chains
(203.8 and 40.4 ps with the tree), at 3,140.5 ns in the TT run, during the
core reset that hands the ports back to 100G. No phase was unknown and no
rate check was wrong.

Cause
~~~~~

The second pair matches. The first does not, because the gate's NAND2 takes
its input from the rate-clock port net, whose edges are three times slower
than those between the stages. The figures are from the stage report of the
flow layout, port 0, with the tree as built. A positive lag shortens the low
phase.

.. list-table:: Lag of the fall behind the rise added by each stage, port 0 (ps)
   :header-rows: 1

   * - corner
     - at the gate input
     - gate
     - join
     - scan select, first
     - scan select, output
     - at the output
     - slews at the gate input, rise and fall
     - slews at the join input
   * - SS
     - -4.37
     - 12.82
     - -4.25
     - 6.37
     - -6.58
     - 3.99
     - 88.5, 75.9
     - 41.8, 25.8
   * - TT
     - -1.70
     - 10.99
     - -3.59
     - 4.51
     - -4.78
     - 5.43
     - 66.0, 60.1
     - 28.6, 18.1
   * - FF
     - -0.96
     - 9.85
     - -3.21
     - 3.57
     - -4.01
     - 5.24
     - 56.4, 53.8
     - 22.5, 14.7

The gate and the join leave 6.6 to 8.6 ps, while the two selection stages
cancel to 0.2 to 0.4 ps. The rate-clock root adds 1 to 4.4 ps of the
opposite sign. A NAND2 whose input falls slowly rises late, so no size of
the same cell matches the first stage, and the sign of the sum changes
between SS and FF once the chains load the output. On a placed copy of the
e1648f9 top (``DUTY_EDIT=scripts/duty/apply_nand_mux.tcl``) the stages in a
row gave 570.37 ps high at SS but 565.58 ps low at TT and 562.84 ps low at
FF, and stages 40 um apart towards the partition (``DUTY_NAND_LEG=40``)
gave 565.52, 562.98 and 562.71 ps low.

The runt pulse comes from the gate latch. The tree builder takes the latch
as a register and puts it behind the rate-clock tree with the
synchronizers, while the NAND2 stays on the port net, so the latch closes
hundreds of ps after the NAND2 has passed the rising edge. The 10G enable
falls asynchronously at a core reset, and where it falls inside that window
the latch still follows it and cuts the high phase. The kit's clock gate
keeps latch and gate on one clock node.

Open
~~~~

- The change misses by more than the earlier design at the multiplexer
  (565.66 ps against 570.38 ps) and at the pins with chains (564.95 ps
  against 570.32 ps), and it adds the runt pulse. It is not a fix, and
  it is not on main. This was the third attempt after the inverter chains
  and the single-cell swaps; the limit stays open in ``signoff/pending``.
- The top was not routed in this build. Global routing, detailed routing,
  the ECO stage and the final timing were stopped to free the threads, so
  ``make mux-sim`` and ``make mux-sim-sdf`` did not run on a routed netlist,
  and the routed top's equivalence was not checked.
- Modes otu2 and scan, the partition's own lag at the registers and every
  sign-off group were not run on the new layout.

The rate clock's input on the release layout
---------------------------------------------

The release layouts (top of commit b6d11d0) were timed again with the
SDF files of the rate-switch simulation, one corner a session, to split the
remaining distortion between the multiplexer's cells and what reaches them::

  python3 scripts/duty/compact_def.py build/pnr/osux_top/final.def build/duty4/top.def
  DUTY_DEF=build/duty4/top.def DUTY_CORNER=ss DUTY_MODE=otu4 DUTY_THREADS=1 \
    DUTY_SDF=build/rate_sim/sdf/ss/osux_top.sdf DUTY_STAGES=build/duty4/stages_ss.tsv \
    DUTY_REPORT=build/duty4/phases_ss.tsv openroad -no_splash -exit scripts/duty/measure_duty.tcl

and the same at TT and FF. The shortest phases at the multiplexer outputs
are 570.49 ps at SS (port 1), 571.93 ps at TT (port 7) and 571.81 ps at FF
(port 7), within 0.3 ps of the simulation's 570.2, 571.8 and 571.8 ps, and
every one is a high phase: here the fall arrives early. The stage report
splits the lag of the fall behind the rise into the part that arrives at the
clock gate's CLK pin and the part that the gate, the OR join and the scan
multiplexer add.

.. list-table:: Lag of the fall behind the rise over the eight ports (ps)
   :header-rows: 1

   * - corner
     - at the clock gate's input
     - gate, join and scan multiplexer
     - at the multiplexer output
     - high phase with a distortion-free multiplexer
   * - SS
     - -2.89 to -1.69
     - +0.34 to +1.58
     - -1.91 to -0.11
     - 569.51 to 570.71
   * - TT
     - -1.17 to -0.51
     - +0.31 to +1.09
     - -0.47 to +0.22
     - 571.23 to 571.89
   * - FF
     - -0.68 to -0.43
     - +0.01 to +0.48
     - -0.55 to -0.20
     - 571.72 to 571.97

The lag at the gate's input is the delay of the port net in the SDF
(``INTERCONNECT otu4_clk_1 u_clkmux1/u_gate_otu4/u_icg/CLK``, 29.16 to
31.00 ps rising and 26.43 to 28.11 ps falling at SS). The SDF writer puts
the driving cell of the constraints into that delay, and the constraints
drive every input, the rate clocks included, by ``BUFx4_ASAP7_75t_R`` as the
plan's port budgets say. Its fall is faster than its rise, by 1.7 to 2.9 ps
at SS and 0.4 to 0.7 ps at FF, so the clock that enters the multiplexer
already has a high phase shorter than 572 ps on every port and at every
corner. A multiplexer without any distortion of its own would therefore
miss the limit everywhere (last column). The present cells lag the fall by
up to 1.6 ps, which happens to offset part of the input's distortion, and
that is why TT passes on most ports.

The limit can be met under this driver only by a multiplexer whose own lag
matches the driver's at every corner, port by port, to 0.4 ps: +1.7 to
+2.9 ps at SS but +0.4 to +0.7 ps at FF. The single cells tried so far
change their lag by at most 1.6 ps between the corners, and none in the
required ratio. A copy of the driver cell at the same load, inverted in the
multiplexer's path, would track it, but it would cancel a model of the line
synthesizer's output stage, not the real one, whose duty cycle the
requirements do not give. Neither was built.

The driver's share was confirmed by timing the same copy on placement
estimates (no SDF) twice at each corner, once with the constraints as they
stand and once from a scratch copy of them in which ``set_driving_cell`` on
the inputs is replaced by ``set_input_transition 0``::

  mkdir -p build/duty4/nodriver/constraints
  ln -s $PWD/scripts $PWD/build build/duty4/nodriver/
  sed 's/^set_driving_cell .*all_inputs.*/set_input_transition 0 [all_inputs]/' \
    constraints/osux_top_otu4.sdc > build/duty4/nodriver/constraints/osux_top_otu4.sdc
  cd build/duty4/nodriver && DUTY_DEF=build/duty4/top.def DUTY_CORNER=ss DUTY_MODE=otu4 \
    DUTY_THREADS=1 DUTY_STAGES=stages_nodriver_ss.tsv DUTY_REPORT=phases_nodriver_ss.tsv \
    openroad -no_splash -exit scripts/duty/measure_duty.tcl

and the same at TT and FF, and from the project's root for the driver. With
the driver, the lag at the gate's
input is -4.27 to -2.81 ps at SS, -1.53 to -1.11 ps at TT and -0.77 to
-0.63 ps at FF; with an ideal edge it is +0.05 ps at every corner. The
multiplexer's cells then decide alone, and they still lag the fall by up to
1.07 ps at SS, 0.75 ps at TT and 0.51 ps at FF.

.. list-table:: Shortest phase at the multiplexer outputs, placement estimates (ps)
   :header-rows: 1

   * - corner
     - constraints' driver
     - ideal edge at the pins
   * - SS
     - 568.70 (8 of 8 ports short)
     - 571.24 (6 of 8 short)
   * - TT
     - 571.84 (1 of 8 short)
     - 571.65 (3 of 8 short)
   * - FF
     - 571.87 (2 of 8 short)
     - 571.89 (1 of 8 short)

So the driver sets most of the shortfall at SS, and the multiplexer's cells
alone would still miss by up to 0.8 ps there. Their lag also differs from
port to port, over 1.24 ps at SS with the SDF (+0.34 to +1.58 ps) and over
1.55 ps with an ideal edge (-0.48 to +1.07 ps). The limit leaves a window
of 0.8 ps for the lag (572.4 +/- 0.4 ps for either phase), so no duty
cycle common to the eight rate clocks would let every port pass at SS. The placement estimates price
the port nets differently from the SDF (the rows above come from the SDF), so
only the comparison between the two columns is meant here.

Nothing in the design was changed by this analysis. The row
``mux_netlist_sim`` in ``signoff/pending`` stays open with the simulated
figures.
