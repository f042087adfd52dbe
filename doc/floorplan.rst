Hutch-OSUX floorplan
====================

The switch is laid out in two levels. The partition ``osux_port`` is placed,
routed and hardened first. Its abstract and its timing views, one per
corner, are then used eight times in the top ``osux_top``, which holds the 92
SRAM macros and the shared logic. Both levels are built by the scripts in
``flow/``, one script a stage, and every stage starts from the database that
the one before it saved. The commands that run them are in ``tools/`` (see
its README).

Sizes are computed by the floorplan scripts from the netlist and the macro
views, so they move with the netlists. The figures below come from the
partition netlist at a crossing depth of 13 and the first top netlist.

Partition ``osux_port``
-----------------------

Size
~~~~

The core is sized from the synthesized cell area *A* so that the final layout,
with its scan flops, repair buffers and clock tree, sits at 68%::

   core area = A x 1.12 x 1.16 / 0.68

The core is 2:1 before rounding, with a margin of 1.08 um on every side. The width is
rounded up to 0.432 um, a common multiple of the site width (0.054 um) and of
the M3 and M5 pitches, and the height to 2.16 um, eight rows, which is also a
multiple of the M4 pitch. This keeps the abstract on the grids of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cell area
     - 3126.3 um2
   * - core area from the rule
     - 5973.0 um2
   * - die
     - 111.888 x 58.320 um (1.92:1)
   * - core
     - 109.728 x 56.160 um (208 rows)
   * - placed cells and taps
     - 3898 um2, 63.3% of the core
   * - routed cells and taps, without fillers
     - 4156 um2, 67.4% of the core

Scan and the port buffers took the placed area 25% over the synthesized one,
the clock tree and the hold buffers another 7%. The whole layout is 33% over
the synthesized area, against 30% in the rule, and it ends 0.6 points under
the 68% target, because the core is rounded up from the rule's.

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
     - 1169
   * - 1
     - ``port_clk``
     - 1170
   * - 2
     - ``core_clk``
     - 2867
   * - 3
     - ``core_clk``
     - 2867

No chain ends on a synchronizer's first stage. A flop counts as one when its
name says so (a ``stage1`` register under a ``*sync`` instance) or when a flop
of another tree is within three gates of its data input. Where the last flop
of a chain is one, the nearest flop before it that is not takes its place.

Once the clock trees stand, the flops of each chain are put in a new order by
clock leaf. The leaves of a chain are visited nearest first, and so are the
flops of each leaf, while the first and the last flop of the chain keep their
places. A shift path then leaves its leaf only between two groups, 309 times
over the four chains against 6,456 as stitched, so that it sees almost no
skew and needs no hold buffer. The chain wires grow from about 15,750 um to
23,500 um.

Clock trees
~~~~~~~~~~~

The trees are built after detailed placement with SLVT buffers of the three
largest sizes (``BUFx12f``, ``BUFx16f``, ``BUFx24``) and a skew limit of
40 ps. Clock wires are estimated with the resistance and capacitance of M5,
where the trunks are routed, rather than the platform's default for clock
wires (51 ohm/um against 19). The builder's own choice, all RVT, put the
core_clk insertion at 250 to 262 ps, over the budget. Once the tree stands,
the constraints are read again with the tree marked as built, so that the
port delays count from the mean register arrival, and then setup and hold
are repaired.

.. list-table:: Trees after routing, extracted, registers only
   :header-rows: 1

   * - tree
     - budget
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
   * - ``port_clk``
     - at most 380 ps, skew 60 ps
     - 145.8 to 153.0
     - 7.1
     - 84.2 to 97.4
   * - ``core_clk``
     - 200 ps, skew 40 ps
     - 155.7 to 167.2
     - 11.5
     - 92.2 to 106.1

Insertion is taken midway between the early and the late arrival of each
register clock pin. In scan mode both trees carry scan_clk and lie within
22 ps of each other at SS.

Repair and routing
~~~~~~~~~~~~~~~~~~

