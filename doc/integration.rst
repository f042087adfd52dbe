Hutch-OSUX integration
======================

``osux_top`` is handed to chip integration as a hard macro of 548.64 x
362.88 um in the ASAP7 kit. It holds the eight hardened port partitions
(``osux_port``, instances ``u_port0`` to ``u_port7``), the 92 SRAM macros and
the port clock multiplexers, and it is timed in the modes otu4, otu2 and scan.
The partition's own views are handed off as well, because a flat run of the
chip needs its netlist and parasitics and the top's model was built with its
Liberty.

``make views`` writes every view from the routed layouts in ``build/pnr/``
into ``build/views/<level>/``, and ``make views-check`` reads them back as
an integrator would. ``make signoff`` runs both after the sign-off runs and
compares with those very runs. The views are always written from whichever
layout is in ``build/``, and ``build/views/summary.txt`` then holds the
outline, pin, clock and read-back figures of that layout.

Unless a figure names another run, it comes from the views written by
``make views`` on the top's layout of commit b6d11d0 (the seventh
static-drop attempt, the layout of the top's fourth whole sign-off run) and
the partition's layout of commit 1ef29cb (its last whole sign-off run). The
read-back (section Read-back) names the layout that it ran on.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files under ``build/views/``
     - written by
   * - GDS
     - ``osux_top/gds/osux_top.gds`` (partitions merged),
       ``osux_port/gds/osux_port.gds``
     - the layout flow's GDS merge, copied
   * - LEF abstract
     - ``osux_top/lef/osux_top.lef``, ``osux_port/lef/osux_port.lef``
     - ``write_abstract_lef -bloat_occupied_layers``; the partition's is the
       one that the top was laid out with
   * - Liberty
     - ``osux_top/lib/osux_top_<rate>_<corner>.lib`` (rate otu4 or otu2),
       ``osux_port/lib/osux_port_<corner>.lib``
     - ``write_timing_model``, one corner a session, from the SDC without
       ``set_driving_cell``; the partition's are those that the top was
       laid out and signed off with
   * - Verilog
     - ``<level>/verilog/<level>.v`` for simulation and timing,
       ``<level>/verilog/<level>_pg.v`` for LVS
     - ``write_verilog`` on the routed layout; the first leaves out the
       filler and tap cells and has no supply pins, the second has both
   * - SPEF
     - ``<level>/spef/<level>.spef``
     - the timer's extraction with the kit's rules and via resistances, as
       in sign-off
   * - SDC
     - ``<level>/sdc/<level>_<mode>_<corner>.sdc``
     - ``scripts/views/standalone_sdc.py`` from ``constraints/`` and the
       clock arrivals of the routed trees

The Liberty models of the top are written for each rate, because its line
ports are timed against otu4_clk_N or otu2_clk_N depending on which gate of
the port clock multiplexer runs. The partition has one port clock pin for
both rates, so one model serves both. Both levels' models are written in the
functional mode with scan_mode and scan_en held low, so scan shift at the
chip is timed flat.

ASAP7 gives one set of extraction rules, so one SPEF stands for SS, TT and FF,
as in sign-off. The top's SPEF holds the top's own nets, and the partitions
stand in it as instances. A flat run of the chip reads the top's SPEF and
then the partition's once for each instance, with ``read_spef -path
u_portN``. The top's SDC sees each partition as a block, so the crossings
inside a partition have their exceptions only in the partition's SDC. A flat
run applies those to each instance, with the pins prefixed and the clocks
renamed to the top clocks that reach it, as
``scripts/flat/partition_exceptions.tcl`` does for ``make flat-timing``.

The SDC files stand alone: they source nothing and call no procedure. In
the project's constraints each port budget counts from the mean clock arrival
at the registers, which a procedure of the installed sign-off command finds
on the built tree. The standalone files give that arrival as numbers instead, one table
at the head of each file, for the corner in its name: the early and late
arrival of the rising edge at the register nearest the mean, which is the
register that sign-off's timer takes as the reference pin. Input delays add
the arrival of their own side and output delays take it off. Each file ends
with ``set_propagated_clock [all_clocks]``. Every exception keeps the reason
written above it in ``constraints/``, and the writer stops on an exception
without one.

