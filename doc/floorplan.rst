Hutch-OSUX floorplan
====================

The switch is laid out in two levels. The partition ``osux_port`` is placed
first and hardened, and its abstract and placed timing view are then used
eight times in the top ``osux_top``, which holds the 92 SRAM macros and the
shared logic. Both levels are built by the scripts in ``flow/``, one script a
stage, and every stage starts from the database that the one before it saved.
The commands that run them are in ``tools/`` (see its README).

The figures in this document come from the first netlists of both levels.
Sizes are computed by the floorplan scripts from the netlist and the macro
views, so they move with the netlists.

Partition ``osux_port``
-----------------------

Size
~~~~

The core is sized from the synthesized cell area *A* so that the final layout,
with its scan flops, repair buffers and clock tree, sits at 68%::

   core area = A x 1.12 x 1.16 / 0.68

The die is 2:1, with a core margin of 1.08 um on every side. The width is
rounded up to 0.432 um, a common multiple of the site width (0.054 um) and of
the M3 and M5 pitches, and the height to 2.16 um, eight rows, which is also a
multiple of the M4 pitch. This keeps the abstract on the grids of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cell area
     - 3003.0 um2
   * - core area from the rule
     - 5737.6 um2
   * - die
     - 109.296 x 56.160 um
   * - core
     - 107.136 x 54.000 um (200 rows)
   * - placed cells and taps
     - 3749 um2, 64.8% of the core

Scan added 19% to the cell area, more than the 12% of the rule, because more
than half of the cells are flops. With the port buffers and repair the placed
area is 25% over the synthesized one, against 30% planned for the whole
layout, so the clock tree and hold repair have about 5% of area left before
the core passes 68%.

Pins
~~~~

Line pins are on the west edge and fabric, control and scan pins on the east
edge, so that a mirrored copy at the top keeps its line side on the die edge.
Each group is held to a band of its edge, given as fractions of the height
from the south corner. Pins are placed on M4 and M6 and are placed again after
the first global placement, within the same bands, to follow the cells.

.. list-table::
   :header-rows: 1

   * - edge
     - band
     - pins
   * - east
     - 0.88 to 1.00
     - ``scan_*``, ``cfg_*``, ``st_*``, ``ev_*``, ``core_rst_n``
   * - east
     - 0.52 to 0.88
     - ``ig_*`` (268)
   * - east
     - 0.48 to 0.52
     - ``core_clk``
   * - east
     - 0.04 to 0.48
     - ``eg_*`` (268)
   * - west
     - 0.52 to 0.96
     - ``rx_*`` (130)
   * - west
     - 0.48 to 0.52
     - ``port_clk``, ``line_rst_n``
   * - west
     - 0.04 to 0.48
     - ``tx_*`` (131)

At two tracks between pins, M4 and M6 together give about 18 pins per um of
edge, so the narrowest fabric band (20 um for 268 pins) is about 70% full.

Rows, taps and layers
~~~~~~~~~~~~~~~~~~~~~

Rows fill the core. ``TAPCELL_ASAP7_75t_R`` is placed as end cap at both ends
of every row and as tap every 25 um, inside the 30 um rule of the kit.
Signals are routed on M2 to M6, clocks on M4 to M6. M1 carries only cell pins
and rails. Nothing of the partition is above M6, so the top may route over it
on M7.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps and the supply pins of the abstract

The top joins the M6 straps from its own M7 straps, so the partition needs no
ring.

Scan
~~~~

After the floorplan, every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same
drive and flavor. ``SDFH`` has only ``QN``, like ``DFFHQN``, so the function
is unchanged and each chain inverts at every stage. Flops with an asynchronous
reset (``DFFASRHQN``, the reset synchronizers) have no scan twin and stay
plain. ``DFFHQx4`` has none either and is barred in synthesis.

After the first global placement the flops of each clock tree are split by x
into the chains of that tree and stitched in a serpentine over bands of
5.4 um. The tree of a flop is found by tracing its clock pin back through
buffers, inverters and clock gates to a port.

.. list-table::
   :header-rows: 1

   * - chain
     - tree
     - flops
   * - 0
     - ``port_clk``
     - 1102
   * - 1
     - ``port_clk``
     - 1103
   * - 2
     - ``core_clk``
     - 2801
   * - 3
     - ``core_clk``
     - 2802

No chain ends on a synchronizer's first stage. A flop counts as one when its
name says so (a ``stage1`` register under a ``*sync`` instance) or when a flop
of another tree is within three gates of its data input. Where the last flop
of a chain is one, the nearest flop before it that is not takes its place.

Views for the top
~~~~~~~~~~~~~~~~~

The abstract is written with every layer used by the partition blocked, and
the supply pins on M6. The placed timing view is written at SS in a session
that loads only that corner, from the otu4 constraints with their
``set_driving_cell`` lines taken out, so that no arc carries the driver of a
port. The same view serves both rates and scan, since the partition's clocks
are defined on its own pins.

Top ``osux_top``
----------------

Die
~~~

The four partitions of each side are stacked with channels of at most 12 um
between them and to the die edge, so the height is::

   H = 4 x Hp + 5 x c,  c <= 12 um