From the tree on, every repair sees modes ``otu4`` and ``scan`` at SS and FF
at once, as four timing scenes. SS is read for setup and FF for hold, and
both are checked at both corners. ``otu2`` differs from ``otu4`` only by the
port clock's period and is timed but not repaired. Hold is repaired with a
margin of 5 ps, because flat timing reads hold inside a block 4 to 6 ps worse
than the block alone. A margin of 10 ps doubled the hold buffers to 2,909,
almost all on scan inputs fed straight from the previous flop. Hold repair,
and no other step, may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``
(RVT), which the platform's bar on ``*xp*`` cells keeps out otherwise. They
give two to three times the delay of a ``BUFx2`` for their area, and more
still at SS, so hold repair keeps 60 ps of setup slack in hand. Slew and
capacitance limits are repaired with a margin of 20%, because extraction read
twelve pins 13% over a limit that the estimates had met.

Global routing keeps 25% of the capacity of M2 to M6 for detailed routing,
and the partition routes with no overflow. Repairs on the global routes are
followed by a second global route. Detailed routing uses M2 to M6, fillers
of the three flavors close the rows, and the layout is written as
``final.odb``, ``final.def`` and ``final.v``. The GDS is merged from the DEF
and the cells' GDS with KLayout.

Views for the top
~~~~~~~~~~~~~~~~~

The abstract is written from the routed partition with every layer used by
the partition blocked, and the supply pins on M6. One Liberty view is written
for each of SS, TT and FF (``osux_port_ss.lib`` and so on), each in a session
that loads only that corner, after extraction, with the tree marked as built
and from the ``otu4`` constraints with their ``set_driving_cell`` lines taken
out, so that no arc carries the driver of a port. With several corners in one
session every view would carry the slow clock-to-output. The same views serve
both rates and scan, since the partition's clocks are defined on its own
pins.

Top ``osux_top``
----------------

Die
~~~

Each side stacks its four partitions from the north edge, with channels of
at most 12 um between them, to the north edge and to the west or east edge.
The rest of each column, below the lowest partition, holds top logic. The die
is therefore not tied to the height of the partition stack, and it is sized
to 3:2 from what the middle must hold.

The channels are the largest steps under 12 um that keep the partitions on
the grids of the top: 11.664 um to the side edges (a multiple of 0.432 um)
and 10.8 um between partitions and to the north edge. With the latter, the
partition pitch is 69.12 um, a multiple of 8.64 um, where the rows and the
M4 and M6 tracks (0.048 and 0.064 um) meet, so that the partition pins stay
on the tracks of the top. The die height is rounded to the same step and the
width to 0.432 um.

The middle, between the partition columns, holds the keep-out and above it
the banks, the crossbar band and the tables. The banks stand 4.32 um over the
keep-out in four row groups at a pitch of 43.2 um (33.6 um of macro and
9.6 um of gap). The crossbar band is 25.92 um, the *n* rows of 42 um tables
stand 4.32 um apart, the north channel is *c*, and two grid steps of 2.16 um
cover snapping. Since the keep-out takes a fifth of the height::

   H >= (4.32 + 4 x 43.2 + 25.92 + 46.32 n - 4.32 + c + 4.32) / 0.8
   H >= 4 x (Hp + c)

The width must hold both partition columns with their side channels, and
between them the row of banks with the slot links (10.8 um away, 8.36 um
wide) or the row of tables, whichever is wider, plus 10.8 um on each side for
``port_in`` and ``port_out``::

   W >= 2 x (11.664 + Wp) + max(212.352 + 2 x 19.16, 23.328 x 24 / 2n) + 21.6
   W >= 1.5 H

Both table arrangements are computed and the smaller die is taken.

.. list-table::
   :header-rows: 1

   * - figure
     - two rows of tables
     - one row of tables
   * - middle height needed
     - 383.1 um
     - 325.2 um
   * - partition stack (4 x 69.12 um)
     - 276.48 um
     - 276.48 um
   * - middle width needed
     - 272.3 um
     - 301.5 um
   * - die
     - 574.992 x 388.800 um
     - 548.640 x 362.880 um

The die is 548.640 x 362.880 um (1.51:1) with one row of tables. The row of
tables sets the width, and the height follows from the aspect, so the middle
has 37 um of height to spare above the bank row. Below each partition column
86.4 um hold top logic.