Using the views
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - task
     - views
   * - placement and routing of the chip
     - LEF abstract and GDS of the top
   * - timing of the chip with the top as a block
     - LEF and the Liberty of the top at each corner and rate
   * - flat timing of the chip
     - both netlists (``<level>.v``), both SPEF files, the kit's Liberty, the
       top's SDC of the mode and corner, and the exceptions of the
       partition's SDC applied to each instance
   * - gate-level simulation
     - both ``<level>.v``, the kit's cell models, and the SRAM models in
       ``rtl/macros/``
   * - LVS of the chip
     - both ``<level>_pg.v`` and the GDS

Time to write the views
~~~~~~~~~~~~~~~~~~~~~~~

Each session runs with one thread (``VIEWS_THREADS``); ``make -j2 views``
runs two at a time. ``build/views/times.tsv`` holds the times of the last
run. From an empty ``build/views``, ``make -j2 views views-check`` took 43
minutes, most of it in the top's clock arrival sessions, which find the
reference register of each clock in the timer. The pin check takes under
20 s for the top.

.. list-table:: Time per view, one thread (s)
   :header-rows: 1

   * - view
     - osux_port
     - osux_top
   * - GDS (copy)
     - under 1
     - under 1
   * - LEF abstract
     - copied
     - 4.3
   * - Liberty, one rate and corner
     - copied
     - 30.5 to 42.4
   * - both netlists
     - 0.8
     - 4.1
   * - SPEF
     - 9.7
     - 131.5
   * - clock arrivals and SDC, one mode and corner
     - 25.2 to 40.5
     - 161.8 to 309.0
   * - read-back, one mode and corner
     - 14.2 to 17.1
     - 107.7 to 123.7

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - routing layers
     - signal pins
   * - osux_top
     - 548.64 x 362.88
     - M1 to M7 for signals, M8 and M9 for power
     - west and east: 1,048 each (M4 616, M6 432); north: 179 (M5 104,
       M7 75); south: 16 (M5 13, M7 3)
   * - osux_port
     - 111.888 x 58.32
     - M1 to M6
     - east: 553 (M4 323, M6 230); west: 263 (M4 154, M6 109)

The top's line ports of ports 0 to 3 are on the west edge and those of ports
4 to 7 on the east edge, each partition's pins level with it. core_clk, pclk,
the APB, the resets and the scan ports are on the north edge. The sixteen
rate-clock pins (otu4_clk_N, otu2_clk_N) are on the south edge in a 43.2 um
band just west of the keep-out. The partition's line
pins are on its outer edge and its fabric, clock, reset and scan pins on its
inner edge; the partitions of ports 4 to 7 are mirrored (MY) at the top.

``make views-check`` compares every pin of each abstract with the labels of
its GDS (``scripts/views/check_pins.py``): each LEF pin must have a label of
its name on the pin's layer inside the pin's shape, and each label a pin.
On the layouts of b6d11d0 (top) and 1ef29cb (partition) all 818 pins of
the partition and all 2,293 of the top, supply pins included, match their
labels (the pin part of ``make views-check`` on the build of commit
b6d11d0).

Supply pins and feed
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - shapes
   * - osux_top
     - VDD, VSS
     - 51 vertical straps each on M9, 2.0 um wide, VDD and VSS paired at a
       pitch of 10.8 um
   * - osux_port
     - VDD, VSS
     - 11 horizontal straps each on M6, 0.288 um wide at a pitch of 5.4 um

The block has one supply, VDD at 0.7 V, and one ground. The chip must feed
every M9 strap of both nets along its whole length, from bumps or a grid
above; the drop figures below assume that feed, and any fewer points of entry
add to them. Inside the top the M9 straps reach the partitions through M8 to
M7 and the M7 straps join the partitions' M6 pins, so a partition is never
fed from the chip directly. Both GDS files label VDD and VSS on one strap
each.

Keep-out
--------

The abstracts block every layer that their level uses over the whole outline
(the threshold implants and M1 to M9 for the top, the implants and M1 to
M6 for the partition), so the chip places and routes nothing over the top. The top itself
routes M7 over the partitions.