The middle, between the partition columns, must hold the keep-out and above
it the banks, the crossbar band and the tables. The banks are lifted 4.32 um
over the keep-out and take four row groups of 34.56 um. The crossbar band is
at least 25.92 um, the *n* rows of 42 um tables stand 4.32 um apart, the
north channel is *c*, and two grid steps of 2.16 um cover snapping. Since the
keep-out takes a fifth of the height::

   H >= (168.48 + 46.32 n + c) / 0.8

The scripts first widen the channels to 12 um and then drop the tables from
two rows to one before they give up. The width is the larger of 1.5 H and the
partition columns plus the middle, which is the row of banks with the slot
links beside it, or the row of tables if that is wider, plus 10.8 um on each
side for ``port_in`` and ``port_out``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition
     - 109.296 x 56.160 um
   * - channels
     - 11.66 um
   * - height
     - 282.96 um
   * - rows of tables
     - 1
   * - middle width needed
     - 300.0 um (the row of 24 tables)
   * - die
     - 542.16 x 282.96 um, 1.92:1
   * - placed cells and taps
     - 20465 um2, 29.4% of the core outside macros and keep-out

With the present partition the die is not 3:2. The partition is 56 um high
rather than the 80 um of the first estimate, so two rows of tables do not
fit above the banks, and the single row of 24 tables sets the width. A
partition at least 70.4 um high would give back the second row and a die of
about 1.7:1. The floorplan check reports the aspect as failed until this is
settled.

Partitions
~~~~~~~~~~

``u_port0`` to ``u_port3`` are stacked from north to south on the west edge
in orientation R0. ``u_port4`` to ``u_port7`` are placed on the east edge in
MY at the same heights, so port N+4 faces port N and both have their line
pins on the die edge. The instances are found by their master and numbered by
their names.

Keep-out and port clocks
~~~~~~~~~~~~~~~~~~~~~~~~

The line synthesizer's keep-out is a hard placement blockage of a sixth of the
die width by a fifth of its height on the south edge, starting at the center
line and extending east (90.4 x 56.6 um at present). Rows under it are cut so
that no tap lands there. The sixteen rate-clock pins are in a 43.2 um band of
the south edge just west of the keep-out, and the cells of ``u_clkmux0`` to
``u_clkmux7`` are fenced into the area above those pins, up to the top of
the keep-out.

Macros
~~~~~~

The banks sit in one row, centered on the die, 4.32 um above the keep-out.
Each bank is four columns of four ``fakeregfile_128x64``, one column per
64-bit slice and one macro per row group from the south. The macro pins are
all on the west edge in R0, so the columns are paired: the even column is
mirrored (MY) and faces the odd column in R0 across a 9.72 um decode channel,
and the backs of neighbouring pairs abut. Row groups are stacked at 34.56 um,
which leaves a gap that the 2.16 um macro halo removes from the rows.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - 64 ``fakeregfile_128x64`` (banks)
     - one row of 16 columns, 211.5 um wide and 137.3 um high, over the keep-out
     - MY for slices 0 and 2, R0 for 1 and 3
   * - 4 ``fakeram7_256x32`` (``slot_link``)
     - two at each end of the bank row, 10.8 um from it
     - pins toward the banks (MY west, R0 east)
   * - 24 ``fakeram7_256x32`` (``conn_table``, ``queue_state``, ``calendar``)
     - rows along the north edge, in that order from the west, in pairs facing 6.48 um channels
     - MY and R0 in turn

The ``queue_state`` macros are in the middle of the table row, so the queue
engines are placed between the two ends of the bank row, where the slot links
are. With ``queue_state`` at the east end, the engines went east too and the
paths to the western slot links missed by 30 ps.

The macros are classified by master and by name. A bank macro takes its bank,
row group and slice from the first three numbers after ``bank`` in its
instance name, and a table macro its index from the first number after its
kind, or else the last number in its name. The check fails if the 64 bank
positions are not all distinct.

Standard cells are left to the placer. The crossbars and arbiters are not
fenced into the band north of the banks, and at present the write crossbar and
``port_in`` spread over the bank channels and the area south of the banks.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - band
   * - ``rxN_*``, ``line_rst_n_N``, ``txN_*``
     - west for N = 0 to 3, east for N = 4 to 7
     - beside partition N, rx in its north half and tx in its south half
   * - ``otu4_clk_N``, ``otu2_clk_N``
     - south
     - 43.2 um west of the keep-out
   * - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_*``
     - north
     - over the middle

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails
   * - M5
     - vertical
     - 0.12
     - 10.8
     - straps, joined to the SRAM supply pins on M4
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps
   * - M7
     - vertical
     - 0.544
     - 21.6
     - straps, joined to the partition pins on M6
   * - M8
     - horizontal
     - 1.6
     - 43.2
     - power only
   * - M9
     - vertical
     - 1.6
     - 43.2
     - power only, the supply pins of the top