The gaps between row groups carry the wires that cross the bank row on M2 and
M4. The macros block M1 to M4, so only M6 crosses the macros from west to
east, and over the row it is full: a first gap of 5.28 um left 125 tracks of
overflow on M6 at the pin edges of row group 1, and the 9.6 um gap of this
floorplan takes that traffic (see the run records *Top global route* and
*Top routed clean*).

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
line and extending east (90.4 x 72.6 um). Rows under it are cut so that no
tap lands there. The sixteen rate-clock pins are in a 43.2 um band of the
south edge just west of the keep-out, and the cells of ``u_clkmux0`` to
``u_clkmux7`` are fenced into the area above those pins, up to the top of
the keep-out. The buffers that the tree builder puts on the rate clocks'
nets, from the pins to the multiplexers, join the same fence after the tree
is built, so that they stay beside the pins. Left outside it, four buffers
of one tree found room only east of the keep-out, 180 ps of wire delay ahead
of that multiplexer's registers, and a line input missed setup by 34.3 ps
(*Static IR drop at the top: clock gates and a grid sized for the current*,
section Sixth grid).

Each port clock passes four cells of its multiplexer: the two clock gates
(``ICGx1``), the join (``OR2x2``) and the scan multiplexer (``AO22x2``). The
limit of 572 ps leaves 0.4 ps for the difference between the rise and the
fall over the whole path, and each of these cells moves that difference by
0.5 to 3 ps, by its size, its threshold flavor and its load. The flow
therefore holds the path to one form on every port:

.. list-table::
   :header-rows: 1

   * - part
     - held as
   * - cells
     - the join and the scan multiplexer in SLVT (``OR2x2``, ``AO22x2``), the
       gates as synthesized, all dont_touch from the clock tree stage on
   * - place
     - the four cells gathered at the scan multiplexer before legalization
   * - gate inputs
     - on the rate-clock port's own net, never behind a tree buffer
   * - load
     - the tree's first buffer of the port clock beside the scan
       multiplexer, in the fence

The figures behind each row are in *Port clock phase and route overflow of
the mended top*.

Macros
~~~~~~

The banks sit in one row, centered on the die, 4.32 um above the keep-out.
Each bank is four columns of four ``fakeregfile_128x64``, one column per
64-bit slice and one macro per row group from the south. The macro pins are
all on the west edge in R0, so the columns are paired: the even column is
mirrored (MY) and faces the odd column in R0 across a 9.72 um decode channel.
The backs of neighbouring pairs stand 0.104 um apart, the least gap that
keeps both pin edges on the track phase below (see *Routing*) and is wider
than the 72 nm that the M4 rules ask between the tables' full M4
obstructions. Row groups are stacked at 43.2 um, so that 9.6 um of rows and
free M2 and M4 tracks lie between them.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - 64 ``fakeregfile_128x64`` (banks)
     - one row of 16 columns, 212.3 um wide and 163.2 um high, over the keep-out
     - MY for slices 0 and 2, R0 for 1 and 3
   * - 4 ``fakeram7_256x32`` (``slot_link``)
     - two at each end of the bank row, 10.8 um from it, stacked down from its north end
     - pins toward the banks (MY west, R0 east)
   * - 24 ``fakeram7_256x32`` (``conn_table``, ``queue_state``, ``calendar``)
     - one row along the north edge, the kinds in that order from the west, in pairs facing 6.504 um channels
     - MY and R0 in turn

The row of tables holds the eight ``queue_state`` macros in its middle, so the
queue engines are placed between the two ends of the bank row. The slot links
stand at the north end of the bank row, nearest the tables. The queue engines
read ``queue_state`` and write a slot link in the same cycle, and with the
links at the south end these paths missed by 130 ps after the clock tree.

The macros are classified by master and by name. A bank macro takes its bank,
row group and slice from the first three numbers after ``bank`` in its
instance name, and a table macro its index from the first number after its
kind, or else the last number in its name. The check fails if the 64 bank
positions are not all distinct. Standard cells are left to the placer, at a
target density of 0.60.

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
     - 0.408
     - 10.8
     - straps, joined to the rails by stacks of at most two columns of cuts
   * - M5 over each SRAM
     - vertical
     - 0.408
     - 2.88
     - straps of the macro grid, joined to the SRAM supply pins on M4 and to M6
   * - M6
     - horizontal
     - 0.416
     - 10.8
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps, joined to the partition pins on M6
   * - M8
     - horizontal
     - 2.0
     - 10.8
     - power only
   * - M9
     - vertical
     - 2.0
     - 10.8
     - power only, the supply pins of the top