The line synthesizer's keep-out inside the top is a hard placement blockage
of 91.44 x 72.576 um on the south edge, from the center line eastwards
(274.32 to 365.76 um in x). It holds no cell, but the top's power grid and
some signal wires cross it. In the routed DEF of the b6d11d0 layout
(``scripts/keepout_wires.py build/pnr/osux_top/final.def``) there are 38
signal wire segments on M2 to M7, 291 um in all inside the keep-out, with 23
vias, and the grid's straps on M5 to M9 (75 segments) with their via stacks;
in the GDS of the e1648f9 layout there were 437 wire shapes on M2 to M4. As the abstract
stands, it also blocks every layer there. The synthesizer can therefore not
be placed in the keep-out until the top's layout has routing blockages over
it and its abstract a matching opening (see Known limits).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock pin
     - period (ps)
     - modes
     - reaches
   * - core_clk
     - 740.7
     - otu4, otu2
     - the top's registers and SRAMs, and each partition's core_clk pin
       through its own tree
   * - pclk
     - 10,000
     - otu4, otu2
     - the APB interface and the pclk half of the register bridge
   * - otu4_clk_N
     - 1,144.8
     - every mode
     - the 100G gate of multiplexer N, then partition N's port_clk
   * - otu2_clk_N
     - 11,953
     - every mode
     - the 10G gate of multiplexer N, then partition N's port_clk
   * - scan_clk
     - 8,000
     - scan
     - every scan flop, through the scan multiplexers at the roots

The insertion below runs from the top's clock pin to the registers of both
levels (SRAM clock pins are counted with the top's registers for core_clk);
skew is the spread of the registers' mean arrivals. The figures are the
layout flow's flat clock reports (``build/pnr/osux_top/reports/
clock_flat_final_<mode>_<corner>.tsv``, the layout of commit b6d11d0). For otu4_clk_N and otu2_clk_N the range
runs over the eight ports, and skew is the largest of any one port.

.. list-table:: Insertion and skew at the top's clock pins (ps)
   :header-rows: 1

   * - clock
     - mode
     - SS insertion
     - SS skew
     - TT insertion
     - TT skew
     - FF insertion
     - FF skew
   * - core_clk
     - otu4
     - 316.2 to 385.4
     - 69.2
     - 248.5 to 309.0
     - 60.5
     - 213.0 to 271.4
     - 58.4
   * - pclk
     - otu4
     - 88.3 to 89.8
     - 1.5
     - 66.7 to 67.9
     - 1.1
     - 54.8 to 56.0
     - 1.1
   * - otu4_clk_N
     - otu4
     - 345.9 to 445.2
     - 53.8
     - 258.7 to 340.8
     - 47.3
     - 211.4 to 285.8
     - 45.5
   * - otu2_clk_N
     - otu2
     - 346.2 to 482.6
     - 69.7
     - 258.9 to 370.5
     - 56.1
     - 211.3 to 311.7
     - 50.7
   * - scan_clk
     - scan
     - 476.4 to 545.5
     - 69.2
     - 377.6 to 438.1
     - 60.5
     - 319.8 to 384.7
     - 64.9

For otu4_clk_N and otu2_clk_N the spread includes the three to five
registers of each multiplexer, which the tree places ahead of the
partition's registers; the partition's own port_clk tree has at most 13.8 ps
of skew (``make flat-clock``).

.. list-table:: Insertion and skew at the partition's clock pins (ps)
   :header-rows: 1

   * - clock
     - SS insertion
     - SS skew
     - TT insertion
     - TT skew
     - FF insertion
     - FF skew
   * - core_clk
     - 155.6 to 166.7
     - 11.1
     - 114.8 to 124.1
     - 9.3
     - 92.3 to 105.7
     - 13.4
   * - port_clk (otu4 or otu2)
     - 145.4 to 151.9
     - 6.5
     - 106.3 to 114.6
     - 8.3
     - 84.5 to 97.1
     - 12.6
   * - scan_clk on both pins
     - 145.4 to 166.7
     - 21.3
     - 106.3 to 124.1
     - 17.8
     - 84.5 to 105.7
     - 21.2