The vias from M6 to M7 are given a cut pitch of 0.078 um and those from M8 to
M9 0.114 um, because the default via arrays break the V6 spacing rule and the
wire check on M8 and M9. The platform gives M8 and M9 no resistance, so the
flow sets them to 8.4e-3 and 8.9e-3, in the units of the platform's RC
script, before timing. Signals are routed on M2 to M7, and M8 and
M9 carry nothing but supply.

Scan
~~~~

The top's own flops are swapped as in the partition. The registers of the
clock multiplexers have asynchronous resets and stay plain, as do the reset
synchronizers. The eight top chains are shared over the trees by their flop
counts. The ``pclk`` tree has too few flops for a chain of its own, so it
joins the shortest chain behind a lockup latch (``DLLx1``) clocked by the last
flop before it.

.. list-table::
   :header-rows: 1

   * - chains
     - tree
     - flops each
   * - 0 to 5, 7
     - ``core_clk``
     - 2713 to 2714
   * - 6
     - ``core_clk``, then ``pclk`` behind the lockup latch
     - 2805

The chains of the partitions stay inside them, on ``scan_in[8+4N+k]`` and
``scan_out[8+4N+k]``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - 1_floorplan
     - ``floorplan.tcl``
     - die, rows, tracks, macros, keep-out, pins, taps
   * - 2_scan_swap
     - ``scan_swap.tcl``
     - flops to scan flops
   * - 3_pdn
     - ``pdn.tcl``
     - power grid
   * - 4_global_place
     - ``global_place.tcl``
     - placement, pins again, timing-driven placement
   * - 5_scan_chains
     - ``scan_chains.tcl``
     - chains by location
   * - 6_detail_place
     - ``detail_place.tcl``
     - port buffers, repair, detailed placement
   * - timing
     - ``timing.tcl``
     - WNS and TNS per mode and clock
   * - views (partition)
     - ``views.tcl``
     - abstract and placed timing view

Each stage writes ``<stage>.odb`` and ``<stage>.def`` into ``build/pnr/<level>/``
and its log into ``logs/``. ``reports/`` holds the scan swap and chain lists,
the timing summary of each mode (``timing_<mode>.tsv``) with its worst paths
(``timing_<mode>.rpt``), and the stage times. Timing is at SS with ideal
clocks (``clock_tree_built`` is 0), the derates of 5% (10% on the SRAMs) and
the uncertainties of the SDC. The goal is a WNS within 5% of the period of
every clock in every mode, which is -37 ps for ``core_clk``.

``scripts/check_floorplan.tcl`` reads the placed DEF of a level and the
level's settings and checks them against the targets below. Each failed
check is printed with its cause, and the script exits with 1 if any fails or
cannot run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - placed
     - every instance is placed
   * - aspect
     - 2:1 for the partition, 3:2 for the top, within 15%
   * - utilization
     - cells and taps at most 68% of the core outside macros and keep-out
   * - taps
     - every row has a tap
   * - layers
     - signals up to M6 (partition) or M7 (top), supply up to M6 or M9
   * - pins
     - every pin on its edge and in its band
   * - macros_inside
     - macros inside the die and apart
   * - partitions
     - order, R0 and MY, port N+4 facing port N, channels at most 12 um
   * - keepout
     - a sixth by a fifth of the die on the south edge, east of center, empty
   * - clock_muxes
     - multiplexer cells between the rate-clock pins and the top of the keep-out
   * - banks
     - 64 distinct positions, MY and R0 by slice, each facing its partner, a row over the keep-out
   * - tables
     - tables north of the crossbar band, slot links beside the banks
   * - chains
     - each chain from ``scan_in[k]`` to ``scan_out[k]``, on its tree or behind a lockup latch, not ending on a synchronizer, and every scan flop on exactly one chain

Placed results
--------------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - clock
     - period (ps)
     - WNS (ps)
     - TNS (ps)
   * - osux_port
     - otu4, otu2
     - core_clk
     - 740.7
     - 118.6
     - 0
   * - osux_port
     - otu4
     - otu4_clk
     - 1144.8
     - 314.3
     - 0
   * - osux_port
     - otu2
     - otu2_clk
     - 11953
     - 6506.2
     - 0
   * - osux_port
     - scan
     - scan_clk
     - 8000
     - 3554.3
     - 0
   * - osux_top
     - otu4, otu2
     - core_clk
     - 740.7
     - -8.0
     - -27.9
   * - osux_top
     - otu4, otu2
     - pclk
     - 10000
     - -432.7
     - -432.7
   * - osux_top
     - all
     - otu4_clk_N
     - 1144.8
     - 324.1 or more
     - 0
   * - osux_top
     - all
     - otu2_clk_N
     - 11953
     - 5484.8 or more
     - 0
   * - osux_top
     - scan
     - scan_clk
     - 8000
     - 1626.2
     - 0

The eight failing ``core_clk`` endpoints at the top are all in
``u_slot_alloc`` (``at_limit`` and ``alloc_pointer``). Their paths start at the
``u_lookup`` buffers and pass the round-robin pick, the refusal, the grant,
the count adder and the limit compare in one cycle, about 26 gates. The only
failing ``pclk`` path is the scan path from the lockup latch of chain 6 into
the first ``pclk`` flop, which the functional constraints time as a
``core_clk`` to ``pclk`` path.