VDD and VSS straps are paired at every pitch with the same width, so both
rails get the same grid. The grid is sized for the current of the bank row.
With the SRAM wrappers' clock gates the workload draws about 450 mW, and the
static drop check takes each bank macro at its Liberty power on the workload
plus 2 mW, about 3.3 mW a macro. On the first grid (M5 0.12 um, M7 at
21.6 um, M8 and M9 1.6 um at 43.2 um) the M7 straps carried the bank row's
current over 43.2 um between M8 straps, and the drop was 11.8% on VDD. With
M7, M8 and M9 at 10.8 um the drop builds up in M5 and M6 over the bank row,
so the core M5 straps and the SRAM straps are 0.408 um wide and the M6
straps 0.416 um (from 0.288 um: of the widenings tried in the own estimate,
this one lowered the drop most; see *Static IR drop at the top: clock gates and a grid sized for the current*, section Fourth grid). Denser
M5 straps (5.4 um) and M7 straps at 5.4 um both left violations beside the
straps that the router could not clear. Full-width via stacks under the
0.408 um straps took M3 tracks between the bank row groups, so the stacks
from M2 to M5 have at most two columns of cuts. *Static IR drop at the top: clock gates and a grid sized for the current* gives
the share of each layer and the figures of each grid.

The grid's macro halo (2.16 um) cuts the rows and the core grid around each
SRAM. With the halo on every side, a row's rails ended 2.16 um from the
macro, and a core M5 strap inside that band was removed, so the rail end
beside the macro was fed from one side only, up to a strap pitch away: the
static drop's worst places were such rail ends. On the side of an SRAM
without pins, where the next macro or partition is more than two halos away
(14 SRAMs), the rows and the core grid therefore reach to 0.54 um from the
macro; the pin side keeps the full halo, so that the via stacks leave the
pins' M4 access free.

An SRAM is 8.36 um wide and can fall between the core's M5 straps, which left
one bank macro without a connection in the first grid of this floorplan, so
every SRAM has straps of its own. The vias from M6 to M7 are given a cut pitch
of 0.078 um and those from M8 to M9 0.114 um, because the default via arrays
break the V6 spacing rule and the wire check on M8 and M9. The platform gives
M8 and M9 no resistance, so the flow sets them to 8.4e-3 and 8.9e-3, in the
units of the platform's RC script, before timing.

Scan
~~~~

The top's own flops are swapped as in the partition. The registers of the
clock multiplexers have asynchronous resets and stay plain, as do the reset
synchronizers. The ``pclk`` tree has a chain of its own, and the other seven
chains share the core_clk flops, so no chain crosses between trees and none
needs a lockup latch. A shared chain behind a lockup latch had left a
core_clk to ``pclk`` path into the first ``pclk`` flop, which the functional
modes time (-432.7 ps).

.. list-table::
   :header-rows: 1

   * - chains
     - tree
     - flops each
   * - 0 to 6
     - ``core_clk``
     - 3927 to 3928
   * - 7
     - ``pclk``
     - 92

The chains of the partitions stay inside them, on ``scan_in[8+4N+k]`` and
``scan_out[8+4N+k]``.

Clock trees
~~~~~~~~~~~

The top's trees use the partition's buffers and a skew limit of 60 ps. The
92 SRAMs are taken off the clock before the tree is built, because the tree
builder would otherwise put them on a macro tree of their own. Afterwards
each SRAM gets a ``BUFx16f`` leaf of its own, hung from the net that feeds
the register leaf nearest its pins, so it arrives with the registers. An SRAM
clock pin loads 25 fF, as much as 50 flops, so a smaller buffer would make
the SRAMs late. Each buffer of the core_clk tree and each SRAM leaf that
lies within two halos (4.32 um) of an SRAM is then moved out to that
distance across the nearer edge before legalization: a tree buffer draws its
current every cycle, and at a row end cut by the halo it had the static
drop's worst points (211 buffers moved). The partitions' core_clk pins are sinks with the insertion of
their timing views, so the tree delivers them that much earlier than the
top's registers. The port clocks run from the multiplexers to the partitions'
``port_clk`` pins, and the tree delays the multiplexers' own registers to
arrive with the partitions' registers.

.. list-table:: core_clk across both levels after routing, mode otu4 (ps)
   :header-rows: 1

   * - corner
     - top registers
     - SRAM pins
     - partition pins
     - flat
     - flat skew
   * - SS
     - 316.2 to 383.6
     - 327.0 to 385.4
     - 180.8 to 206.0
     - 316.2 to 385.4
     - 69.2
   * - TT
     - 248.5 to 308.2
     - 256.4 to 309.0
     - 142.5 to 165.9
     - 248.5 to 309.0
     - 60.5
   * - FF
     - 213.0 to 271.4
     - 219.9 to 271.3
     - 122.6 to 145.4
     - 213.0 to 271.4
     - 58.4