The partition figures are from ``build/pnr/osux_port/reports/
clock_tree_final_<mode>_<corner>.tsv`` of the same layout run. The limits are
those of the specification's section Clock trees: 650 ps and 120 ps for
core_clk across both levels, 380 ps and 60 ps for port_clk.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis at the top
     - held at the partition
   * - otu4
     - scan_mode, scan_en and scan_clk at 0; the output of every 10G gate
       (``u_clkmux*/u_gate_otu2/u_icg/GCLK``) at 0
     - scan_mode and scan_en at 0; port_clk carries otu4_clk
   * - otu2
     - scan_mode, scan_en and scan_clk at 0; the output of every 100G gate
       (``u_clkmux*/u_gate_otu4/u_icg/GCLK``) at 0
     - scan_mode and scan_en at 0; port_clk carries otu2_clk
   * - scan
     - scan_mode at 1; core_clk and pclk at 0
     - scan_mode at 1; scan_clk on both core_clk and port_clk

In otu4 and otu2 the gate of the selected rate is left free, because the
timer passes no rising edge through a clock gate whose enable is held at 1.
Every port runs at the same rate in each mode; a chip with ports at mixed
rates is covered by the two modes together, since each port's logic only
ever sees one of its two clocks. In scan the rate clocks keep running the
multiplexers' synchronizers, which are on no chain.

Rate switch and port clock duty
-------------------------------

A port's rate is bit 1 of its PORT_CTRL register (0 for 100G, 1 for 10G);
every port comes out of a core reset at 100G. Software switches a port as
follows:

1. Stop the port's line traffic at a frame boundary (rxN_valid low).
2. Write PORT_CTRL with the new rate and the enable bit unchanged.
3. Read PORT_STATUS until bit 2 (10G clock running) shows the new rate.
4. Wait four cycles of the new port clock, then let traffic resume.

A 10G port gets its rate before it is enabled. Frames that are in flight on
the port while it switches may be lost, cut (counted as ABORTS) or replaced
by idle OSUs (TX_UNDERRUNS); other ports are not touched. The register block
passes a rate change to the multiplexer at most once every 96 core cycles
(71 ns). Both rate clocks of a port must run whenever the port is in use, and
during every core reset. txN_ready is free during a switch.

The multiplexer's output should have no phase shorter than 572 ps, half the
100G period less 0.4 ps for the cells. This is an open item
(``signoff/pending``, row ``mux_netlist_sim``):

.. list-table:: Shortest 100G port clock phase (ps)
   :header-rows: 1

   * - point
     - figure
     - run
   * - multiplexer output, zero delay
     - 572.4
     - ``make mux-sim``, all eight ports
   * - multiplexer output, TT / SS / FF, with the routed delays of both
       levels and traffic on all eight ports
     - 571.8 / 570.2 / 571.8 (the worst port)
     - ``make rate-sim-sdf`` on the layouts of commits b6d11d0 and 1ef29cb
       (*Rate switch under traffic on the routed netlists*, section Later
       layouts)
   * - partition pins, TT / SS / FF, same runs (not judged)
     - 558.8 / 560.1 / 560.0 (low phase)
     - as above
   * - partition pins with inverter chains, on a copy
     - 570.3 (SS) to 571.0
     - *Duty cycle of the port clocks at the top*, placement estimates, not in
       the flow

