First synthesis
===============

Both levels were synthesized from the RTL with the queue manager in place
(the top again after later changes to ``cal_sched`` and the queue engine),
timed in mode ``otu4`` at the slow corner, with RVT, LVT and SLVT cells
offered. The partition was run at every crossing depth from 7 to 13 on a
scratch copy of the package (``make synth-depths``), then at the package's
own depth (``make synth-port``). The top was run with the eight partitions as
black boxes (``make synth-top``). The commands and tool versions are given in
``tools/README.rst``, and log excerpts are kept in ``tools/logs/``.

Crossing depth
--------------

The partition grows by about 440 cells and 270 registers for each word of
depth, because each step adds a word to both crossing buffers. All depths
met the core clock by the synthesis estimate, with 2 to 7 ps to spare.

.. list-table:: Partition size against crossing depth
   :header-rows: 1

   * - depth
     - cells
     - registers
     - cell area (um2)
   * - 7
     - 12,216
     - 6,470
     - 2,525.4
   * - 8
     - 12,613
     - 6,738
     - 2,625.1
   * - 9
     - 13,104
     - 7,023
     - 2,727.8
   * - 10
     - 13,630
     - 7,288
     - 2,834.0
   * - 11
     - 13,976
     - 7,553
     - 2,931.6
   * - 12
     - 14,126
     - 7,818
     - 3,003.0
   * - 13
     - 14,872
     - 8,083
     - 3,126.3

Every depth lies far below the planned 33,000 cells, so the depth nearest the
plan is the largest one, 13. The package now holds 13. At that depth the
ingress buffer covers (13 - 6.6) x 1.545 = 9.9 core cycles of bank stall. The
egress side gains nothing, because 12 + 13 / 2 rounds to the 18 credits of
depth 12 and one egress word stays unused.

Registers are 54% of the partition's cells and 75% of its area at depth 13.

Cell counts
-----------

Counts are of standard cells after synthesis. They include no scan, port,
repair or clock tree buffers, which the layout adds.

.. list-table:: Cells and area by kind
   :header-rows: 1

   * - kind
     - osux_port cells
     - osux_port area (um2)
     - osux_top cells
     - osux_top area (um2)
   * - logic
     - 6,747
     - 757.8
     - 65,833
     - 6,590.1
   * - buffers
     - 4
     - 0.3
     - 159
     - 55.1
   * - sequential
     - 8,083
     - 2,358.3
     - 21,812
     - 6,364.4
   * - clock gates
     - 38
     - 10.0
     - 16
     - 4.2
   * - total
     - 14,872
     - 3,126.3
     - 87,820
     - 13,013.8

The top also holds 92 memories (27,243.6 um2) and the eight partitions. Its
own 87,820 cells are 2.3 times the estimate of 38,000 and above the 76,000 of
the locked limits file, though within the 1.5 x 76,000 that the size check
allows. Of its registers, 10,168 are in the eight ``port_in`` buffers.

.. list-table:: Threshold mix (share of standard cells)
   :header-rows: 1

   * - flavour
     - osux_port
     - osux_top
   * - RVT
     - 14,162 (95.2%)
     - 81,245 (92.5%)
   * - LVT
     - 375 (2.5%)
     - 3,082 (3.5%)
   * - SLVT
     - 335 (2.3%)
     - 3,493 (4.0%)

SLVT stays far below the 35% limit at both levels. The synthesis run fails
when the limit is passed, which was seen once with the limit set to 1%.

The lines of ``build/synth/osux_top/counts.txt``:

.. code-block:: text

   kind            cells     area_um2
   logic           65833       6590.1
   buffer            159         55.1
   sequential      21812       6364.4
   clock_gate         16          4.2
   macro             100      27243.6
   cells           87820      13013.8

Timing at the top
-----------------

The top misses the 740.7 ps core clock by 146 ps by the synthesis estimate.
The latest path runs from ``u_port_in3/decision_read[0]`` to
``u_port_in3/wr_addr[10]``, and runs on earlier versions of the RTL missed by
142 to 187 ps on ``u_lookup6/rd_ptr`` into ``u_slot_alloc/at_limit`` and on the
32-bit counters in ``u_core_regs``. Because
synthesis relaxes the whole clock once one path is out of reach, the top's
counts and area above will move when these paths are mended. The partition
meets the clock with 2 ps to spare.

Constraints
-----------

Each level's netlist was read with each mode's SDC in a static timing session
(``check_setup`` and a report between every pair of clocks). Every path
between two clocks ended under a ``set_max_delay`` exception, in all three
modes of both levels, and every name in the SDC files matched. The inputs
that ``check_setup`` lists without an input delay are the reset ports and, in
the functional modes, ``scan_in``, which carry a ``set_max_delay`` bound
instead. At the top, the 1,040 unconstrained endpoints (1,112 in scan mode)
and the 32 ``scan_out`` bits without an output delay are all driven by the
partitions, which have no timing view yet. The first scan-mode run at the top showed ``scan_en`` timed into the
rate-clock gates of the clock multiplexers. These gates are deselected in
scan mode, so ``scan_en`` is now bounded there as an asynchronous input.

Equivalence
-----------

The partition's netlist was proved equal to its RTL at depth 13. The same job
against a copy of the netlist with one XOR2 changed to XNOR2 failed, as it
must. The top's job ended without an answer. It was run four times on one netlist
of an earlier RTL version, from before the last change of the queue engine
and the move to depth 13.

.. list-table:: Top equivalence jobs
   :header-rows: 1

   * - job
     - minutes
     - result
   * - as the partition's job
     - 5
     - no relation found between the registers
   * - ``scan_mode`` held low
     - 5
     - no relation found between the registers
   * - resets named, ``scan_mode`` held low
     - 42
     - budget used up, no relation found
   * - as above, registers that no reset sets free after the reset
     - 41
     - budget used up, no relation found

Each job left 102,550 compare points undecided. The top's netlist is
therefore not proved.

Not run
-------

Synthesis was timed in ``otu4`` only. The partitions were black boxes at the
top, so no path into or out of them was timed there. No scan insertion,
layout or sign-off run was made.