The flat figure adds the partition's own insertion at the same corner (155.7
to 167.2 ps at SS) to the arrival at its pin. The budget is 650 ps of
insertion and 120 ps of skew. The figures are read on the extracted layout
after the ECO stage, on the layout of commit b6d11d0 (the layout flow's
``reports/clock_flat_final_otu4_<corner>.tsv``). At SS the latest SRAM pin
comes 1.8 ps after the latest top register; on the layout of d6b3cd5, before
the tree's buffers were kept off the macro edges, the SRAM pins were inside
the registers' range, and which buffer move made the difference was not
traced.

Routing
~~~~~~~

Signals are routed on M2 to M7. Global routing keeps 10% of M2 to M5 for
detailed routing and none of M6 and M7, which carry the long runs over the
macros. A gcell of the top is 0.57 um, so it holds 8 or 9 tracks of M6, and
any share kept back costs a whole track. Over the bank row M6 is the only
layer that crosses the macros, and it is used to the last track there, so a
share kept back on M6 showed up as overflow at the pin edges of the banks.
The plan's target is global routing without overflow. The grid sized for
the bank row's current leaves some, all on gcell edges that still have free
tracks, mostly on M4 and M2 in the channels between the bank row groups,
where the core M5 straps' via stacks meet the approach to the macro pins:
21 tracks on the layout of commit b6d11d0 (12 on M4, 8 on M2, 1 on M5).
Detailed routing starts with at most 40 (``overflow_allowed``); the nets
that it leaves with violations are routed again in the ECO stage, and the
routed layout's router violations decide (0 on that layout). The global route stage writes the overflow
after repair to ``reports/overflow.txt``, from the markers of the second
route alone, since the router's report would otherwise repeat the first
route's markers when the second leaves none. Where that route overflows, the
stage routes once more, and keeps the new route only if it overflows less:
the router starts it from the history of the one before and ends after the
same rounds, so it can land higher.

Repairs after the tree see modes ``otu4`` and ``scan`` at SS and FF. The top
repairs hold without a margin, since any margin buys thousands of buffers on
scan inputs, and it repairs slew and capacitance limits after the tree only.

Every SRAM is placed with its west-edge pins halfway between two M5 tracks.
The pins are 24 nm squares on M4, 76 nm from the macro's M4 obstruction. Off
that phase the router reached them with jogs on M4 and left thousands of
spacing violations at the bank pins. The bank pair pitch is therefore
26.544 um and the table pair pitch 23.328 um, both multiples of the 48 nm
track pitch with the partner macro in phase, and the backs of neighbouring
pairs stand 0.104 um apart.

The routed layout is patched once in the stage ``10_eco``. It reads the
extraction of the routed layout into each of the four repair scenes, repairs
setup and then hold without moving routed cells, legalizes the new and
resized cells with every other cell locked, takes up the wires of every net
whose pins were added, removed, resized or moved, and routes those nets again
by an incremental global route and a detailed route. In otu4 and otu2 the
repair tightens the scan inputs' bound (``set_max_delay
-ignore_clock_latency``) by 160 ps, about the partition's own core_clk
insertion at SS: the partition's Liberty view folds that insertion into its
setup arcs, so the top's timing met the bound while flat timing of both
levels missed it by up to 33.9 ps; the constraints are read again before
the patch is placed. Fillers follow, and the
final database, the timing reports and the GDS are made from this stage.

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
   * - 7_clock_tree
     - ``clock_tree.tcl``
     - clock trees, chains ordered by clock leaf (partition), constraints read again, repair of limits, setup and hold
   * - 8_global_route
     - ``global_route.tcl``
     - global route, repair of setup and hold, global route again
   * - 9_detail_route
     - ``detail_route.tcl``
     - detailed route, if the global routes overflow no more than allowed
   * - 10_eco (top)
     - ``eco.tcl``
     - repair on the extracted layout, incremental routing of the changed nets, fillers
   * - final
     - ``final.tcl``
     - fillers (partition), ``final.odb``, ``final.def`` and ``final.v``
   * - GDS
     - ``merge_gds.py``
     - ``final.gds`` from the DEF and the cells' GDS, in KLayout
   * - timing
     - ``timing.tcl``
     - slack of one mode at one corner, clock trees
   * - views (partition)
     - ``views.tcl``
     - abstract and one timing view per corner