The line synthesizer's own duty cycle is not modelled: the constraints drive
every clock pin through a ``BUFx4``, and the SDF carries that driver in the
delay of each rate-clock port net. Its fall is faster than its rise, so the
clock reaches the multiplexer with its high phase already 1.7 to 2.9 ps short
at SS, 0.5 to 1.2 ps at TT and 0.4 to 0.7 ps at FF, and the multiplexer's own
cells lengthen it again by 0.0 to 1.6 ps (*Duty cycle of the port clocks at
the top*, section The rate clock's input on the release layout). The
integrator must hold the rate clocks' duty cycle to 50% within what the
block leaves, which is nothing at 100G as the layout stands. With an ideal
edge at the pins the multiplexer's own cells still leave 571.2 ps at SS, and
their distortion differs between the ports by more than the 0.8 ps that the
limit leaves, so no common duty cycle of the rate clocks meets it on every
port at SS.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clocks that must run while it is low
   * - core_rst_n
     - 40 ns
     - core_clk, and both rate clocks of every port
   * - presetn
     - 30 ns
     - pclk
   * - line_rst_n_N
     - 40 ns
     - core_clk and port N's selected rate clock

Each reset asserts asynchronously and is released through a two-flop
synchronizer in every clock it reaches, so the three may be released in any
order. At power-up all of them must be asserted together, with every clock
running, for at least their minimum times, and the outputs are undefined
until then. The minimum times are three cycles
of the slowest clock that a reset reaches plus three core cycles (specification,
section Resets). After core_rst_n is released the queue state is cleared in
256 core cycles, during which APB accesses wait. The connection tables and
calendars keep their contents through a core reset and are undefined after
power-up, so software writes them before it enables a port.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - length (flops)
     - pins
     - clock
   * - 0 to 6, the top's core_clk flops
     - 3,927 or 3,928
     - scan_in[6:0], scan_out[6:0]
     - scan_clk, through ``u_core_clk_mux``
   * - 7, the top's pclk flops
     - 92
     - scan_in[7], scan_out[7]
     - scan_clk, through ``u_pclk_mux``
   * - 8+4N and 9+4N, partition N's port_clk chains
     - 1,169 and 1,170
     - scan_in[8+4N+k], scan_out[8+4N+k]
     - scan_clk, through multiplexer N to port_clk
   * - 10+4N and 11+4N, partition N's core_clk chains
     - 2,867 each
     - as above
     - scan_clk, through ``u_core_clk_mux`` to core_clk

There are 40 chains. The lengths are from the layout reports
``build/pnr/<level>/reports/scan_chains.tsv`` of the layouts of b6d11d0
(top) and 1ef29cb (partition).
The pclk flops have a chain of their own, so that no chain changes clock
tree without a lockup latch. scan_mode is held
high for the whole of scan and scan_en is the shift enable; both are static
at 0 outside scan. scan_clk is 125 MHz, and every data port has a budget of
3,200 ps in scan. ``make scan-sim`` shifts through every chain of the routed
netlists (40 of 40 at the top, 4 of 4 in the partition; *Scan shift on the
routed netlists*).

Power and IR drop
-----------------

.. list-table:: Sign-off power and static IR drop at TT on the bench's workload
   :header-rows: 1

   * - figure
     - osux_top (with eight partitions)
     - osux_port
   * - total power
     - 449.3 mW (estimate)
     - 6.91 mW
   * - of which the SRAM macros
     - 309.0 mW (estimate)
     - none
   * - of which leakage
     - 12.2 mW
     - 0.03 mW
   * - static IR drop
     - VDD 2.08% (14.5 mV), VSS 1.97% (13.8 mV), against 2.4% (estimate)
     - 0.43% (3.0 mV) on the worse rail, against 0.6%

The top's figures are those of its fourth whole sign-off run, on the
layout of commit b6d11d0, with the eight partitions at 6.91 mW each; the
partition's are those of its whole sign-off run on the layout of 1ef29cb
(``runs/signoff.csv``). The top's worst points are signal buffers beside
bank 3. The first cut of Release 1.0, with the top layout of d6b3cd5, read
447.8 mW and 2.44% and 2.05%. The activity is the bench's workload run
(``test=workload``) from 3,656.3 to 6,953.9 ns. The SRAMs have a typical Liberty view only, which charges
1.345 pJ on every edge of every clock pin, and sign-off adds the locked
2 mW per 128x64 and 1 mW per 256x32 to each macro's own figure. Every figure
that includes the SRAMs is therefore an estimate, and so is the top's drop,
which sits at the bank SRAMs. The drop assumes the feed over every M9 strap
given above.

What the integrator must provide
--------------------------------

The port budgets below count from the mean clock arrival at the top's
registers, which each standalone SDC gives as numbers for its corner. The
logic outside the block must fit them. A chip that times the top as a block
with its Liberty model needs no budget of its own, because the model holds
the block's side.

.. list-table:: Budgets for the logic outside the block (ps)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - rxN_data, rxN_valid, rxN_sof, txN_ready in; txN_data, txN_valid,
       txN_sof out
     - otu4_clk_N (otu2_clk_N at 10G)
     - 457.9 and 0 (4,781.2 at 10G)
     - 457.9 and 0 (4,781.2 at 10G)
   * - apb_* in and out
     - pclk
     - 5,000 and 0
     - 5,000 and 0
   * - every data port, scan_en and scan_in in scan
     - scan_clk
     - 3,200 and 0
     - 3,200 and 0

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - drivers
     - every input, clock pins too, driven at least as strongly as a
       ``BUFx4_ASAP7_75t_R``, the driver of the constraints
   * - loads
     - at most 4 fF on every output
   * - clocks
     - the periods of the Clocks table; both rate clocks of a port running
       during a rate switch and during every core reset; the rate clocks'
       duty cycle as close to 50% as the line synthesizer allows
   * - resets
     - asserted together at power-up with every clock running, each for at
       least its minimum time; released in any order
   * - reset pins
     - asynchronous to every clock; no pulse shorter than the minimum time
   * - supply
     - VDD and VSS fed over every M9 strap
   * - static controls
     - scan_mode and scan_en low outside scan

Known limits and open items
---------------------------

- Both levels give SIGNOFF PASS: the top in its fourth whole run on the
  layout of b6d11d0 (29 checks; *Fourth whole sign-off run of the top*), the
  partition on the layout of 1ef29cb. The drop is an estimate in the sense
  that the SRAMs' power rests on their typical-only view plus the
  requirement's per-macro figure.
- The shortest 100G port clock phase at the multiplexer outputs is 570.2 ps
  at SS, 571.8 ps at TT and 571.8 ps at FF against 572 ps (row
  ``mux_netlist_sim``), and the low phase at the partition pins is 558.8 to
  566.9 ps, so
  the 100G line side has no margin left for the rate clock's own duty cycle.
- The line synthesizer's keep-out is crossed by the top's wires and grid and
  is blocked in the abstract.
- The SRAM macros have no layout in the kit: their cells are empty in the GDS,
  and their timing and power come from a typical view only.
- No Liberty model is written for scan, and none for a chip with ports at
  mixed rates; both are timed flat.
- The partition's Liberty and abstract are those the top was laid out with,
  written from the layout tool's own extraction; the SPEF handed off is the
  timer's extraction that sign-off uses.
- The read-back checks timing against sign-off's figures and pins against
  labels. Nothing else of the views (the models' arcs against the flat
  netlist, LVS from the ``_pg`` netlists, a gate-level simulation of the
  netlists from ``build/views``) was run.

Read-back
---------

``make views-check`` runs ``scripts/views/readback.tcl`` in a fresh timing
session for each level, mode and corner. It loads only the kit's Liberty, the
SRAM views and, at the top, the partition's Liberty from ``build/views``,
then the netlist, the SPEF and the standalone SDC, and it stops if a loaded
net has no parasitics. ``scripts/views/check_readback.py`` compares the worst
setup and hold slack with sign-off's figures and fails if any differs by more
than 0.5 ps, or if a figure or the reference cannot be read. The reference is
``scripts/views/reference.tsv``, written by ``scripts/views/reference.py``
from the sign-off reports of the runs it names, or the fresh reports of the
levels (``VIEWS_REFERENCE``), which ``make signoff`` passes.

The read-back ran on the layouts of 6cbacd4 (top) and 1ef29cb (partition)
against the reports of their whole sign-off runs, the top's at commit
4d16baf and the partition's on the bench of 6cbacd4, which
``scripts/views/reference.tsv`` now holds. All 36 figures agreed within
0.0005 ps, the rounding of sign-off's figures to 1 fs;
``build/views/readback/summary.tsv`` lists them. When the views of the
layout of b6d11d0 were read back against the reference of the layout of
d6b3cd5, 13 of the 36 figures were more than 0.5 ps off, as they should be
on another layout.

.. list-table:: Worst setup at SS and hold at FF, sign-off and read back (ps)
   :header-rows: 1

   * - level
     - mode
     - setup, sign-off
     - setup, read back
     - hold, sign-off
     - hold, read back
   * - osux_port
     - otu4 and otu2
     - 69.825
     - 69.8252
     - 6.705
     - 6.7046
   * - osux_port
     - scan
     - 3,720.086
     - 3,720.0865
     - 4.601
     - 4.6014
   * - osux_top
     - otu4
     - 19.424
     - 19.4246
     - 7.447
     - 7.4471
   * - osux_top
     - otu2
     - 26.324
     - 26.3242
     - 7.447
     - 7.4471
   * - osux_top
     - scan
     - 393.187
     - 393.1869
     - 7.447
     - 7.4471

The check is seen to fail on bad inputs with ``make views-bad``: constraints
written with another corner's clock arrivals, a missing or incomplete
reference, a SPEF without one loaded net, an exception without its reason, a
sourced file, and an abstract with a pin renamed or moved (*Hand-off views and
their read-back*).