Each stage writes ``<stage>.odb`` and ``<stage>.def`` into
``build/pnr/<level>/`` and its log into ``logs/``. The stages up to 6 time at
SS alone with ideal clocks. From the tree on, the repairs see modes ``otu4``
and ``scan`` at SS and FF as four scenes, and each timing report loads one
mode and one corner, as sign-off does: SS and FF after the tree and the
global route, SS, TT and FF after routing, where the layout is extracted with
the platform's rules and its via resistance. At the top each routed report
extracts the layout in its own session and reads the SPEF into the scene of
its mode and corner (``read_spef -corner``), after M8 and M9 have been given
the resistance of the extraction rules. A layout that the extraction refuses
stops the report, and no estimate stands in for it. ``reports/`` holds
``timing_<stage>_<mode>_<corner>.tsv`` with the setup and hold WNS and TNS of
each clock and ``.rpt`` with the worst paths, ``clock_tree_*.tsv`` with the
insertion and skew of the registers of each clock, at the top
``clock_flat_*.tsv`` with the latency across both levels, ``stage_*.tsv`` with
cells and utilization, the congestion reports of the global route, the
router's violations and ``summary.txt`` with all of it. The goal is a WNS
within 5% of the period after placement and zero slack from the tree on.

``scripts/check_floorplan.tcl`` reads the placed DEF of a level, its routed
DEF (``final.def``) and the level's settings and checks them against the
targets below. Each failed
check is printed with its cause, and the script exits with 1 if any fails or
cannot run. Where no routed DEF is given, the routed utilization is reported
as not checked. CI routes only the partition, so its floorplan step gives none
for the top.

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
   * - routed_utilization
     - the same for the routed layout, fillers left out, on the same die
   * - taps
     - every row has a tap
   * - layers
     - signals up to M6 (partition) or M7 (top), supply up to M6 or M9
   * - pins
     - every pin on its edge and in its band
   * - macros_inside
     - macros inside the die and apart
   * - partitions
     - order, R0 and MY, port N+4 facing port N, channels at most 12 um between partitions, to the north edge and to the side edges, and cells in the part of a column below the partitions where that is wider than a channel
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

Results
-------

.. list-table:: Layout figures
   :header-rows: 1

   * - figure
     - ``osux_port``
     - ``osux_top``
   * - die (um)
     - 111.888 x 58.320
     - 548.640 x 362.880
   * - cells after placement
     - 17,507 (63.3%)
     - 175,632 (19.5%)
   * - cells after routing, without fillers
     - 20,057 (67.4%)
     - 190,670 (21.2%)
   * - global route overflow after repair (tracks)
     - 0
     - 0
   * - router violations
     - 0
     - 0 (detailed route and ECO)
   * - layout time, floorplan to fillers
     - 80 s (8 threads)
     - 15.3 min (6 threads)

Utilization is the share of the core outside macros and the keep-out.

.. list-table:: Worst slack after routing, extracted (ps)
   :header-rows: 1

   * - level
     - mode
     - clock
     - setup SS
     - setup TT
     - hold TT
     - hold FF
   * - osux_port
     - otu4
     - core_clk
     - 70.5
     - 123.1
     - 12.9
     - 5.3
   * - osux_port
     - otu4
     - otu4_clk
     - 280.7
     - 409.9
     - 18.2
     - 2.4
   * - osux_port
     - scan
     - scan_clk
     - 3709.1
     - 3965.3
     - 12.9
     - 5.3
   * - osux_top
     - otu4
     - core_clk
     - -33.4
     - 84.1
     - 13.5
     - 6.1
   * - osux_top
     - otu4
     - pclk
     - 3765.2
     - 4078.5
     - 33.0
     - 17.2
   * - osux_top
     - otu4
     - otu4_clk_N
     - 97.6 or more
     - 262.7 or more
     - 36.1 or more
     - 20.5 or more
   * - osux_top
     - scan
     - scan_clk
     - 2918.7
     - 3446.6
     - 13.5
     - 6.1

The partition's sign-off groups slack, electrical, placement, routing and clocks
pass on this layout. The top's setup misses end at the write pins of the
slot links (``we_in``, ``wd_in``), 107 endpoints at SS with a TNS of
-1.27 ns. The otu2 mode reads the same as otu4 except for the longer port period.
